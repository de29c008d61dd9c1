r28: placement repair removes buffers on the long paths
=======================================================

``make place`` ran on commit ef61b40, whose RTL is that of r26 (commit 12ab388).
Only ``flow/place_repair.tcl`` changed.
Synthesis, floorplan, global placement and design repair (``3_4_place_resized.odb``) were taken from a run of commit ab85203 in the same session, whose inputs to those steps are the same files; that run's placement repeated r26's to the picosecond (-0.807 ns).
CI's run of ef61b40 placed the design again from a clean checkout (below).

What the worst placed paths of r26 were made of
-----------------------------------------------

Over the 300 worst clk_core endpoints of r26's placement, a path held on average 3.86 ns of logic, 2.43 ns of buffers put in by global placement and 0.77 ns of buffers put in by setup repair.
On the worst path (-0.807 ns, from the walk's phase register ``p0[86]`` to bit 1 of the remaining count), 15 of 35 cells were buffers, and 14 of those are in the database that global placement writes (``3_3_place_gp.odb``), 13 of them driving one or two loads.
They come from the design repair that timing-driven global placement runs and keeps (``keep resizer changes at: 1`` in its log); its first pass, at an overflow of 0.63, inserted 7,269 buffers in 2,109 nets.
Setup repair ran with ``-skip_buffer_removal``, since r17, so it could size those buffers and their drivers but not take the buffers out.

Trials
------

Both ran at eight threads from r26's global placement or floorplan, in worktrees of commit ab85203 with one setting changed; the databases were not kept.

=====================================================================  ===========================  ==============
Trial                                                                  Worst slack before repair    After repair
=====================================================================  ===========================  ==============
r26 as placed                                                          -1.38 ns                     -0.81 ns
Global placement without keeping its repair                            -5.36 ns                     not run
(``-keep_resize_below_overflow 0``); design repair then inserted
10,592 buffers on the final placement
Setup repair with buffer removal, the port buffers held                -1.38 ns                     -0.39 ns
=====================================================================  ===========================  ==============

The first trial was stopped at the start of setup repair: with 10,592 buffers that global placement had not made room for, the placement started 4 ns further from the target than r26's.

Settings adopted
----------------

``flow/place_repair.tcl`` now lets setup repair remove buffers, in its ``unbuffer`` move, in all three rounds.
The 279 buffers on the ports, which ``buffer_ports`` puts in after the chains are stitched, are marked do-not-touch for the repair and released after it, so the ports keep their buffers, as r17 required.
The chain removal after each buffering round stays.

Result
------

::

  place_repair: 279 port buffers held
  worst slack max -1.38      (before setup repair)
  place_repair: 160 buffers removed from chains
  worst slack max -0.55      (after the first round)
  place_repair: 32 buffers removed from chains
  worst slack max -0.39      (after the second round)
  worst slack max -0.39      (after the round without buffering)
  clk_core setup: WNS -0.387 ns, TNS -2.7 ns, 29 of 18135 endpoints failing
  clk_cfg setup: WNS 9.384 ns, TNS 0.0 ns, 0 of 212 endpoints failing
  asynchronous setup: WNS 3.986 ns, TNS 0.0 ns, 0 of 3149 endpoints failing
  check: PASS utilization: 52.9% (cells 1152166 um2, SRAMs 1245441 um2), 52% +- 5 wanted
  check: 94 passed, 0 failed

Placed clk_core WNS is -0.387 ns, within the target of -0.40 ns, with TNS -2.7 ns.
Of the buffers present before setup repair, 203 are gone after it: 169 from global placement's design repair, 33 wire buffers and one long-wire buffer from the placement's own design repair.
All 29 failing endpoints are in the aligner; the framer, which failed by 0.16 ns in r26, now meets it.
The worst paths still run from a walk phase through the four lanes into the remaining count (``rem_gt[3]`` -0.387 ns, bit 0 of the write-back copy -0.364 ns) and, next, from a history byte flag into the call argument flags (-0.104 ns).
The worst SRAM read path, from ``u_carry2``'s B_DOUT[10] into its read register, meets it by 0.091 ns: the macro's clock-to-output is 6.92 ns at the slow corner, and one sg13g2_buf_4 follows. The worst path into an SRAM, from the intake's ``record_head[0]`` to ``u_carry0``, has 1.279 ns to spare (``make placed-timing``).
Over the 300 worst endpoints a path now holds 3.85 ns of logic, 2.26 ns of global placement's buffers and 0.74 ns of setup repair's.

CI's steps (``env -u HOME bash .ci/run``) ran on a clean worktree of commit ef61b40 beside this run's routing: 9 of 9 passed in 3,392 s, placement taking 2,445 s of it.
``make placed-timing`` on that placement gave the same figures: WNS -0.387 ns, TNS -2.7 ns, 29 of 18,135 endpoints failing.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran from this placement in the same worktree.
The flow's own sign-off step was replaced by the same command run by hand, ``signoff run signoff/dpi.toml -j 12 --record``, beside the own checks, to finish sooner; nothing else changed.
Global route ended without overflow, detailed routing with no violation, and the ECO's three steps added or resized 265, 185 and 932 cells.

- Setup at the slow corner misses by 1.30 ns (880 of 18,284 endpoints, TNS -298 ns), from a history byte flag of the aligner to its remaining count's greater flag (r26: -1.61 ns, TNS -533 ns). Every other slack item passes: the typical and fast corners, hold, recovery and removal in every mode.
- Data slew: 90 pins over 0.75 ns at the slow corner, 8 typical, 3 fast (r26: 106, 33, 19). One SRAM read output, ``u_carry2``'s B_DOUT[13], drives 64.23 fF against its pin's 64 fF.
- Clocks: 23 of 24 items pass; clk_core's port registers lie 0.505 ns apart against 0.5 (11 of 266 over, the latest ``u_verdict.vd_data[3]`` at 3.433 ns).
- design, size, bench, structure, crossings, equiv, coverage, placement, antenna, grid, gatesim, parasitics, corners, macros, power, mutants, constrained, exceptions, sdc, routing and ir pass.
- The own checks: the floorplan check passes on the final database (94 items, 55.9% utilization), scan shift through every chain and the four-state check pass, and the clock check fails: skew 1.160 / 0.833 / 0.666 ns, mean insertion 2.864 ns, and the leads of ``u_req`` (0.146 ns) and ``u_ctx_seq`` (0.199 ns) against 0.2 ns.
- DRC (main rule decks), LVS (12 of 12 items) and the rtl check (7 of 7 items) pass. The rtl check, which failed on r26's final database with signoff 1.6 and earlier, passes on r28's final database with signoff 1.6d, so its two tool rows are removed from the pending list; ``make rtl-placed`` stays as a check of the placed database.

Sign-off: ``SIGNOFF FAIL dpi (not signed off): 26 passed; failed: clocks, electrical; open: slack``. Hold slack +0.057 ns, power 59.8 mW, 98,655 cells in the netlist with buffers and ties; faults, goals, mutants and coverage pass (``runs/signoff.csv``).

Floorplan check items added later
---------------------------------

The floorplan check was later run on this run's databases with two changes.
Placed utilization is held to 52% +- 1 point instead of +- 5, and the routed figure is printed without a judgement.
A new item per SRAM measures from each DOUT pin to every flop that captures it, through any logic, against 100 um (the design plan, Read margin).
The commands were ``DPI_DB=<r28>/3_place.odb openroad -exit scripts/check_floorplan.tcl`` and the same with ``6_final.odb``.

::

  check: PASS utilization: 52.9% (cells 1152166 um2, SRAMs 1245441 um2), 52% +- 1 wanted
  check: FAIL read/u_carry2: 32 DOUT pins in use (0 unused), 9 over 100 um, worst B_DOUT[7] 889.5 um to u_carry2.rd_data\[7\]$_DFF_P_/D
  check: FAIL read/u_rule1: 64 DOUT pins in use (0 unused), 1 over 100 um, worst A_DOUT[24] 512.8 um to u_rule1.rd_data\[24\]$_DFF_P_/D
  check: 101 passed, 2 failed

On the final database utilization is reported as 55.9% routed (cells 1,290,015 um2), and the same two items fail with the same distances (100 passed, 2 failed).
The other seven SRAMs have every read flop within 46 um of its pin, and 26 of ``u_ctx_parse``'s 32 DOUT pins drive nothing.

The ten far pins are ``u_carry2``'s B_DOUT[6] to [13] and [15] (599 to 890 um, B_DOUT[13] 676 um) and ``u_rule1``'s A_DOUT[24] (513 um).
In the database that global placement writes (``3_3_place_gp.odb``) each of these pins already drives a buffer (``place*``) from the design repair that timing-driven global placement keeps, and its flop lies as far away as in the final database.
``flow/read_flops.tcl`` moves only a flop that sits on the DOUT net itself, and its log line reads ``place: 348 read-data flops moved to their SRAM pins``, ten short of the 358 pins in use.
Placement's design repair later put long-wire buffers (``wire*``) on seven of them. B_DOUT[13] drives a ``sg13g2_buf_16`` about 190 um from the pin, and it is the pin over its capacitance limit in sign-off.
The flow was not changed, so the read distance stays an open miss.
