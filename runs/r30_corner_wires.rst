r30: wires at sign-off's corner figures
=======================================

Where r28 lost its placed slack
-------------------------------

Run r28 placed with clk_core WNS -0.387 ns and signed off at -1.302 ns.
The loss was split over the 300 worst endpoints of sign-off's slow corner, by timing the same endpoints on r28's databases in separate sessions (slow corner, functional mode, 5% derates).
Each row changes one thing from the row above it.

===================================================================  ==============  ============
Database and wires                                                   Mean slack      Worst slack
===================================================================  ==============  ============
Placed (``3_place.odb``), placement estimates, ideal clocks          +0.139 ns       -0.387 ns
After the tree and its repair (``4_cts.odb``), the same estimates    -0.086 ns       -0.481 ns
Routed, before the ECO (``5_route_pre_eco.odb``), the same           -0.086 ns       -0.481 ns
Final (``6_final.odb``), the same estimates                          -0.086 ns       -0.476 ns
Final, the flow's own extraction (``6_final.spef``)                  -0.179 ns       -0.811 ns
Final, sign-off's slow extraction                                    -0.449 ns       -1.244 ns
Final, sign-off's slow extraction, propagated clocks                 -0.537 ns       -1.302 ns
===================================================================  ==============  ============

Of the 0.68 ns lost on average, 0.27 ns came from the extraction alone.
Sign-off extracts the slow corner with the capacitance scaled by 1.12 and the fast corner by 0.88 (the ``C_UNIT`` line of its SPEF), while the flow estimated, extracted and repaired with nominal figures at both corners.
Over the same final database, the flow's SPEF and sign-off's hold the same resistance and, before the scale, the same capacitance, net by net.
Placement estimates read 5% under the extracted capacitance on nets from 5 to 100 fF, and 0.09 ns was lost there.
The clock tree stage cost 0.23 ns with ideal clocks.
Its setup repair started at -2.05 ns on the test enable of the register port's clock gate (``u_cfg.u_hold_gate``), which only the flow's own mode times, since scan_en and test_mode are held by case analysis in every sign-off mode.
Propagated clocks cost 0.09 ns, and the ECO steps nothing.

The same cause explains the data slew and capacitance misses of r28.
Its ECO slew step checked against 0.68 ns on nominal wires, and sign-off found 90 pins over 0.75 ns and one SRAM output 0.4% over its capacitance limit.

Changes
-------

- ``flow/parasitics.tcl`` applies the platform's layer and wire figures at each corner, with the slow capacitance scaled by 1.18 (1.12, and 5% for the estimates) and the fast one by 0.88. ORFS reads it as ``LAYER_PARASITICS_FILE``, and the placement repair, the ECO and the own timing scripts source it.
- Extracted SPEFs get slow and fast copies with sign-off's scaled ``C_UNIT`` (``corner_spef`` in ``flow/flow.mk``). The ECO, the timing views and the own clock check read the copy of their corner.
- In the flow's own mode, setup is not timed from scan_en and test_mode.
- Design and timing repair at global route is on.
- The routed ECO repairs setup on the extracted wires in its slew step, and checks slew against 0.70 ns on the scaled wires.
- Read-data flops behind a buffer are now moved to their SRAM pins with the buffer.

Each row is one ``scripts/slack_dump.tcl`` session with ``DPI_WIRES=nominal``, the platform's figures at both corners as the flow used them up to r28, and ``scripts/slack_split.py 300`` joins the seven dumps, taking the endpoints from the last.
Sign-off's SPEF is the one it extracted for r28 at the slow corner.

The run
-------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran in a clean worktree from synthesis, with the flow pinned at twelve threads (``NUM_CORES=12`` and ``openroad -threads 12`` on make's command line).
Synthesis, floorplan and global placement ran on commit d37cdb0, which holds the intake's latency change (commit 47bd48e), the corner wires and the read flop change.
Placement repair ran on commit 214a34d, after a first attempt at 40 passes an endpoint was stopped (below), and the clock tree, global and detailed routing on the same commit, with the tree of run r29.
The routed ECO stopped three times before it ran: on commit 214a34d in the new SRAM lead padding, whose net names the tree stage's pads already held (``invalid command name "NULL"`` at ``dbNet_create``), on commit 7b0af20 in the same place, and on commit be294a0 in its extraction, which read the second revision's results folder, because the revision's make file had defined ``ECO_ENV`` again over the base flow's. The flow went on from the routed database on commit f6473d3, where both are mended.
The session ended before the ECO, the views and sign-off had finished, so this record gives the figures up to the routed database and the own scripts' measures of it.

Placement.
With the slow corner at sign-off's capacitance, 932 endpoints missed before setup repair, against about 400 in r28.
The first repair round at 40 passes an endpoint took 20 minutes, and the second had not ended after 55, so each round now takes ten passes.
The whole repair then took 40 minutes at twelve threads::

  worst slack max -1.59      (before setup repair)
  place_repair: 295 buffers removed from chains
  worst slack max -1.11      (after the first round)
  place_repair: 126 buffers removed from chains
  worst slack max -1.01      (after the second round)
  worst slack max -1.03      (after the round without buffering)
  clk_core setup: WNS -1.034 ns, TNS -294.6 ns, 579 of 18135 endpoints failing

The same placement timed with the platform's nominal figures, as r28 was, reads -0.634 ns (``scripts/slack_dump.tcl`` with ``DPI_WIRES=nominal``).
Repair added 35,000 um2 of cells against r28, and utilization rose from 52.9% to 53.7%, outside the floorplan check's 52% +/- 1.
The die is fixed at the freeze, so the core cannot grow, and the item is listed as open.
Every SRAM read flop now lies within 100 um of its pin (102 of 103 floorplan items pass), against ten over in r28.
CI's placement of commit 4af118e in a clean checkout, at eight threads, gave the same cell area to the square micron (1,187,104 um2).

The placement by unit (``doc/placed_units.png``, ``make unit-image``) shows the aligner as one block of about 450 by 450 um in the middle of the core, with the framer north of it and the intake and decoder south, between the carry SRAMs on the north and south edges, so the walk's cells already lie together. The west third of the core, beside the context SRAMs, holds little logic.

Clock tree, global and detailed routing.
The tree stage took 16 minutes. Its root chain needed no delay cell (mean 2.685 ns at the slow corner), and hold repair inserted 157 buffers.
Repair at global route, new in this run, started at -1.84 ns with the clocks propagated, ended at -1.50 ns, and inserted 123 buffers and 288 hold buffers. Global routing ended without overflow.
Detailed routing took 57 minutes and ended with no violation.

The routed database before the ECO (``5_route_pre_eco.odb``) was measured with the flow's extraction at sign-off's corner scaling, in the own scripts:

=================================================  ====================  ==========================  ===========================
Figure, slow corner unless named                   Target                r30, routed before ECO      r28, signed off
=================================================  ====================  ==========================  ===========================
clk_core setup WNS, propagated clocks              met                   -1.497 ns                   -1.302 ns
clk_core setup TNS and endpoints                                         -556.1 ns, 884 endpoints    -298 ns, 880 endpoints
clk_core skew, slow / typical / fast               at most 0.6 ns        0.934 / 0.695 / 0.528 ns    1.160 / 0.833 / 0.666 ns
clk_core mean insertion                            2.7 +/- 0.15 ns       2.577 ns                    2.864 ns
SRAM leads                                         at least 0.2 ns       six met; u_req -0.176,      seven met; u_req 0.146,
                                                                         u_rule0 -0.176,             u_ctx_seq 0.199 ns
                                                                         u_rule1 -0.266 ns
=================================================  ====================  ==========================  ===========================

Of the 884 failing endpoints, 429 are in the aligner, 387 in the framer and 56 in the decoder; the worst is the aligner's phase register ``p0[9]``.
The setup figure of r28 came from sign-off's own extraction, which this run's scaled SPEF reproduces net by net, so the two columns are comparable.
Setup is worse than in r28, and the framer's walk now misses as well.
The skew is now set by three SRAM clocks that arrive after their read flops: the routed ECO's design step hooks each lead buffer higher up the tree and pads it again, and was running when the session ended.

The routed ECO then ran on commit f6473d3.
Its design step added or resized 131 cells after hooking and padding the SRAM leads again.
Its slew step found 60 nets over 0.70 ns on the scaled wires, against 185 over 0.68 ns on r28's nominal wires, and its setup repair, new in this run, sized up 242 cells and swapped 533 pins::

  eco: design step, 131 cells added or resized, 314 nets to route again
  slew_repair: 60 nets over a slew or capacitance limit, 60 buffered (56 with all loads), 0 left alone, 0 pins not found
        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.468 |     -172.5 |     -509.1 |    874 | u_aligner.p0[9]
     final |       0 |     242 |        0 |      0 |   533 |    +0.1% |   -1.285 |     -141.0 |     -332.3 |    743 | u_aligner.p0[9]
  eco: slew step, 258 cells added or resized, 560 nets to route again

On the extracted wires the worst setup path went from -1.468 to -1.285 ns and the end-point TNS from -509 to -332 ns, as the repair judged them before the touched nets were routed again.
The hold step was running when the session ended.

Finish and sign-off
-------------------

The run went on from the database of its hold step in a later session, on commit ad56547, whose flow is that of f6473d3 and whose revision ECO takes the event ports' delay cells too.
``make signoff THREADS=3 SIGNOFF_ARGS=--record`` then wrote the final database, the views of both revisions, the own checks and both sign-offs.
The hold step had added or resized 992 cells and routed 1,974 nets again.

Sign-off of the base::

  FAIL  rtl          4 of 6 items passed
        fail registers: 850 of 8808 registers' next states differ from the RTL: u_aligner.last[258], ...
        fail macros: 1 of 2716 macro inputs differ from the RTL: u_req.u_macro/A_DIN[31]
  FAIL  electrical   28 of 30 items passed
        fail pending/slew/*: nothing fails under the pending row dpi:electrical:slew/*: remove the row
        fail pending/capacitance/*: nothing fails under the pending row dpi:electrical:capacitance/*: remove the row
  OPEN  slack        56 of 57 items passed
        fail setup/func/slow_1p08V_125C: -1.197 ns (at least 0), u_aligner.hist_nz_high[0]$_DFFE_PN0P_/Q to
             u_aligner.args_eq0[4]$_DFFE_PN0P_/D; 859 of 18283 endpoints miss, by 491.4 ns in all
  FAIL  clocks       24 of 25 items passed
        fail pending/port_skew/*: nothing fails under the pending row dpi:clocks:port_skew/*: remove the row
  SIGNOFF FAIL dpi (not signed off): 25 passed; failed: rtl, clocks, electrical; open: slack

=============================================  ====================  ======================  ======================
Figure                                         Target                r28, signed off         r30, signed off
=============================================  ====================  ======================  ======================
Setup, slow corner                             met                   -1.302 ns, 880 ep,      -1.197 ns, 859 ep,
                                                                     TNS -298 ns             TNS -491 ns
Hold, worst corner                             met                   +0.057 ns               +0.026 ns
Data slew over 0.75 ns, slow / typ / fast      none                  90 / 8 / 3 pins         none
Capacitance                                    Liberty limits        one SRAM output over    met
clk_core port registers                        within 0.5 ns         0.505 ns                met
clk_core skew, slow / typ / fast (own check)   at most 0.6 ns        1.160 / 0.833 / 0.666   0.945 / 0.702 / 0.533
clk_core mean insertion, slow                  2.7 +/- 0.15 ns       2.864 ns                2.575 ns
SRAM leads (own check)                         at least 0.2 ns       u_req 0.146,            u_rule0 -0.175,
                                                                     u_ctx_seq 0.199 ns      u_rule1 -0.266 ns
Utilization, routed                            reported              55.9%                   57.3%
Power, sustained workload                      reported              59.8 mW                 62.5 mW
=============================================  ====================  ======================  ======================

The wires at sign-off's figures closed the slew, capacitance and port-register classes of r28, and their rows are taken off the pending list.
The rule memories' clock leads are now what sets the slow and typical skew.
The ECO's design step did not move their lead buffers up the tree, because the earlier net that it found would have crossed an SRAM (``sram_clocks: u_rule0.u_macro/A_CLK keeps its lead net, as clock_pad_123_1_net would cross an SRAM``), and its pad only makes a lead larger, so it left them at 0.073 and -0.035 ns as that session judged them.
Setup is 0.11 ns better than r28's at the worst path, over a wider spread of endpoints, in the aligner's walk.

The rtl check, which passed on r28 with the same aligner RTL, failed here: 37 registers of the RTL and 27 of the final netlist found no partner, and the registers downstream of them were reported as differing.
The final netlist is proved equal to the synthesized one (equiv, 6 of 6), and the gate-level bench passes on it (gatesim, 24 of 24).
The register names of the synthesized netlists of r28 and r30 are the same for every register named in the report, so why the matching differs was not found; the rows ``dpi:rtl:registers`` and ``dpi:rtl:macros`` list it.

Sign-off of the second revision, its ECO on this routed base::

  PASS  frozen       5 of 5 items passed
  PASS  goals        5 of 5 items passed            (eco_changed_pct 0.086)
  OPEN  slack        -1.197 ns, the base's miss
  SIGNOFF FAIL dpi_eco (not signed off): 26 passed; failed: rtl, clocks, electrical; open: slack

It fails on the same items as the base, with the same figures, and its ECO moved the 66 event port cells, three of them the delay cells that the base's hold step had put on ``ev_data`` outputs.
``runs/signoff.csv`` now holds both revisions' figures, written by this run.

The own checks: the floorplan check passes on the final database (routed utilization 57.3%), scan shift through every chain and the four-state check pass, and the ECO check passes on the second revision (12 cells added, 66 moved, 5 resized, 78 of 77,673, 0.10%).

What failed and what was not run
--------------------------------

- The session ended before the ECO's hold step had finished, so the finish and sign-off ran in the next session, on a commit that changes only the revision's ECO script, its share goal and documents.
- Placed setup, read at the corrected figures, misses the -0.40 ns target by 0.63 ns, and routed setup is 0.20 ns worse than r28's. The corrected model makes repair see the real misses, but the walk's logic depth is the cause, and the RTL of the aligner's and framer's walks is where the next attempt lies.
- Utilization is outside 52% +/- 1, as above.

Commands::

  DPI_DB=5_route_pre_eco.odb DPI_PARA=5_route_slow.spef DPI_PROPAGATED=1 DPI_OUT=routed.txt openroad -exit scripts/slack_dump.tcl
  DPI_DB=5_route_pre_eco.odb DPI_SPEF=5_route_CORNER.spef DPI_CORNER=CORNER openroad -exit scripts/check_clock.tcl
  DPI_DB=placed.odb openroad -exit scripts/check_floorplan.tcl
