r40, r41 and t42: the session passed ahead of the request
=========================================================

What changed
------------

A ``SESSION`` unblock write must keep every blocked bit that a denial set after the write was presented.
The second version of this mend (commit 4bd9579) matched the written session when the write reached the core, against the marks of the last 20 cycles and the session-directions of only the last four denials, so more than four denials of other sessions kept both bits.
It also covered only 20 cycles before the write reached the core, which behind a held write that a register-port reset dropped can be hundreds of cycles after ``cfg_req``.

The third version passes the session ahead of the request.
The register port raises ``noticed`` in the cycle after an access is presented, clears it with ``cfg_ack`` and loads the session into ``notice_index``.
The core synchronizes ``noticed`` and, on its rising edge, takes ``ctx_next`` and pulses ``ctx_open``.
The intake matches ``ctx_next`` against a history of the last ``RECENT`` cycles of denials in that cycle and gathers every later denial of that session until ``ctx_req``.

The first form (commit cfe2c85) took the session on the rise of the request itself, which after a register-port reset waits for the port's flush, so it kept 20 full entries.
The second form (commit 8661b8c) takes it from ``noticed``, which waits only for the port's reset synchronizer, so 14 entries cover the worst case of 12 cycles after ``cfg_req`` with two to spare.
A history of 8 entries fails the bench's sweep after a register-port reset (``A's verdict left 1 cycles after cfg_req rose, and SESSION 30 reads 00000001, expected 09``), and a history of 12 passes it.
With 14 entries a denial whose verdict left up to 11 cycles before ``cfg_req`` can keep its bit, and the bench's margin is 11: with a margin of 9 it fails at a lead of 10.

The aligner's restructure of commits 2793187 and e01a044 came with the same layout (``make unit-timing``, no wires):

=========================================  ==================  ==================
Aligner alone, slack at 8 ns               commit 0ebfa2b      commit e01a044
=========================================  ==================  ==================
Worst endpoint                             2.604 ns            2.854 ns
Mean of the worst 10 / 100 / 500           2.672 / 2.803 /     2.928 / 3.279 /
                                           3.728 ns            4.010 ns
=========================================  ==================  ==================

Runs
----

Run r40 is ``make signoff THREADS=8 FLOW_THREADS=14 SIGNOFF_ARGS=--record`` from a clean checkout of commit d8a2906, the first form.
Its placement failed the floorplan check::

  check: FAIL utilization: 53.1% (cells 1159369 um2, SRAMs 1245441 um2), 52% +- 1 wanted

Synthesis gave 18,200 um2 more than for r39's netlist. The history's 135 more flops take 6,700 um2 of it (sg13g2_dfrbpq_1 at 49 um2), and most of the rest is buffering that came out differently.
r40 was stopped in the clock tree's stage for the second form.

Run r41 is the same command from a clean checkout of commit 54b351c, the second form with the aligner's restructure.
CI's placement of the same commit at eight threads gave the same cell area to the square micron.
``make lockstep`` on its synthesized netlist passes (``runs/r41/lockstep.txt``: 8,961 registers paired, 12 of 12 runs).

==============================================  ====================  ====================  ====================
Figure                                          r39 (5342af1)         r40 (d8a2906)         r41 (54b351c)
==============================================  ====================  ====================  ====================
Utilization, placed (make check-floorplan)      52.5%                 53.1%                 52.6%
Placed, slow corner (make placed-timing)        -0.805 ns, TNS -42.5  -0.778 ns, TNS -92.2  -1.026 ns, TNS -293.8
Worst aligner endpoint, failing total           -0.805 ns, -40.9 ns   -0.778 ns, -63.9 ns   -0.797 ns, -20.9 ns
Worst framer endpoint, failing total            -0.060 ns, -0.2 ns    -0.293 ns, -26.0 ns   -1.026 ns, -254.0 ns
Worst decoder endpoint, failing total           -0.394 ns, -1.4 ns    -0.038 ns, -0.1 ns    -0.446 ns, -10.4 ns
Tree, before / after its setup repair           -0.956 / -0.972 ns    not run               -1.293 / -1.038 ns
Global route, before / after its repair         -1.351 / -1.063 ns    not run               -1.456 / -1.265 ns
==============================================  ====================  ====================  ====================

Trial t42 is ``make place`` at eight threads from a clean checkout of commit 8661b8c, the second form without the aligner's restructure, to tell the two changes apart.

==============================================  ====================
Figure                                          t42 (8661b8c)
==============================================  ====================
Utilization, placed (make check-floorplan)      52.8%
Placed, slow corner (make placed-timing)        -0.869 ns, TNS -115.8
Worst aligner endpoint, failing total           -0.869 ns, -98.3 ns
Worst framer endpoint, failing total            -0.327 ns, -13.3 ns
Worst decoder endpoint, failing total           -0.318 ns, -3.1 ns
==============================================  ====================

Against t42, r41 moved the aligner's worst endpoint from -0.869 to -0.797 ns and its failing total from -98.3 to -20.9 ns, and the framer's from -0.327 to -1.026 ns.
The framer's RTL is the same in all four.
Its worst path in r41 starts at the intake's ``seg_restore``, which reaches the framer's and the aligner's start-state selects through 1.37 ns of buffers, as in r40, and then runs through a deeper gate structure: 8.45 ns of arrival into ``u_framer.rem[19]`` against 7.54 ns in r40.
Synthesis maps the flat design as a whole, so a change in one unit can move the structure of another, and this spread is larger than any gain that a single run of an RTL change has shown.
The aligner's worst endpoint stayed where it was, while its failing total fell to a third of r40's.

.. image:: r41_placed_units_small.png

r41's placement coloured by unit, written by ``make unit-image`` in r41's checkout.

Routing, ECO and sign-off of r41
--------------------------------

Global routing ended without overflow, and detailed routing with no violation after its first pass.
The routed ECO's steps report::

  eco: design step, 120 cells added or resized, 281 nets to route again
  slew_repair: 149 nets over a slew or capacitance limit, 149 buffered (137 with all loads), 0 left alone, 0 pins not found
  eco: slew step, 407 cells added or resized, 920 nets to route again
  slew_repair: 13 nets over a slew or capacitance limit, 13 buffered (9 with all loads), 0 left alone, 0 pins not found
  eco: hold step, 792 cells added or resized, 1564 nets to route again

The slew step's setup repair took the worst path from -0.957 to -0.640 ns as it judged it on the design step's wires (r36: -0.974 to -0.832 ns), and the hold step added 779 buffers.
Before sign-off the run's checkout was moved from commit 54b351c to commit 00b18f4, which lists the notice level's crossings in the sign-off configuration and changes documents, so every flow step ran on 54b351c's files.
``runs/r41/signoff_dpi.txt`` is the base's sign-off output as it came::

  OPEN  slack        56 of 57 items passed, 968 s
          fail setup/func/slow_1p08V_125C: -0.92691 ns (at least 0), u_intake.seg_restore$_DFFE_PN0P_/Q to u_framer.rid[26]$_DFFE_PN0P_/D; 458 of 18660 endpoints miss, by 220.1 ns in all
  SIGNOFF OPEN dpi (not signed off): 27 passed; open: rtl, slack; not applicable: lock, frozen, rebuilt, levels, record

=============================================  =====================  =====================
Figure, final database                         r36 (commit 2664c13)   r41 (commit 54b351c)
=============================================  =====================  =====================
Setup, slow corner (sign-off)                  -0.998 ns, 584 ep      -0.927 ns, 458 ep
Setup TNS                                      -234.6 ns              -220.1 ns
Setup, typical / fast                          +2.213 / +2.772 ns     +2.032 / +2.666 ns
Setup, shift and capture (worst corner)        +2.875 ns              +2.990 ns
Hold, worst mode and corner                    +0.092 ns (fast)       +0.016 ns (fast)
Data slew, slow corner                         worst 0.586 ns         worst 0.587 ns (0.595)
Static IR drop, VDD / VSS                      0.106% / 0.140%        0.090% / 0.107%
Power, sustained workload                      62.3 mW                63.1 mW
rtl check, registers reported                  872 of 8,843           889 of 8,941
=============================================  =====================  =====================

The worst path runs from the intake's ``seg_restore`` through its buffer tree into the framer's start-state select and walk, as at placement.
The crossings check passes with the notice level listed as a synchroniser and its session field as qualified data; on trial t42's placed database it failed without those entries (8 unlisted crossings into ``u_sync_notice`` and ``ctx_next``) and passed with them.
Hold passes by 0.016 ns at the fast corner on the input port ``in_tuser[14]``, whose budget the specification sets, against 0.092 ns in r36.
The rtl check reports 93 registers of the RTL and 83 of the netlist without a partner, among them the aligner's new flops, and ``make lockstep`` on the synthesized netlist stands in as before.

The own checks ran as ``make signoff`` runs them, once the second revision's views were written (``runs/r41/own_checks.txt``).
The floorplan and scan targets pass on the routed database (utilization 56.2% routed, reported only), and so do scan shift through all nine chains, the four-state check and the ECO's limits (80 of 70,810 cells added or moved, 0.11%).
The clock check fails at the slow and typical corners: clk_core skew is 0.891 ns (0.628 typical, 0.457 fast) against 0.6, from ``u_ctx_seq``'s SRAM clock pin at 2.001 ns to ``u_cfg.rule_hi[1]`` at 2.893 ns, with every SRAM leading its read flops by 0.290 to 0.493 ns and the mean insertion at 2.570 ns.

The second revision's ECO moved the 66 event port buffers, and its port repair stopped::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
  eco: setup repair stopped: GRT-0703
  ports: repaired verdict setup slow -0.670
  ports: repaired event setup slow -0.083
  eco: 5 cells added, 7 resized, 66 moved, 0 removed, 146 nets to route again

The repair's sequence began with buffer removal, which had disconnected ``place41066`` (``sg13g2_buf_4`` near the east edge) when the incremental route failed, and the cell stayed with both pins open.
The revision's sign-off reports it::

  FAIL  structure    6 of 7 items passed, 63 s
          fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": place41066.A

The base's verdict port paths read -0.371 ns at the slow corner by the same port check (r36's revision after its repair: +0.348 ns).
Commit d00ac8c takes buffer removal out of the revision's setup repair, as the base's routed ECO has it, and has not been run.

``runs/r41/signoff_dpi_eco.txt`` is the revision's sign-off output as it came, which ends::

  SIGNOFF FAIL dpi_eco (not signed off): 27 passed; failed: structure; open: rtl, slack; not applicable: lock, rebuilt, levels, record

Its frozen check passes, and setup misses by 0.927 ns over 459 endpoints, as in the base.
``runs/signoff.csv`` holds r41's figures of both revisions, written by its ``--record``.

What is not known
-----------------

Whether commit d00ac8c lets the revision's port repair finish, and what the verdict ports then read, is not known until the revision runs again.
Whether the aligner's restructure helps after routing is not known. The framer's deeper structure came with the restructure in r41 and not without it in t42, but with one placement of each it cannot be told from the spread between runs.
