r17: delay mapping, timing-driven global placement, and repair without the smallest buffer
==========================================================================================

``make place`` ran from a clean checkout of commit 3acd301, whose RTL is that of r16 (commit 16bcced).
Only the flow settings changed.

What the worst placed paths of r16 were made of
-----------------------------------------------

Over the 300 worst clk_core endpoints of r16's placed database, a path held on average 5.9 ns of logic, 2.8 ns of fanout buffers from design repair, 1.4 ns of buffers from setup repair and 0.5 ns of wire buffers.
Design repair builds a tree of ``sg13g2_buf_1`` for every net over the Liberty fanout limit of 8, at 0.3 to 0.6 ns a level at the slow corner.
Setup repair adds chains of ``sg13g2_buf_1``, up to 76 in series, each buffer driving only the next. The one chain whose cells were located lay within 20 um from end to end, so its buffers add delay and nothing else.
The worst path of the delay script's placement (below, -4.02 ns) ran through 57 such buffers, 6.8 ns of its 11.4 ns.
OpenROAD issues #1708 and #2302 report the same kind of chains.

Trials
------

Each trial ran in a scratch OpenROAD session on copies of a run's databases, with the project's corners and SDC, at four threads; the scripts were not kept.

======================================================  ==================  ==================
Trial                                                   clk_core WNS        TNS
======================================================  ==================  ==================
r16 as placed (area script, five repair passes)         -6.31 ns            -3,590 ns
r16, 40 more setup-repair passes, legalized             -4.68 ns            -3,229 ns
r16, four more rounds of 200 passes                     -5.03 ns            -3,759 ns
r16's global placement, design repair without buf_1,    -5.05 ns            -3,280 ns
five passes
Delay script alone, placed by the flow of r16           -4.02 ns            -1,531 ns
Delay script, timing-driven global placement, design    -1.55 ns            -499 ns
repair without buf_1, five passes
The same, 2 x 40 passes without buf_1                   -1.21 ns            -524 ns
The same, 40 passes with buffer removal allowed         -1.13 ns            -494 ns
======================================================  ==================  ==================

Legalization after each round of repair cost up to 0.9 ns, so more rounds on the same placement did not converge.
Setup repair without its buffering move ended 0.1 ns worse than with it.
Removing buffers would let repair undo the port buffers of the scan ports, so the flow keeps ``-skip_buffer_removal`` and takes the 2 x 40 passes.
Timing-driven global placement with a net weight of up to 5 over 20% of the nets gave the same placement to the last digit as the default weights (RTL of r18).

Settings adopted
----------------

- ``ABC_AREA = 0``: ABC's delay script. It maps 99,353 cells (2.54 mm2 with the SRAMs) against 112,954 (2.64 mm2) for the area script in the synthesis report, so it is smaller as well.
- ``GLOBAL_PLACEMENT_ARGS = -timing_driven``. ORFS's ``GPL_TIMING_DRIVEN`` stays 0, because it would also run ``remove_buffers``. Global placement keeps the resizer's changes of its first timing-driven pass (+9.7% cell area).
- ``flow/resize_pre.tcl``: design repair without ``sg13g2_buf_1``. It now takes 59 s instead of 395 s.
- ``flow/place_repair.tcl``: setup repair without ``sg13g2_buf_1``, in two rounds of 40 passes, each legalized; 146 s.

Result
------

::

  worst slack max -1.80      (after detailed placement, before setup repair)
  worst slack max -1.02      (after the first round)
  worst slack max -0.98      (after the second round)
  clk_core setup: WNS -0.977 ns, TNS -466.2 ns, 806 of 18077 endpoints failing
  check: PASS utilization: 53.9% (cells 1196840 um2, SRAMs 1245441 um2), 52% +- 5 wanted

Over the 300 worst endpoints a path now holds 4.2 ns of logic, 2.5 ns of buffers from global placement and 1.1 ns from setup repair, which still builds chains, now of ``sg13g2_buf_2``.
The worst paths run from the intake's ``seg_info`` and ``seg_first`` into the framer's start state, and from the aligner's history and the framer's word into the aligner's walk.
The clock tree and routing were not run on this placement.
