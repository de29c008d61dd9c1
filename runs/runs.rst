Runs
====

Each row is one flow run that decided something, newest last.
``runs/history.rst`` tells how placed and routed timing moved from r16 to r28 and which RTL changes were made since freeze.
WNS and TNS are clk_core setup at the slow corner in the functional mode, with 5% derates, ideal clocks and parasitics estimated from placement (``make placed-timing``).
Hold, routing overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 12 8 10 8 12 8

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (mm2)
     - Util.
   * - r01
     - (working tree)
     - placement
     - -34.52
     - -21,640
     - not run
     - not run
     - not run
     - 1.107
     - 62.3%
   * - r02
     - (working tree)
     - placement
     - -19.91
     - not taken
     - not run
     - not run
     - not run
     - not taken
     -
   * - r03
     - 433fc82
     - placement
     - -34.71
     - -21,251
     - not run
     - not run
     - not run
     - 1.106
     - 51.9%
   * - r04
     - 1a2b2c4
     - placement
     - -34.74
     - -16,043
     - not run
     - not run
     - not run
     - 1.101
     - 51.8%
   * - r05
     - 8673247
     - clock tree
     - not taken
     - not taken
     - 414 buffers
     - not run
     - not run
     - not taken
     - not taken
   * - r06
     - 8673247
     - placement, setup repair
     - -15.17
     - -4,773
     - not run
     - not run
     - not run
     - not taken
     - not taken
   * - r07
     - 18f69bd
     - global route
     - not taken
     - not taken
     - not run
     - 35, then 0
     - not run
     - not taken
     - not taken
   * - r08
     - 187aaa1
     - placement, no repair
     - -15.07 (parser round alone)
     - not taken
     - not run
     - not run
     - not run
     - not taken
     - not taken
   * - r09
     - 18f69bd
     - to GDS, sign-off cut short
     - -8.23 (placed)
     - -12,639 (placed)
     - not taken
     - 0
     - 0
     - not taken
     - 51.8%
   * - r10
     - ff6d8e6
     - global route
     - -11.89 (after the tree)
     - -8,876 (after the tree)
     - 533 buffers
     - 725, then 0
     - not run
     - not taken
     - not taken
   * - r11
     - (branch, not merged)
     - placement
     - -7.74
     - -3,718
     - not run
     - not run
     - not run
     - not taken
     - not taken
   * - r12
     - ff6d8e6
     - to GDS, full sign-off
     - -14.82 (routed)
     - -8,930 (routed)
     - -0.018 (2 endpoints)
     - 0
     - 0 (router)
     - not taken
     - 54.8%
   * - r13
     - a3e4ce4
     - to GDS, full sign-off
     - -8.05 (routed)
     - -6,211 (routed)
     - -0.051 (1 endpoint)
     - 0
     - 0
     - 1.237
     - 54.8%
   * - r14
     - 8ca513e, ECO at 20ce6d4
     - to GDS, full sign-off (failed: 29 open nets)
     - -10.31 (routed)
     - -5,970 (routed)
     - -0.028 (1 endpoint)
     - 0
     - 0 (router); 29 open nets
     - not taken
     - not taken
   * - r15
     - 12ae252
     - to GDS, full sign-off
     - -10.45 (routed)
     - -6,032 (routed)
     - -0.029 (1 endpoint)
     - 0
     - 0
     - 1.269
     - 55.5%
   * - r16
     - e88492a, ECO at 3b2eb82
     - to GDS, full sign-off
     - -8.82 (routed); -6.31 placed
     - -4,196 (routed); -3,590 placed
     - met
     - 0
     - 0
     - 1.304
     - 56.3%
   * - r17
     - 3acd301
     - placement
     - -0.98
     - -466
     - not run
     - not run
     - not run
     - 1.197
     - 53.9%
   * - r18
     - 755f858
     - placement; clock tree and global route (overflow 95)
     - -1.09
     - -293
     - not run
     - 95
     - not run
     - not taken
     - not taken
   * - r19
     - f4b0cbb
     - placement
     - -1.26
     - -471
     - not run
     - not run
     - not run
     - not taken
     - not taken
   * - r20
     - ed1e9b4
     - placement
     - -0.88
     - -321
     - not run
     - not run
     - not run
     - not taken
     - not taken
   * - r21
     - ed1e9b4, 160 um policy channel
     - placement; clock tree and global route (overflow 10)
     - -1.37
     - -390
     - not run
     - 10
     - not run
     - 1.187
     - 53.7%
   * - r22
     - ed1e9b4, 200 um policy channel
     - placement
     - -1.96
     - -717
     - not run
     - not run
     - not run
     - not taken
     - not taken
   * - r23
     - ed1e9b4, Metal3 derated by 0.35
     - placement; clock tree and global route (overflow 17)
     - -0.99
     - -229
     - not run
     - 17
     - not run
     - 1.185
     - 53.6%
   * - r24
     - 9b1d810 with the mouth blockage (4f30824)
     - to detailed routing (``make route``)
     - -1.48
     - -444
     - not run
     - 0
     - 0 (router)
     - 1.181
     - 53.5%
   * - r25
     - 9024dd8's RTL, flow of e00e5a7
     - placement; then ``make signoff`` (routed setup -3.11 ns)
     - -0.83
     - -239
     - met
     - 0
     - clean; LVS 1 short
     - 1.178
     - 53.5%
   * - r26
     - 12ab388
     - placement; then ``make signoff`` (routed setup -1.61 ns)
     - -0.81
     - -17
     - met
     - 0
     - clean; LVS clean
     - 1.154
     - 53.0%
   * - r27
     - 12ab388 with the flat select (not committed)
     - placement
     - -0.83
     - -248
     - not run
     - not run
     - not run
     - not taken
     -
   * - r28
     - ef61b40
     - placement; then ``make signoff`` (routed setup -1.30 ns)
     - -0.387
     - -2.7
     - met
     - 0
     - routing check passes
     - 1.152
     - 52.9%

   * - r29
     - 26a6188, a109481
     - clock tree and global route on r28's placement
     - -0.628 (tree, propagated)
     - -94.5
     - not run
     - 0
     - not run
     - not taken
     -
   * - r30
     - d37cdb0 to f6473d3, finished on ad56547
     - to sign-off, both revisions
     - -1.034 (slow corner at sign-off's capacitance); signed off -1.197
     - -294.6; signed off -491.4
     - met
     - 0
     - 0
     - 1.187; 1.350 final
     - 53.7%
   * - r31
     - ad56547
     - stopped in detailed routing for r32
     - not taken
     - not taken
     - not run
     - 0
     - not run
     - not taken
     - not taken
   * - r32
     - 47c81d0; ECO on 246747b, finished on 5ccdf58
     - to sign-off, both revisions
     - -0.486 (slow corner at sign-off's capacitance); routed -0.834; signed off -0.721
     - -11.7; routed -66.9; signed off -70.2
     - met
     - 0
     - 0
     - 1.176; 1.335 final
     - 53.4%
   * - r33
     - 5ccdf58 from a clean checkout into an empty build; routed ECO onward on 9dff148's flow, finished on 908bfad
     - to sign-off, both revisions (release 1.0)
     - -0.49 (placement's own report); signed off -0.721
     - signed off -70.1
     - met (+0.093)
     - 0
     - 0
     - 1.176; 1.336 final
     - 53.4%
   * - r34
     - 5c9dc6f from a clean checkout into an empty build
     - to sign-off, both revisions; stopped in global routing, and its build folder did not survive
     - -0.49 (placement's own report)
     - -11.69 (placement's own report)
     - not run
     - not taken
     - not taken
     - 1.128 placed
     - 52.4%
   * - r35
     - cebad2e from a clean checkout into an empty build
     - clock tree, for the crossings and ``scan_en`` in the test modes
     - -0.49 (placement's own report)
     - not taken
     - not run
     - not run
     - not run
     - not taken
     - not taken
   * - r36
     - 2664c13 from a clean checkout into an empty build; stopped in detailed routing, then taken up by the same command in the same build
     - to sign-off, both revisions
     - -0.635 (slow corner at sign-off's capacitance); global route -1.964 before its repair, -1.240 after; signed off -0.998
     - -75.9; signed off -234.6
     - met (+0.092)
     - 0
     - 0
     - 1.135 placed; 1.289 final
     - 52.5%
   * - r37
     - 131b77d from a clean checkout into an empty build; global routing twice stopped by GRT-0232 and taken up on commits 6baed2f and b1e5145; stopped in global routing's repair when the RTL changed
     - global route (repair not finished)
     - -0.719; tree -0.977 before its repair; global route -1.512 before its repair, -1.212 when stopped
     - -57.1
     - not measured
     - not read
     - not run
     - 1.158 placed
     - 53.0%
   * - r38
     - 4bd9579 from a clean checkout into an empty build; stopped in the tree's stage when placement's last round was taken out
     - placement
     - -1.266 (-0.805 before placement's last repair round)
     - -109.7
     - not measured
     - not read
     - not run
     - 1.136 placed
     - 52.5%
   * - r39
     - 5342af1 from a clean checkout into an empty build; stopped in detailed routing and not taken up again, since the next RTL change replaces its netlist
     - global route
     - -0.805; tree -0.956 before its repair; global route -1.351 before its repair, -1.063 after it
     - -42.5
     - not measured
     - 0 after the first route
     - not run
     - 1.136 placed
     - 52.5%
   * - r40
     - d8a2906 from a clean checkout into an empty build; stopped in the tree's stage when the history was cut to 14 cycles
     - placement
     - -0.778
     - -92.2
     - not measured
     - not read
     - not run
     - 1.159 placed
     - 53.1%
   * - r41
     - 54b351c from a clean checkout into an empty build; checkout moved to 00b18f4 (sign-off configuration and documents) before sign-off
     - to sign-off, both revisions; the second revision fails structure on a buffer its port repair left open
     - -1.026; tree -1.293 before its repair, -1.038 after; global route -1.456 before its repair, -1.265 after; signed off -0.927
     - -293.8; signed off -220.1
     - met (+0.016)
     - 0
     - 0
     - 1.138 placed; 1.302 final
     - 52.6%
   * - t42
     - 8661b8c from a clean checkout into an empty build, ``make place`` at eight threads, a trial without the aligner's restructure
     - placement
     - -0.869
     - -115.8
     - not run
     - not run
     - not run
     - 1.147 placed
     - 52.8%
   * - r42
     - ca41605 from a clean checkout into an empty build, at twelve flow threads; stopped as its routed ECO began, and the ECO started again on 10b4e34, whose design step sets the SRAM leads on the extracted wires
     - final database; sign-off not run in its session
     - -0.840; tree -1.034 before its repair, -0.902 after; global route -1.352 before its repair, -1.187 after; the ECO's slew step -1.063 before its repair, -0.735 after, on the design step's wires; final -0.96 in the flow's own timing session
     - -29.8; final -66.4 in the flow's own timing session
     - +0.07 in the flow's own timing session
     - 0
     - 0 after antenna repair
     - 1.150 placed
     - 52.9%

``runs/signoff.csv`` holds the figures of the last recorded sign-off, both revisions. It is written by ``signoff run signoff/dpi.toml --record`` (``make signoff SIGNOFF_ARGS=--record``) and is not edited by hand.

Records:

- ``r01_trial_placement.rst``: the first placement of the full RTL.
- ``r02_abc_speed.rst``: the delay-oriented ABC script, tried and not adopted.
- ``r03_core_at_52.rst``: the core sized for 52% utilization.
- ``r04_unit_depth.rst``: shallower logic outside the parser, and a collision store of 8.
- ``r05_clock_tree.rst``: the clock tree's insertion delay, skew and SRAM leads.
- ``r06_placement_repair.rst``: setup repair after placement.
- ``r07_global_route.rst``: overflow at the context channel's mouth.
- ``r08_rtl_timing.rst``: two rounds of RTL changes for placed timing.
- ``r09_first_full_pass.rst``: the first ``make signoff``, cut short.
- ``r10_context_pockets.rst``: overflow beside the context pair, and the pockets kept free of global placement.
- ``r11_framer_walk.rst``: the framer's walk worked out per start field, tried and not adopted.
- ``r12_full_pass.rst``: the full pass to GDS and the whole sign-off, on the frozen RTL.
- ``r13_full_signoff.rst``: the full pass with the SRAMs spaced for the well rules, the first whose sign-off report is complete.
- ``r14_eco_steps.rst``: the ECO in two steps, a data slew limit and the RTL without loops; failed on 29 local clock nets left unrouted.
- ``r15_two_step_eco.rst``: the two-step ECO measured by a complete run, and setup at placement by unit.
- ``r16_slew_step.rst``: the ECO's slew step on extracted wires, a hold margin of 0.1 ns, and the SEQ write wait in the intake.
- ``r17_placement_repair_chains.rst``: ABC's delay script, timing-driven global placement, and setup repair without the smallest buffer, whose chains had made up much of the placed paths.
- ``r18_restore_select.rst``: the start-state select in a register of its own, and global route overflow at the policy channel's ends.
- ``r19_variant_type.rst``: the Variant type decoded when it is loaded.
- ``r20_length_flags.rst``: byte flags for the lengths.
- ``r21_policy_channel.rst``: wider policy channels, tried and not adopted, and Metal3's global-route derate.
- ``r23_metal3_derate.rst``: the flow with Metal3 derated by 0.35, which still overflows global route at the policy channel's west mouth.
- ``r24_channel_mouth.rst``: the policy channel's west mouth kept free of global placement; global route without overflow.
- ``r25_repair_chains_removed.rst``: setup repair's buffer chains removed after each round.
- ``r26_count_flags.rst``: the walk's count flags formed without the shift or the sum, and proved equal to them.
- ``r27_flat_select.rst``: the end-of-word count select spread over the walk's phases, tried and not adopted.
- ``r28_buffer_removal.rst``: setup repair after placement allowed to remove buffers, with the port buffers held; placed timing within the target.
- ``r29_clock_tree.rst``: the clock tree's spread traced to the gated banks, the split gate outputs and the SRAM leads; branches padded to the latest register.
- ``r30_corner_wires.rst``: r28's loss from placement to sign-off split by cause; wires at sign-off's corner capacitance, and the run that used them.
- ``r32_forced_phase.rst``: the aligner's end-of-word selects taken out of the walk, judged by the aligner alone and at placement; r31 stopped for it.
- ``walk_depth.rst``: r32's routed paths read cell by cell, the item count's pending decrement and the denial registered in parts, judged by the aligner alone and at placement, and not adopted.
- ``r33_release_run.rst``: the release run from a clean checkout, both revisions to sign-off; the data slew class closed, the clock skew traced to the SRAM leads and the balance's pads, and a second setup round in the routed ECO, tried and not kept.
- ``r35_test_mode_timing.rst``: the crossings timed for hold and ``scan_en`` timed from its port in the test modes, judged at the clock tree.
- ``r36_mended_rtl.rst``: the layout of the RTL mends and test-mode constraints since release 1.0, both revisions to sign-off; setup 0.28 ns further from closure than r33, the test modes and every SRAM lead met.
- ``r37_repair_chains.rst``: the tree's repair chains taken out, judged by a trial from r36's placement; r37 on the first crossing mend, global routing's congestion stop, and the history made smaller for utilization; r38's placement and the last placement repair round left out.
- ``r40_session_notice.rst``: the unblock write's session passed to the core ahead of the request, with a history of 20 and then 14 cycles, and the aligner's restructure; r40's utilization, r41's placement, trial t42 without the restructure, and the framer's spread between runs.
- ``r42_restore_copies.rst``: the framer's start-state select from four flops, the ECOs' guard on undriven input pins, r42's placement and routing, and the routed ECO's SRAM leads judged on the extracted wires.
- ``tie_share.rst``: the tie cells shared between nearby loads after placement repair, for utilization; the first version's port bug, found by the CI rehearsal.
- ``rtl_check.rst``: sign-off's rtl check, whose answer follows the structure of the netlist it is given; the netlist run beside the RTL in the bench.
- ``eco_r28.rst``: the second revision's I/O as an ECO on r28's routed database, its views and its sign-off.

The project's own checks were each seen to fail once on a deliberate fault (the floorplan, scan and four-state checks on the build of r03's RTL):

- ``make check-floorplan`` on a copy of the placed database with ``u_carry2`` turned to R0 (``tests/faults/flip_macro.tcl``) failed on orientation, position, keep-out and legality (record r01).
- ``make scan-shift-fault`` crosses flop 300 of chain 2 with flop 700 of chain 3 (``tests/faults/scan_swap.tcl``). The trace found chain 2 at 667 flops ending at ``scan_out[3]``, and the simulation printed ``scan-shift: FAIL 2 chains do not shift their pattern back, 2 faults in the chain trace``.
- ``make xcheck-fault`` ties the reset of the ``vd_valid`` flop inactive (``tests/faults/xcheck_reset.sed``), and the check printed ``xcheck: FAIL 2020 errors, first: X vd_valid is unknown at 24.0 ns, cycle 3``.
- ``flow/open_nets.tcl``, which stops the ECO on a signal net without wires, failed on r14's final database (``open_nets: FAIL 29 nets without wires``) and passes on r13's (record r14).
- The floorplan check's SRAM gap items, added for the well spacing, failed on r12's routed database (``spacing/u_carry0: 0.43 um to u_carry1``, ``spacing/u_req: 1.44 um to u_rule1``) and pass on r13's (record r13).
- ``make check-clock-fault`` moves ``u_rule0``'s clock pin onto the leaf net of one of its read flops (``tests/faults/sram_late.tcl``) and runs the clock check on the copy. On the tree database of commit 8673247, where ``u_rule0`` led by more than 0.2 ns, its lead became -0.027 ns and the check failed. On r12's routed database, where it already misses at 0.043 ns, the lead became -0.104 ns.
- ``make check-floorplan-fault`` moves the read flop of ``u_rule0``'s A_DOUT[0] 300 um west on a copy of the placed database (``tests/faults/far_read_flop.tcl``) and runs the floorplan check on it. On r28's placed database, where ``u_rule0`` passes at 38.2 um, the check printed ``check: FAIL read/u_rule0: 64 DOUT pins in use (0 unused), 1 over 100 um, worst A_DOUT[0] 321.4 um`` (record r28).
- The reference model's self-test fails on a wrong CRC check value (``test_wrong_crc_is_rejected``), and ``make cases-check`` exits 2 when a case file differs from the generator's output.
- ``make prove-flags-fault`` runs the aligner's count flag proof with a reference sum that is off by one (``-DFAULT``), and the proof failed with ``SAT proof finished - model found: FAIL!`` (record r26).
- ``make check-floorplan-fault`` also runs the floorplan check with a pending list that holds ``check-floorplan:scan/coverage``, an item that passes, and the check failed with ``check: FAIL pending: signoff/pending lists check-floorplan:scan/coverage, which no longer fails`` on r30's placed database.
- ``make check-eco-fault`` moves the clock buffer ``clkbuf_0_u_verdict.ev_clk_split1`` of the ECO database by ten sites (``tests/faults/clock_buffer_moved.tcl``) and runs the ECO check on the copy, which failed with ``check-eco: FAIL clock cell clkbuf_0_u_verdict.ev_clk_split1 sg13g2_buf_16 at (2402880, 1708560, 'MX') is sg13g2_buf_16 at (2407680, 1708560, 'MX')`` (record eco_r28).
- ``make lockstep-fault`` holds ``u_verdict.seg_denied`` at its reset value in a copy of r32's synthesized netlist (``tests/faults/lockstep_hold.sed``), and the lockstep bench failed 8 of 12 runs and named that register (record rtl_check).
- ``make open-inputs-fault`` disconnects the input of one placement buffer in a copy of the placed database (``tests/faults/open_input.tcl``) and runs the ECOs' guard on undriven input pins (``flow/open_nets.tcl`` with ``DPI_OPEN=inputs``), which failed with ``open_nets: FAIL 1 input pins undriven, first place40259/A`` on r42's placed database and passes on the database itself (record r42).
