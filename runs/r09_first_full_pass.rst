r09: first run of make signoff, cut short
=========================================

The first ``make signoff`` ran on commit 18f69bd, with the parser round of r08 merged and the round outside the parser not yet in.
It went through every stage to GDS and the hand-off views, ran the own checks, and was cut off while sign-off's long checks (routing, IR drop, DRC, LVS, mutants, faults) were still running.
Its build folder did not survive, so no report of it is kept, and the figures below are the ones its logs printed while it ran.

Flow:

=============================================  ==========================
Stage                                          Result
=============================================  ==========================
Placement, clk_core WNS before and after repair  -12.47 and -8.23 ns (TNS -12,639 ns)
Clock tree, mean insertion clk_core / clk_cfg    2.724 / 2.705 ns (estimate after the tree)
Global route                                   no overflow
Detailed route                                 0 violations after about 48 minutes
Antenna check after repair                     0 violations
=============================================  ==========================

Own checks:

- ``check-final`` passed: every floorplan and scan target, 51.8% utilization, chains of 1,076 and 1,077 flops and 90.
- ``check-clock`` failed on skew at the slow corner, 0.859 ns against 0.6. Insertion delay was 2.663 ns for clk_core and 2.764 ns for clk_cfg, the SRAM clock pins led their read flops by 0.28 to 0.51 ns, and skew at the typical corner was 0.554 ns.
- ``scan-shift-final`` and ``xcheck`` passed.

Sign-off checks that finished before the cut:

- Passed: design, size, bench, crossings, placement, equiv, coverage, antenna, gatesim, grid, parasitics, power, corners, constrained, exceptions, sdc, macros.
- Failed: structure (4 of 6 items), electrical (1 of 28), slack (46 of 57), clocks (21 of 24).
- Not applicable: rebuilt, lock and frozen.

The electrical miss was fanout, on the gated clocks' root nets, which the tree builder had left with 16 to 32 loads.
The flow now clones clock buffers after the tree until every clock net has at most eight loads (``sram_clocks.tcl``), the SDC sets the fanout limit on the whole design, and the routed-database ECO stage repairs what the routed timing still shows.
