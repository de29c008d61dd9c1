r33: the release run
====================

How it ran
----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` started from a clean checkout of commit 5ccdf58 into an empty build folder, with every flow step at eight threads.
Before its routed ECO began, the checkout moved to commit 9dff148, which changes the routed ECO's hold step, the second revision's hold repair and the clock check's report, and nothing that synthesis, the floorplan, placement, the tree or routing reads (``git diff --stat 5ccdf58 9dff148``: ``eco/eco.tcl``, ``flow/eco.tcl``, ``scripts/check_clock.tcl``, the lockstep bench, records and documents).
The routed ECO's design step ran on commit 9dff148, and the working session ended during its slew step.
The slew and hold steps then ran again from the design step's database, each after its own extraction, with the commands of the flow's ``eco`` target at eight threads, and the rest of ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` followed on commit 908bfad, whose files differ from those of 9dff148 in records, documents and the CI script only.
So the run's figures are those of a clean-checkout run of commit 9dff148's flow and RTL, with the RTL of commit 47c81d0.

Its stages, by the logs' times: synthesis 8 minutes, floorplan 1, placement 35, the tree 15, global routing 60, detailed routing 136 (beside other runs), the routed ECO's design step 54, the views 5, and the base's sign-off 42 minutes.
With sign-off 1.6d, the rtl check took 34 minutes under load, against 72 with the earlier version.

Up to routing, r33 repeats r32 exactly: placement gave -0.49 ns (placement's own report), the design step added or resized 144 cells and moved four SRAM clock pins, and the slew step added or resized 201 cells with the same repair table (-0.548 ns as the repair judged it).
The hold step of commit 9dff148 first buffered the nets that the slew step's routing had left over a limit::

  slew_repair: 14 nets over a slew or capacitance limit, 14 buffered (5 with all loads), 0 left alone, 0 pins not found
  eco: hold step, 920 cells added or resized, 1823 nets to route again

The base
--------

::

  PASS  electrical   28 of 28 items passed, 761 s
  OPEN  slack        56 of 57 items passed, 770 s
          fail setup/func/slow_1p08V_125C: -0.72131 ns (at least 0), u_aligner.hist_nz_all[1]$_DFFE_PN0P_/Q to u_aligner.items0[22]$_DFFE_PN0P_/D; 226 of 18305 endpoints miss, by 70.14 ns in all
  OPEN  rtl          4 of 6 items passed, 2020 s
  SIGNOFF OPEN dpi (not signed off): 27 passed; open: rtl, slack; not applicable: lock, frozen, rebuilt, levels, record

=============================================  =====================  =====================
Figure, final database                         r32                    r33
=============================================  =====================  =====================
Setup, slow corner (sign-off)                  -0.721 ns, 224 ep      -0.721 ns, 226 ep
Setup TNS                                      -70.2 ns               -70.1 ns
Setup, typical / fast                          +2.121 / +2.754 ns     +2.120 / +2.755 ns
Hold, worst corner                             +0.021 ns (fast)       +0.093 ns (fast)
Data slew, slow corner                         11 pins over 0.75 ns   none over; worst 0.712 ns
Static IR drop, VDD / VSS                      0.10% / 0.12%          0.103% / 0.123%
Power, sustained workload                      62.1 mW                62.1 mW
Port register skew                             0.168 ns               0.169 ns
=============================================  =====================  =====================

The data slew class closes: the hold step's buffering of the 14 nets left no pin over the limit at any corner, as the trial on a copy of r32's database had shown, and hold rose from +0.021 to +0.093 ns at the fast corner.
Setup is r32's, on the same paths.

The own checks on the final database: the floorplan and scan targets pass (102 items, utilization 57.0% routed, reported only), scan shift passes through all nine chains, and the four-state check passes.
The clock check fails as in r32::

  check: FAIL clk_core skew: 0.858 ns over 8736 sinks, SRAMs included (limit 0.6)
  check: clk_core earliest sink u_ctx_seq.u_macro/B_CLK at 2.190 ns, latest u_policy.g_queue[3].stored[145]$_DFF_P_/CLK at 3.047 ns
  check: PASS clk_core insertion: mean 2.748 ns over 8721 registers (target 2.7 +/- 0.15)
  check: FAIL u_req.u_macro lead: clock 0.078 ns ahead of u_req.rd_data[45]$_DFF_P_/CLK (at least 0.2)

The skew is 0.566 ns at the typical corner and 0.400 ns at the fast one, and the other eight SRAMs lead their read flops by 0.288 to 0.519 ns.

The second revision
-------------------

The revision's ECO on r33's routed base, with the hold repair of commit 9dff148, which may no longer spend setup slack::

  eco: 32 cells added, 1 resized, 66 moved, 0 removed, 186 nets to route again
  check-eco: PASS added and moved 110 of 77079 cells, 0.14% for 5%
  SIGNOFF OPEN dpi_eco (not signed off): 28 passed; open: rtl, slack; not applicable: lock, rebuilt, levels, record

Its setup at the slow corner is the base's (-0.721 ns, 226 endpoints, TNS -70.1 ns), on the same aligner paths; the verdict ports, which r32's revision had taken to -0.515 ns in its hold repair, no longer appear among the misses.
Setup is +1.340 ns at the typical corner and +2.089 ns at the fast one (r32's revision: +0.940 and +1.816 ns), hold +0.093 ns at the fast corner, and sign-off counts 0.126% of instances added or moved.
The frozen check passes: clock tree, logic, outline and every pin but ``ev_*`` as in the base.

The outputs of both sign-offs as they came are ``runs/r33/signoff_dpi.txt`` and ``runs/r33/signoff_dpi_eco.txt``, and the own checks' lines ``runs/r33/own_checks.txt``.

The release runs
----------------

On commit c80384c, which holds this record's pending rows and r33's ``runs/signoff.csv`` and no other change to the flow of commit 9dff148, ``signoff run signoff/dpi.toml --release`` and ``signoff run signoff/dpi_eco.toml --release`` ran on r33's databases, each with its own output folder, at eight jobs each.
Under the release bars nothing may be open, so the pending rows no longer turn the misses into open items::

  SIGNOFF FAIL dpi (not signed off): 28 passed; failed: rtl, slack; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF FAIL dpi_eco (not signed off): 29 passed; failed: rtl, slack; not applicable: lock, rebuilt, levels

The record check passes on both, since ``runs/signoff.csv`` holds r33's figures.
The first run of the second revision's was stopped by the kernel's out-of-memory killer 33 minutes in, beside a CI rehearsal and another flow run, and was run again by the same command alone with the flow run paused.
Their outputs as they came are ``runs/r33/release_dpi.txt`` and ``runs/r33/release_dpi_eco.txt``.

Where the skew comes from
-------------------------

The slow-corner arrival of every clk_core sink on r33's final database, from its extraction (an own script on ``6_final_slow.spef``, not committed), in 0.1 ns bins:

=========  =====
Arrival    Sinks
=========  =====
2.1 ns     2
2.2 ns     6
2.3 ns     6
2.5 ns     166
2.6 ns     2,666
2.7 ns     3,522
2.8 ns     1,954
2.9 ns     397
3.0 ns     17
=========  =====

The 14 sinks below 2.4 ns are the SRAMs' clock pins (2.190 to 2.395 ns), which the ECO moves up the tree to lead their read flops.
The registers alone span 2.563 to 3.047 ns, 0.48 ns.
The latest registers are policy queue entries and ``u_cfg.rule_rd``, each behind pads of the post-tree balance between its clock gate and its registers: ``clock_pad_716_0``, ``clock_pad_547_0``, ``clock_pad_42_0`` (``sg13g2_dlygate4sd2_1``) and ``clock_pad_42_1`` on ``u_cfg.rule_rd``'s branch, two ``sg13g2_buf_2`` pads on ``u_policy.g_queue[3]``'s.
The balance set those pads on the tree database's estimates, and routing made these branches the latest.
With SRAM leads of at least 0.2 ns, a skew within 0.6 ns needs every read flop within 0.4 ns of the latest register.
The earliest read flops, ``u_carry2``'s at 2.650 ns, are 0.397 ns ahead of it, just within that, so the skew comes from leads above 0.2 ns (0.29 to 0.52 ns: the design step asks for 0.35 ns, pads a lead back toward 0.3 ns only where a pad cell of 0.13 ns or more fits, and judges on estimates that the later steps move) and from the padded branches that came out late.

A second setup round
--------------------

Setup at the slow corner, as a separate session times r32's ECO databases on their own extraction at sign-off's capacitance (``scripts/slack_dump.tcl``, propagated clocks), is -0.841 ns after the design step, -0.721 ns after the slew step and -0.721 ns on the final database, so the hold step costs no setup, and the slew step's repair, which judged -0.548 ns, gained 0.12 ns once routed.
A second round of the same setup repair at the start of the hold step, on the slew step's routed wires, was tried on a copy of r32's database after the slew step, which r33's equals: the repair judged -0.586 ns, and once routed and extracted the worst path read -0.711 ns, TNS -64.2 ns over 200 endpoints (against -0.721 ns, -70.2 ns and 224).
That 0.01 ns does not repay a repair round, so the change was not kept.
