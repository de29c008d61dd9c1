r36: the layout of the mended RTL
=================================

How it ran
----------

Run r36 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit 2664c13 into an empty build folder, with every flow step at eight threads.
Commit 2664c13 holds the RTL mends and the constraints of the test modes that followed release 1.0: a malformed session-direction stays denied, only the unblock bits of ``SESSION`` clear a blocked bit and such a write waits for the segments before it, the no-end flags of the counts, and the crossings and ``scan_en`` timed in the test modes.
The working session stopped it in detailed routing.
The same command, in the same checkout and build folder, then went on from the global route's database (``5_1_grt.odb``), since make found every earlier stage up to date, and ran detailed routing and every later step anew.

Its stages, by the logs' times: synthesis 5 minutes, floorplan 1, placement 39, the tree 13, global routing 35, detailed routing 84 (54 of them the first pass, the rest antenna repair and its rounds of the router), the routed ECO's design step 38, its slew step 52 and its hold step 37 (each with its extraction and its rounds of the router), fill and the final reports 8, the views 2, and the base's sign-off 50 minutes beside the second revision's ECO.

Placement, tree and global route
--------------------------------

Placed utilization is 52.5% (``make check-floorplan``), with shared tie cells.
Placement reads -0.635 ns at the slow corner at sign-off's capacitance (``make placed-timing``, TNS -75.9 ns over 331 endpoints), against -0.486 ns for release 1.0's RTL in r32.
The aligner's walk ends the worst paths (-0.635 ns into ``live``, -0.378 ns into the item count ``items0``).
The framer's walk from the intake's start-state select ``seg_restore`` follows at -0.435 ns: ``seg_restore`` drives 309 loads through four levels of ``sg13g2_buf_16`` (1.3 ns), although the framer's RTL is unchanged (+0.143 ns in r35's placement of release 1.0's RTL).

The tree's insertion step put the root driver and one delay cell on ``clk_core`` for a mean arrival of 2.838 ns against 2.7 (2.557 ns with the root driver alone), and four delay cells on ``clk_cfg`` for 2.730 ns. Hold repair after the tree added 161 buffers.

Global routing ended without overflow. Its setup repair took the worst path from -1.964 to -1.240 ns (776 endpoints, TNS -566.6 to -431.6 ns as the repair counts it), against r32's -1.322 to -0.949 ns on release 1.0's RTL, and its hold repair added 82 buffers.

Routed ECO
----------

::

  eco: design step, 145 cells added or resized, 323 nets to route again
  slew_repair: 138 nets over a slew or capacitance limit, 138 buffered (123 with all loads), 0 left alone, 0 pins not found
  eco: slew step, 291 cells added or resized, 648 nets to route again
  slew_repair: 12 nets over a slew or capacitance limit, 12 buffered (7 with all loads), 0 left alone, 0 pins not found
  eco: hold step, 813 cells added or resized, 1609 nets to route again

The slew step's setup repair, on the design step's extracted wires, took the worst path from -0.974 to -0.832 ns as it judged them (610 to 435 endpoints), by sizing and pin swaps; r33's judged -0.548 ns.
The hold step found 869 endpoints under its 0.1 ns margin on the slew step's wires and added 801 buffers.

The base
--------

``runs/r36/signoff_dpi.txt`` is the base's sign-off output as it came::

  OPEN  slack        56 of 57 items passed, 674 s
          fail setup/func/slow_1p08V_125C: -0.99834 ns (at least 0), u_aligner.hist_nz_all[1]$_DFFE_PN0P_/Q to u_aligner.live[259]$_DFFE_PN0P_/D; 584 of 18358 endpoints miss, by 234.6 ns in all
  OPEN  rtl          4 of 6 items passed, 2223 s
  SIGNOFF OPEN dpi (not signed off): 27 passed; open: rtl, slack; not applicable: lock, frozen, rebuilt, levels, record

The run read the pending list of commit 2664c13, whose rows still gave r33's figures; the keys are the same, so the verdict is the same with the rows of this record.

=============================================  =====================  =====================
Figure, final database                         r33 (release 1.0)      r36 (present RTL)
=============================================  =====================  =====================
Setup, slow corner (sign-off)                  -0.721 ns, 226 ep      -0.998 ns, 584 ep
Setup TNS                                      -70.1 ns               -234.6 ns
Setup, typical / fast                          +2.120 / +2.755 ns     +2.213 / +2.772 ns
Setup, shift and capture (worst corner)        +1.548 ns              +2.875 ns
Hold, worst mode and corner                    +0.093 ns (fast)       +0.092 ns (fast)
Data slew, slow corner                         none over              none over; worst 0.586 ns at an SRAM pin (0.595)
Static IR drop, VDD / VSS                      0.103% / 0.123%        0.106% / 0.140%
Power, sustained workload                      62.1 mW                62.3 mW (clock 33.8 mW)
Port register skew, functional mode            0.169 ns               0.147 ns
Logic cells, buffers and ties aside            46,829                 46,780
Utilization, routed (make check-final)         57.0%                  55.9%
=============================================  =====================  =====================

Setup misses on the same walk as in r33: from a history byte flag of the aligner (``hist_nz_all``) through the four byte lanes, now ending in the live phase register ``live`` as well as the item count.
The mends add to this walk: the no-end flag beside each count and the 28-bit open-field count widen the count logic, and the aligner alone went from 17,678 to 17,934 cells, with its worst path at 5.213 ns without wires against 5.229 ns.
Placed, the design read 0.15 ns worse than release 1.0's RTL, and each later stage kept about that gap or widened it: -1.240 against -0.949 ns after global routing's repair, -0.832 against -0.548 ns as the slew step's repair judged it, and -0.998 against -0.721 ns signed off.
The shift and capture modes, where every crossing is now timed for hold and ``scan_en`` is timed from its port with its 10 ns budget, meet setup by 2.875 ns and hold by 0.092 ns at worst over all paths. The worst hold path of those modes, as of the functional mode, is a scan path inside ``clk_core`` at the fast corner (``u_intake.high_data[89]`` to the scan input of ``u_decoder.wb_state[216]``); the crossings' own figures were not read apart from the rest.

The rtl check, run again with sign-off 1.6d, gives the same kind of answer as on r33's netlist: 872 of 8,843 registers reported as differing after 41 registers of the RTL and 31 of the netlist find no partner, and ``u_req.u_macro/A_DIN[31]``.
``make lockstep`` on r36's synthesized netlist (``runs/r36/lockstep.txt``) passes: 8,812 registers paired by name, each equal to the RTL register of its name once both are set, and no output apart in 12 of 12 bench runs.

The own checks
--------------

The base's own checks ran by hand, with the commands of ``make signoff``, as ``bash scripts/ci_steps.sh check-final check-clock scan-shift-final xcheck`` in the run's checkout, once the second revision's views were written (``runs/r36/own_checks.txt``).
The floorplan and scan targets pass on the routed database (utilization 55.9% routed, reported only), and so do scan shift through all nine chains and the four-state check.
The clock check fails at the slow corner only::

  check: FAIL clk_core skew: 0.794 ns over 8763 sinks, SRAMs included (limit 0.6)
  check: clk_core earliest sink u_carry3.u_macro/B_CLK at 2.189 ns, latest u_cfg.rule_hi[2]$_DFF_PN0_/CLK at 2.983 ns
  check: PASS clk_core insertion: mean 2.730 ns over 8748 registers (target 2.7 +/- 0.15)

The skew is 0.564 ns at the typical corner and 0.414 ns at the fast one.
Every SRAM now leads its read flops by at least 0.2 ns (0.326 to 0.451 ns), ``u_req`` included (0.432 ns; 0.078 ns in r33).

The second revision
-------------------

The revision's ECO on r36's routed base::

  eco: 66 event port buffers moved to the east edge
  eco: 8 cells added, 0 resized, 66 moved, 0 removed, 146 nets to route again
  check-eco: 19 added, 66 moved, 0 resized, 0 removed
  check-eco: PASS added and moved 85 of 70667 cells, 0.12% for 5%

The 19 cells that the ECO check counts are the ECO's 8 (six hold delay cells and two buffers) and 11 antenna diodes that its routing added.
The check finds 4,190 clock cells, 8,838 flops, the grid's 61,824 shapes and 222 pins as in the base, with the 66 event pins on the east edge's north third (``runs/r36/own_checks.txt``).
The event ports' worst slack at the slow corner went from +1.197 ns on the base's pins to +0.430 ns once moved, and +0.577 ns after the ECO's repair; their hold at the fast corner is +0.261 ns.

Once the revision's views and pin tables were written, ``make signoff`` was stopped, and the revision's sign-off, ``signoff run signoff/dpi_eco.toml -j 8 --record --out build/signoff/dpi_eco``, ran beside the base's own checks and ``make check-eco``, which ``make signoff`` runs one after another. This was done for time; it changes no input of any of them.
``runs/r36/signoff_dpi_eco.txt`` is its output as it came::

  OPEN  slack        56 of 57 items passed, 567 s
          fail setup/func/slow_1p08V_125C: -0.99834 ns (at least 0), u_aligner.hist_nz_all[1]$_DFFE_PN0P_/Q to u_aligner.live[259]$_DFFE_PN0P_/D; 584 of 18358 endpoints miss, by 234.5 ns in all
  PASS  frozen       5 of 5 items passed, 635 s
  SIGNOFF OPEN dpi_eco (not signed off): 28 passed; open: rtl, slack; not applicable: lock, rebuilt, levels, record

Setup at the slow corner is the base's, on the same aligner paths; it is +1.550 ns at the typical corner and +2.198 ns at the fast one (r33's revision: +1.340 and +2.089 ns).
Hold is +0.092 ns at the fast corner, the test modes meet setup by 2.875 ns, and sign-off counts 0.095% of instances added or moved (eco_changed_pct; r33: 0.126%).
The frozen check passes: clock tree, logic, outline and every pin but ``ev_*`` as in the base.
The rtl check reports the base's 872 registers and ``u_req.u_macro/A_DIN[31]``.
Both sign-offs wrote their figures to ``runs/signoff.csv``.

Misses
------

Each miss of r36 stands in ``signoff/pending`` with its figure:

- Setup at the slow corner, -0.998 ns over 584 endpoints (TNS -234.6 ns), in both revisions. Setup at the typical and fast corners, the test modes, hold, recovery and removal are met.
- Sign-off's rtl check: 872 of 8,843 registers and ``u_req.u_macro/A_DIN[31]`` reported as differing, a fault of the tool, with ``make lockstep`` standing in and passing on r36's synthesized netlist.
- The own clock check: ``clk_core`` skew 0.794 ns at the slow corner against 0.6.
