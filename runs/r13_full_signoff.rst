r13: the full pass with a complete sign-off
===========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout of commit a3e4ce4.
Its RTL is the frozen RTL of ff6d8e6.
Two things changed from r12: neighbouring SRAMs stand at least 1.8 um apart, and the kit's extra DRC rules are left out, as the release bar leaves them out above 10,000 cells.
In r12 those rules had not ended after two and a half hours, so the sign-off never finished.
This time every check reported, and sign-off wrote ``runs/signoff.csv``.

The floorplan check now measures the gap to each SRAM's nearest neighbour.
On r12's routed database it failed as it should: ``spacing/u_carry0: 0.43 um to u_carry1`` and ``spacing/u_req: 1.44 um to u_rule1``.
On r13 the gaps are 1.87 um between the carries and 5.22 um between ``u_req`` and ``u_rule1``, and all 94 items pass.

=====================  ========  ==================================================
Stage                  Minutes   Result
=====================  ========  ==================================================
synthesis              3
floorplan, placement   7         clk_core -7.48 ns after repair (TNS -4,532 ns, 1,343 endpoints)
clock tree             8         mean insertion 2.82 ns at the tree step
global route           5         no overflow
detailed route         44        0 violations
ECO                    about 30  32 cells resized, 52 buffers, 415 hold buffers, 20 diodes
fill, GDS, reports     5
sign-off               about 25  every check reported
=====================  ========  ==================================================

Placed timing differs by 3.5 ns from r12's (-10.95 ns), although only the SRAM gaps moved.
Placement of this RTL is that unstable on its worst paths, so a change to the walk must gain well over 3 ns before it can be judged at placement.

Timing
------

The worst setup path at the slow corner now runs from the framer's ``fr_size`` into the aligner's remainder compare, with 14.8 ns of data path.
52 ``rebuffer`` cells of the placement repair lie on the worst framer path.

::

  u_framer.fr_size[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)      3.467
  u_aligner.rem_gt[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   18.233
  slack (VIOLATED)                                        -8.051

In the functional mode the core reset tree now meets recovery by 17 ps.
It is still a chain of eight ``sg13g2_buf_1`` behind the test-mode mux, with slews up to 1.83 ns.
In the shift and capture modes, where the mux passes ``rst_core_n`` directly, 16 endpoints miss by up to 0.18 ns.

=================================  ==========  =========================
Slack (ns)                         Worst       Endpoints missing
=================================  ==========  =========================
setup, func, slow                  -8.051      2,192 of 18,227
setup, func, typical               -1.727      463
setup, func, fast                  met
setup, shift and capture, slow     -0.599      2 (rst_core_n to a counter's clock gate)
recovery, func, slow               met (+0.017)
recovery, shift and capture, slow  -0.185      16 of 3,137
hold, every mode, fast             -0.051      1 (``scan_in[6]`` into ``u_tracker.out_key[17]``)
=================================  ==========  =========================

Clock tree
----------

``make check-clock`` on the routed database:

::

  check: FAIL clk_core skew: 1.049 ns over 8698 sinks, SRAMs included (limit 0.6)
  check: PASS clk_core insertion: mean 2.770 ns over 8683 registers (target 2.7 +/- 0.15)
  check: PASS clk_cfg insertion: mean 2.734 ns over 90 registers (target 2.7 +/- 0.15)
  check: FAIL u_rule0.u_macro lead: clock 0.043 ns ahead of u_rule0.rd_data[2]$_DFF_P_/CLK (at least 0.2)

Skew is 0.766 ns at the typical corner and 0.592 ns at the fast one.
The other eight SRAMs lead by 0.216 to 0.494 ns at the slow corner.
Sign-off's clock check finds 14 register clock pins over 150 ps at the typical corner.
The worst is ``u_rule1.rd_data[31]`` at 403 ps, hung on a trunk net whose driver is 690 um away.

Sign-off
--------

The verdict is ``SIGNOFF FAIL``, with 23 checks passed.

- Passed: design, size, structure, bench, crossings, equiv, placement, coverage, gatesim, grid, parasitics, power (61.8 mW), corners, exceptions, constrained, sdc, macros, routing, mutants, ir, lvs, goals and faults.
- antenna and drc fail only because their rows in the pending list no longer match anything. No antenna net is over the ratio, and the main DRC decks find no marker.
- Open, with a matching pending row: slack, clocks, electrical and rtl.
- Not applicable: lock, frozen, rebuilt, levels, and record, which wrote 16 figures to ``runs/signoff.csv``.

Electrical: at the slow corner, 114 pins exceed their slew limit (worst ``_122163_/A``, 3.34 ns against 2.51) and 42 exceed their capacitance limit (worst 492 fF against 300).
The ECO's ``repair_design`` found only 50 slew violations, because it judged slew on wire-load models.
The rtl check still fails on the frozen RTL's false loops (1,553 registers, ``u_req`` ``A_DIN[31]`` and 2,830 loops).
The RTL change that removes them came after this run.

The own checks: ``check-final`` passes (94 items), and so do ``scan-shift-final`` and ``xcheck``.
``check-clock`` fails on skew and on ``u_rule0``'s lead.
