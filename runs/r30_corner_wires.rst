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
