r12: the full pass
==================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout of commit ff6d8e6 to GDS, the hand-off views, the own checks and the whole sign-off.
Its RTL is the frozen RTL.
The stages took about two hours, 50 minutes of it in detailed routing:

=====================  ========  ==================================================
Stage                  Minutes   Result
=====================  ========  ==================================================
synthesis              3
floorplan, placement   7         clk_core -16.17 ns before repair, -10.95 after (TNS -9,969 ns)
clock tree             7         -11.89 ns after setup repair, 533 hold buffers
global route           4         no overflow, 6.69 m of wire
detailed route         50        0 violations
ECO                    21        27 cells resized, 68 buffers, 320 hold buffers, antennas repaired once
fill, GDS, reports     5
=====================  ========  ==================================================

Global route, final congestion report:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          345056        141235           40.93%             0 /  0 /  0
  Metal3          572457        235934           41.21%             0 /  0 /  0
  Metal4          793289        165726           20.89%             0 /  0 /  0
  Metal5          976502        177487           18.18%             0 /  0 /  0

The ECO read the routed hold at the fast corner as -0.33 ns, and found 58 slew, 37 fanout and 21 capacitance violations with wire-load estimates (EST-0027), because the resizer does not take the read SPEF for its own estimates.

Timing
------

Sign-off's worst setup path at the slow corner in the functional mode runs from ``u_intake.seg_info[16]`` through the framer's walk to ``u_framer.fr_reference[3]``: 21.4 ns of data path, with 107 ``rebuffer`` cells of the placement repair in series on it.

::

  u_intake.seg_info[16]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)      3.533
  u_framer.fr_reference[3]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)  24.940
  slack (VIOLATED)                                        -14.815

The worst recovery path is the core reset tree: a ``sg13g2_mux2_1`` (the test-mode bypass) drives 304 fF at a slew of 1.9 ns, then a chain of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` with slews of 0.4 to 1.5 ns reaches ``u_framer.fr_size[3]/RESET_B`` at 12.10 ns against 10.23 ns required.

::

  u_rst_core.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)    3.426
  _155311_/X (sg13g2_mux2_1)        304.0 fF  1.914  4.922
  fanout11924/X (sg13g2_buf_2)      320.5 fF  1.015  6.190
  fanout11923/X (sg13g2_buf_1)      234.0 fF  1.475  7.596
  ...
  u_framer.fr_size[3]$_DFF_PN0_/RESET_B                12.100
  slack (VIOLATED)                                     -1.871

=================================  ==========  =========================
Slack (ns)                         Worst       Endpoints missing
=================================  ==========  =========================
setup, func, slow                  -14.815     2,148 of 18,227
setup, func, typical               -5.668      768
setup, func, fast                  -0.569      7
setup, shift and capture, slow     -1.966      6 (rst_core_n to the register port's clock gates)
recovery, every mode, slow         -1.871      673 of 3,137
hold, every mode, fast             -0.018      2 (from ``scan_in[7]``)
=================================  ==========  =========================

Clock tree
----------

``make check-clock`` on the routed database:

::

  check: PASS clk_core insertion: mean 2.712 ns over 8683 registers (target 2.7 +/- 0.15)
  check: FAIL clk_core skew: 1.119 ns over 8698 sinks, SRAMs included (limit 0.6)
  check: PASS clk_cfg insertion: mean 2.759 ns over 90 registers (target 2.7 +/- 0.15)
  check: FAIL u_rule0.u_macro lead: clock 0.043 ns ahead of u_rule0.rd_data[53]$_DFF_P_/CLK (at least 0.2)
  check: FAIL u_rule1.u_macro lead: clock 0.025 ns ahead of u_rule1.rd_data[16]$_DFF_P_/CLK (at least 0.2)

Skew is 0.835 ns at the typical corner and 0.650 ns at the fast one.
``u_carry2``, ``u_carry3``, ``u_ctx_parse`` and ``u_ctx_seq`` lead by 0.24 to 0.44 ns; ``u_carry0``, ``u_carry1`` and ``u_req`` by 0.13 to 0.17 ns.
After the tree the flow drives each SRAM clock pin from the net that leaves it 0.35 ns ahead with wires estimated on Metal4. Routed, five of the nine fall below 0.2 ns, the policy column's three among them.
Sign-off's clock check also finds the read flops of ``u_rule1`` with a clock slew of 396 ps at the typical corner (29 pins over 150 ps).

Sign-off
--------

The run's verdict is a failure. The DRC check was still running its last rule deck two and a half hours into the sign-off when this record was written, and the checks faults, goals and record, which come after it, had not reported. The per-deck results below are read from the DRC folder.

- Passed: design, size, bench, crossings, equiv, placement, coverage, grid, gatesim, macros, parasitics, power, corners, constrained, exceptions, sdc, routing, ir (0.10% on each rail), lvs.
- Failed: structure, antenna, electrical, slack, clocks, mutants, rtl, and drc in the decks that finished.
- Not applicable: rebuilt, frozen, and lock, because the run's worktree has no lock folder beside it.

Causes:

- structure: ``vd_data[18:16]`` are constant and ``cfg_addr[1:0]`` unread, both as the interface specification says. They are now listed under ``[[allow]]`` with their reasons.
- antenna: three nets over the ratio of 200 (213, 223 and 583), left after one round of repair in the ECO stage. The stage now repeats the repair; on a copy of this run's routed database OpenROAD's own antenna check found three nets after the first round and none after the second.
- electrical: at the slow corner 165 pins over their slew limit (worst ``u_carry2.u_macro/A_ADDR[0]``, 1.34 ns against 0.60) and 58 over their capacitance limit (worst 436 fF against 300), most of them on the reset tree and on buffers that the ECO added with wire-load estimates.
- mutants: 25 of 30, the testbench of ff6d8e6. The tests merged at 7368ba7 catch 27 of 30 and 20 of 20 (``make function``).
- drc: the well deck found 796 errors, 780 of them NW.b1 (at least 1.8 um of PWell between NWells of different nets), and 8 each of NBL.c and NBL.d. They lie in the 0.43 um gaps between the abutting carry SRAMs (at x = 875.6 um) and in the 1.4 um gap between ``u_req`` and ``u_rule1``. The floorplan must space these pairs by at least 1.8 um. The front-end and back-end decks and five further decks found nothing; one deck had not finished.
- rtl: 932 registers of the aligner and framer differ from the RTL in the check's proof, one input of ``u_req`` (``A_DIN[31]``) differs, and 2,830 loops are found only in the RTL. Synthesis warns of word-level combinational loops in the aligner, which the netlist does not have. The final netlist passes the bench at gate level (gatesim, 24 of 24) and equals the synthesised netlist (equiv). The cause is not settled.
