r18: the start-state select in a register of its own
=====================================================

``make place`` ran on the RTL of commit 755f858 with the flow of r17.
The intake now registers ``seg_restore``, which is ``seg_first && !seg_info.chain`` in a flop of its own, and the framer and aligner select their start state with it.
In r17 that AND and the buffers behind it sat at the head of the framer's worst paths, from ``u_intake.seg_info`` and ``u_intake.seg_first`` into ``left``, ``rem``, ``phase`` and ``fr_reference``.
The bench passes unchanged (``signoff run --only lock,design,bench``: latency 12, gap 2, stall 0).

::

  worst slack max -1.75      (before setup repair)
  worst slack max -1.11      (after the first round)
  worst slack max -1.09      (after the second round)
  tns max -293.04

Placed clk_core WNS moved from -0.98 to -1.09 ns, and TNS from -466 to -293 ns.
No path from the intake into the framer is among the 300 worst any more.
The worst now start at the aligner's Variant type register ``vt0``, whose element size and first phase the walk decodes in every cycle (-1.09 ns, 134 of the 300 into ``last``), and at the framer's word ``fr_word_n``.
Over the 300 worst endpoints a path holds 4.0 ns of logic, 2.3 ns of buffers from global placement and 1.5 ns from setup repair.

Global route
------------

``make route`` then built the clock tree and ran global routing on this placement, which stopped with the router's congestion error after its 30 extra iterations:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          345034        139447           40.42%             0 /  0 /  0
  Metal3          572348        243664           42.57%             1 /  0 /  5
  Metal4          792108        163702           20.67%             0 /  0 /  0
  Metal5          976060        181794           18.63%             2 /  0 / 90
  Total          2685550        728607           27.13%             3 /  0 / 95

All 18 congested regions of the report are horizontal and lie in the policy channel between ``u_rule1`` and ``u_rule0`` (y = 921 to 1,044 um), at its west mouth (x = 1,678 to 1,699 um) and near its east end (x = 2,398 to 2,405 um), each one track over its capacity.
The placements of r16 and earlier routed without overflow, so the flow of r17 made this channel too narrow for its cells.
