eco_r28: the second revision's I/O as an ECO on r28's routed database
=====================================================================

The second revision raises the intake budgets from 3.2 to 4.0 ns and the verdict budgets from 3.6 to 4.4 ns, and moves the 66 event pins from the north edge to the north third of the east edge.
It was made as an ECO on run r28's routed database (commit ef61b40's RTL and flow), with the scripts of commit 2fed19c, in one OpenROAD 26Q2 session at four threads (``make eco-revision``).
The flow's own finishing steps then filled and streamed it as the flow variant ``eco``, and sign-off 1.6d judged it with ``signoff run signoff/dpi_eco.toml -j 4 --out build/signoff/dpi_eco``.

Start database
--------------

The ECO starts from the base's ``5_route.odb``, which is the routed database after the base's own three ECO steps and before metal fill.
``6_final.odb`` holds the same cells, wires and pins plus metal fill on every layer, which would have blocked the event nets' new routes and would have had to be removed and drawn again.
Starting before fill lets the flow's fill step (``do-finish``, ``do-gds`` of ORFS) run on the ECO's own wiring.
The frozen check of sign-off and ``make check-eco`` compare the ECO's final database with the base's ``6_final.odb``, the database that the base's sign-off judges.

What the ECO does
-----------------

``eco/eco.tcl`` reads the base with both flow corners and the revision's SDC, which ``make`` writes to ``build/eco/dpi_eco.sdc`` from ``constraints/dpi.sdc`` with ``eco/dpi_eco.sed`` (three lines differ: the title and the two budgets).
The clock tree is found by walking from both clock ports through buffers, inverters and clock gates to the flops and SRAMs, and its 3,033 cells and 2,349 nets are marked do-not-touch, with the 8,801 flops, 96 clock gates and nine SRAMs.
After the fillers are removed and an incremental global route is opened, ``eco/pins.tcl`` places the event pins on Metal3 at the 0.42 um track grid, 3.36 um apart, from y = 1,493.10 to 1,711.50 um, and the 66 event port buffers (``sg13g2_buf_1``) are moved to the core's east edge level with their pins.
Design repair ran on the event nets alone, on wires estimated from placement, and found nothing to repair.
Setup and hold repair then ran with every path but those of the intake, verdict and event ports set false, so that the base's internal misses were left alone. It sized one buffer up (``place36784``, ``sg13g2_buf_4`` to ``sg13g2_buf_8``) on the worst verdict path and found no hold violation.
The 134 nets of the moved and resized cells were routed again, and antenna repair added eight diodes beside the event port buffers.

::

  eco: 3033 clock cells on 2349 clock nets
  eco: 8906 flops, clock gates and SRAMs held
  eco: 66 event pins on the east edge from y = 1493.08 to 1711.48 um
  eco: 66 event port buffers moved to the east edge
  ports: moved verdict setup slow -0.016      (estimated wires, before repair)
  ports: repaired verdict setup slow 0.220
  eco: 0 cells added, 1 resized, 66 moved, 0 removed, 134 nets to route again
  [INFO DRT-0199]   Number of violations = 0.     (after four iterations, then again after antenna repair)
  [INFO ANT-0002] Found 0 net violations.
  eco: wrote build/flow/results/ihp-sg13g2/dpi/eco/5_route.odb

The session took an hour, most of it in the two detailed routes, and the finishing steps took 13 minutes more.
The log gives the row's ends before each position is rounded to the 0.42 um grid, and the pin table gives the placed pins, 1,493.10 to 1,711.50 um.

Counts
------

``make check-eco`` counts cells against the base's 74,015 instances, filler cells aside.
The fillers were removed and placed again, and 26 fewer fit (524,851 for 524,877).

::

  check-eco: base 74015 cells and 524877 fillers, ECO 74023 cells and 524851 fillers
  check-eco: 8 added, 67 moved, 1 resized, 0 removed
  check-eco: PASS added and moved 75 of 74015 cells, 0.10% for 5%
  check-eco: 3033 clock cells in the base, 3033 in the ECO
  check-eco: 8801 flops in the base, 8801 in the ECO, 0 added
  check-eco: grid unchanged, 61824 shapes
  check-eco: 222 pins in place, 66 event pins on the east edge's north third
  check-eco: PASS

The eight added cells are the antenna diodes, and the 67 moved cells are the 66 event port buffers and the resized buffer, which legalization moved by 2.9 um east and one row south.
``make check-eco-fault`` moved the clock buffer ``clkbuf_0_u_verdict.ev_clk_split1`` of a copy of the ECO database by ten sites, and the check failed on it (``runs/runs.rst``).

Port timing
-----------

``make eco-timing`` times each final database with its own SPEF from the flow's extraction, in the functional mode, one corner a session.
Figures are the worst slack in ns over the paths that start or end at each interface's ports.
These are the flow's figures, not sign-off's, which extracts again with maximum RC at the slow corner.

==========  ======  ==============  ==============  ==============  ==============  ==============  ==============
Interface   Check   Base, slow      ECO, slow       Base, typical   ECO, typical    Base, fast      ECO, fast
==========  ======  ==============  ==============  ==============  ==============  ==============  ==============
intake      setup   1.964           1.164           2.892           2.092           3.438           2.638
intake      hold    0.328           0.328           0.201           0.201           0.110           0.110
verdict     setup   1.070           0.269           2.201           1.400           2.879           2.077
verdict     hold    0.585           0.584           0.300           0.300           0.126           0.125
event       setup   1.225           0.871           2.145           1.920           2.704           2.563
event       hold    0.415           0.710           0.237           0.423           0.145           0.265
==========  ======  ==============  ==============  ==============  ==============  ==============  ==============

The base is timed at its own budgets. With the second revision's budgets it would have had 1.164 ns on the intake and 0.270 ns on the verdict at the slow corner, so the 0.8 ns of each raise is taken from the slack. On the extracted wires the ECO's verdict slack is within 1 ps of that figure, so the one resize did not change the worst verdict path.
The event paths lost 0.35 ns of setup at the slow corner to the longer nets from the event registers to the east edge, and gained hold.

Sign-off
--------

The run took 70 minutes and ended::

  SIGNOFF FAIL dpi_eco (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: lock, rebuilt, levels

- frozen passes all five items, with ``pins: frozen.except allows 66 changes``. Its figures are 0 cells added, 67 moved, 1 resized, 0 removed and 201 nets rerouted. Sign-off does not count the eight antenna diodes as added cells, as ``make check-eco`` does.
- goals passes, with ``eco_changed_pct`` at 0.0905% for at most 5% (67 of 74,015).
- Setup at the slow corner misses by 1.302 ns, from ``u_aligner.hist_nz_all[2]`` to ``u_aligner.rem_gt[3]``, with 879 of 18,284 endpoints and TNS -297.9 ns (r28: -1.30 ns, 880 endpoints, -298 ns). The typical and fast corners meet it (+1.433 and +2.155 ns), and so do the test modes. Hold is met in every mode, worst +0.056 ns at the fast corner (r28: +0.057 ns).
- Data slew: 92 pins over 0.75 ns at the slow corner, 8 typical and 3 fast, the worst ``u_tracker.access_key[17]`` D at 1.252 ns. ``u_carry2``'s B_DOUT[13] drives 64.23 fF against 64 fF, as in r28.
- Clocks: 23 of 24 items pass. clk_core's port registers lie 0.504 ns apart against 0.5 (8 of 266 over, the latest ``u_verdict.vd_data[3]`` at 3.434 ns, mean 2.93 ns), against r28's 0.505 ns and 11 registers.
- record stops with an error, counted as failed, because ``runs/signoff.csv`` has no row for ``dpi_eco``. A run with ``--record`` writes it, and was not made.
- lock is not applicable, since there is no lock to compare with in this build.
- design, size, structure, bench, coverage, crossings, equiv, rtl, antenna, placement, grid, parasitics, corners, routing, macros, drc, gatesim, exceptions, constrained, sdc, ir, power (59.8 mW), mutants, lvs and faults pass.

``signoff/pending`` now lists the ECO's slack, slew, capacitance and port skew items with these figures, as it lists the base's.

What failed or was not checked
------------------------------

- The misses of the base remain: setup at the slow corner, data slew at every corner, one SRAM read output's capacitance and clk_core's port skew. None of them is on a path or net of the three interfaces.
- The router rerouted the long net ``slew_buffer_177_net43926``, driven from x = 2,110, y = 1,276 um, whose load ``u_tracker.access_key[17]`` was already over the slew limit. Its wire grew from 0.51 to 0.54 pF in the flow's extraction and its slew from 1.03 to 1.12 ns (sign-off: 1.252 ns, now the worst pin, ahead of ``wire40841/A`` at 1.156 ns), which is why 92 pins are over at the slow corner against r28's 90.
- The setup repair judged the verdict paths on wires estimated from placement (-0.016 ns before repair), whereas the extracted wires give +0.270 ns at the same budgets. The repair was therefore not needed on the extracted wires.
- The own clock check (``scripts/check_clock.tcl`` on the ECO's final database and SPEF, each corner in a session) fails as the base's does, within 2 ps of it: clk_core skew 1.160 / 0.833 / 0.666 ns at slow / typical / fast, mean insertion 2.866 ns (base 2.864 ns), and the leads of ``u_req`` (0.145 ns) and ``u_ctx_seq`` (0.199 ns) against 0.2 ns. ``make check-clock`` itself reads only the base's database.
- The base's views were written by running ``flow/views.tcl`` for each corner at four threads in this build folder, not by ``make views``. The build was copied, so make would have taken the checked-out RTL as newer and synthesized again.
- The base's sign-off was not run again in this build folder. Its figures are r28's (``runs/r28_buffer_removal.rst``).
