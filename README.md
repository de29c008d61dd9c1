# dpi

`dpi` is the S7comm and OPC UA deep-inspection engine of a two-port Gigabit Ethernet firewall chip for industrial control networks.
It takes TCP payload segments from the flow classifier, follows each session's PDUs, checks every read, write and call item against a two-way hashed rule table, matches responses to allowed requests, and gives the packet buffer one verdict per segment in arrival order.
It is built in IHP SG13G2 at 125 MHz, with nine SRAM macros, as one flat level.

![Placement by unit](doc/placed_units_small.png)

The picture is run r42's placement, on commit ca41605, the present RTL, with every cell coloured by its unit and the SRAMs outlined (`make unit-image`, which wrote it and `doc/placed_units.png` at full size). Flops carry their unit in their names, each logic gate takes the unit of the nearest flop it feeds, and buffers added by the flow are grey. The routed layout of run r41 is `doc/routed.png` (`make routed-image`), and r28's placement with its Metal4 and TopMetal1 layers `doc/placed.png` (`make placed-image`).

## Release 1.0

Release 1.0 is the commit tagged v1.0. Its figures come from run r33, `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of commit 5ccdf58 into an empty build folder, whose routed ECO and later steps ran on the flow of commit 9dff148; the tagged commit differs from 9dff148 in records, documents and the CI script only, so a clean-checkout `make signoff` of it repeats r33 (`runs/r33_release_run.rst`).

**The design is not signed off.**
Both revisions end `SIGNOFF OPEN` (`SIGNOFF OPEN dpi (not signed off): 27 passed; open: rtl, slack`, and `SIGNOFF OPEN dpi_eco (not signed off): 28 passed; open: rtl, slack`), and under the release bars, where nothing may be open, `signoff run --release` ends `SIGNOFF FAIL dpi (not signed off): 28 passed; failed: rtl, slack` and `SIGNOFF FAIL dpi_eco (not signed off): 29 passed; failed: rtl, slack` (`runs/r33/release_dpi.txt`, `runs/r33/release_dpi_eco.txt`):

- Setup at the slow corner misses by 0.721 ns over 226 endpoints (TNS -70.1 ns), in both revisions: the aligner's word walk, from a history byte flag through the four byte lanes into the item count, is deeper than one 8 ns cycle once routed. Typical and fast corners, the test modes, hold (+0.093 ns), recovery and removal are met.
- Sign-off's rtl check reports 859 of 8,818 registers as differing from the RTL. The fault is the tool's (`runs/rtl_check.rst`): `make lockstep` stands in and finds the netlist equal to the RTL.
- The own clock check fails: clk_core skew is 0.858 ns at the slow corner against 0.6, from SRAM clock leads above 0.2 ns and late branches of the post-tree balance, and `u_req`'s clock leads its read flops by 0.078 ns against 0.2.
- Placed utilization is 53.4% against the floorplan check's 52% +- 1: 7,769 tie cells, one per tied pin, take 1.2 points.
- Bench run `epoch` (`make bench-epoch`) fails on finding M1 of the protocol models: software must pause and drain the intake before it reopens a session.

Data slew, which r32 missed at 11 pins, is met in r33.
The second revision of the top level's I/O is a scripted ECO on the routed base: 32 cells added, one resized and 66 moved, 0.14% of cells against the 5% allowed, with the clock tree, flops, SRAMs, grid and every other pin unchanged and sign-off's frozen check passing.
`signoff/pending` lists every miss with its figure and cause, and `runs/history.rst` follows placed and routed timing from r16 to r28 and the RTL changes since freeze.

## Since release 1.0

Placement shares tie cells between nearby loads once its repair is done (`flow/tie_share.tcl`, `runs/tie_share.rst`): 1,235 tie cells instead of 7,769, and placed utilization 52.4% within the floorplan check's 52% +- 1, with placed setup unchanged at -0.49 ns (run r34's placement, and CI's). Run r34 stopped in global routing, and its build folder did not survive, so nothing of it beyond placement is on record.

Four faults of the RTL are mended, each with bench cases that fail on the RTL before its mend:

- A session-direction that the parser found malformed stays denied. Every later inspected segment of it is denied with `MALFORMED`, with one event each, until its `SEQ` is written, so an unblock without a `SEQ` write no longer lets a failed stream pass uninspected (bench run `race`).
- A `SESSION` write no longer clears a blocked bit that a denial set after software read the register. Only the new unblock bits of `SESSION` clear a blocked bit, and a write that sets or clears one waits until every segment accepted before it has its verdict, so a segment accepted before a denial is dropped whatever software writes before its verdict. This closes finding M1 of the protocol models (bench runs `race` and `epoch`).
- Exactly 2^24 - 1 items, call arguments and array elements end normally, and an array of a fixed-size type of 2^24 bytes or more is skipped whole (`make bench-counts`, outside the twelve runs).
- A `SESSION` write that clears a blocked bit no longer clears one that a denial set after the write was presented, however long the write waits. The register port passes each access's session to the core on a synchronized level of its own, 3 to 12 cycles after `cfg_req` rises, also while the request waits for the port's flush after a register-port reset or behind an access that the reset dropped. The intake matches the session against a 14-cycle history of denials then and gathers every later denial of that session until the write is made, so a denial made in or after the cycle in which `cfg_req` rose keeps its bit, and one whose verdict left more than 11 cycles before it is cleared, whatever other session-directions were denied. The race run sweeps such a write across a denial from an idle port, behind another access and as the first access after a register-port reset, against 3 to 12 other denials around `cfg_req` in 32 rounds, and behind a held `SEQ` write that a register-port reset dropped. On the RTL of commit 357b71d the first sweep fails at its first round (`A's verdict left 3 cycles after cfg_req rose, and SESSION 30 reads 00000001, expected 09`). The RTL of commit 0ebfa2b kept the session-directions of only the last four denials of a 20-cycle history. With the bench of commit a0ab168, which still allowed a margin of 16 cycles, it fails the round with twelve other denials (`SESSION 60 reads 0000001d after it cleared both blocked bits, expected 05`), and, with the earlier cases of the run left out, the burst rounds with three or more denials before `cfg_req` (`SESSION 60 reads 00000009 ..., expected 01`) and the case behind the dropped write (`SESSION 30 reads 00000001, expected 09`). With the present bench it fails earlier, on the margin of 11 cycles (`A's verdict left 12 cycles before cfg_req rose, and SESSION 30 reads 00000009, expected 01`). With a history of 8 cycles the present RTL fails the sweep after a register-port reset, and a bench margin of 9 cycles fails the sweep from an idle port at a lead of 10. This mend is in commits 595c8ed, 4bd9579, cfe2c85 and 8661b8c.

The constraints now time every path between `clk_core` and `clk_cfg` for setup and hold in shift and capture, where both clocks run at 40 ns with one waveform, and time `scan_en` from its port in capture mode with the scan ports' 10 ns budget. The flow keeps hold on the crossings, so that its repair meets capture's. Run r35 judged both at the clock tree on the RTL of release 1.0: the crossings meet hold by 0.03 ns at the fast corner after the tree's hold repair, and `scan_en` meets setup by 20.7 ns and hold by 0.41 ns (`runs/r35_test_mode_timing.rst`).

Run r36 lays out the RTL and constraints of commit 2664c13, with the first three mends (`runs/r36_mended_rtl.rst`): `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout into an empty build folder. The working session stopped it in detailed routing, and the same command in the same build folder went on from global routing's database. The layout figures in the table below are r36's unless marked otherwise. No layout of the present RTL, which adds the fourth mend and the aligner's restructure below, has reached sign-off.

**The mended RTL is not signed off, and its setup miss is worse than release 1.0's.**
In r36 the base ends `SIGNOFF OPEN dpi (not signed off): 27 passed; open: rtl, slack` (`runs/r36/signoff_dpi.txt`), and the second revision `SIGNOFF OPEN dpi_eco (not signed off): 28 passed; open: rtl, slack` with sign-off's frozen check passing (`runs/r36/signoff_dpi_eco.txt`). Both are open on the same items:

- Setup at the slow corner misses by 0.998 ns over 584 of 18,358 endpoints (TNS -234.6 ns). That is worse than the 0.721 ns over 226 endpoints (TNS -70.1 ns) stated for release 1.0's RTL (r33), which the mends must not exceed, so it is a regression and stays open until a layout of the mended RTL reaches -0.721 ns or better. The worst path is the aligner's walk as before, from a history byte flag through the four byte lanes, now into the live phase register `live` as well as the item count. The mended RTL placed 0.15 ns further from setup (-0.635 against -0.486 ns), and global routing's repair left -1.240 ns against -0.949 ns. Typical and fast corners (+2.213 and +2.772 ns), hold (+0.092 ns at the fast corner), recovery and removal are met.
- The test modes' timing is met on the routed layout: in shift and capture, where every crossing is now timed for hold and `scan_en` is timed from its port, setup is met by 2.875 ns and hold by 0.092 ns at worst over all paths.
- Sign-off's rtl check reports 872 of 8,843 registers as differing, after 41 registers of the RTL and 31 of the netlist find no partner, as it did on r33's netlist. `make lockstep` on r36's synthesized netlist stands in and passes: 8,812 registers paired by name, every one equal to its RTL register once both are set, and equal outputs in 12 of 12 bench runs.
- The own clock check fails at the slow corner: clk_core skew is 0.794 ns against 0.6 (0.564 typical, 0.414 fast), from `u_carry3`'s SRAM clock pin to a register-port register. Every SRAM now leads its read flops by 0.326 to 0.451 ns, `u_req` included, which missed by 0.122 ns in r33.

2.6 ns of r36's worst path were 27 buffers in series within 25 um, which the setup repair after the clock tree had strung and which stayed to sign-off. The tree's repair now leaves out `sg13g2_buf_1` and takes out the chains it strings, and global routing's repair leaves out `sg13g2_buf_1` (commit 131b77d, `runs/r37_repair_chains.rst`). Judged by a trial from r36's placement, global routing's repair then ended at -1.042 ns against r36's -1.240 ns.

Runs r37 and r38, `make signoff THREADS=8 FLOW_THREADS=14 SIGNOFF_ARGS=--record` from clean checkouts, laid out the fourth mend with that flow and were stopped early (`runs/r37_repair_chains.rst`). r37's placement, of the mend's first version with 20 full entries of denials, filled 53.0% of the core, over the floorplan check's 52% +- 1, so the history was made smaller (commit 4bd9579), and its global routing stopped on one gcell over capacity until every global route of that stage allowed congestion (commit b1e5145). r38's placement of the mend's second version (commit 4bd9579) filled 52.5%, but placement's last repair round took its worst path from -0.805 to -1.266 ns, as it had made r36's and r37's worse, so that round is left out (commit 5342af1).

Run r39, the same command from a clean checkout of commit 5342af1, laid out the mend's second version. It placed at -0.805 ns (TNS -42.5 ns over 143 endpoints, `make placed-timing`) and 52.5% utilization, against -0.635 ns for r36's placement and -0.486 ns for release 1.0's RTL (r32). Global routing's repair ended at -1.063 ns over 411 endpoints, against r36's -1.240 ns over 768. It was stopped in detailed routing and not taken up again, because the mend's third version replaces its netlist.

The aligner registers two terms one word ahead, which the next word applies from its flops (commits 2793187 and e01a044). An item end sets a pending decrement beside the item count instead of passing the last lane's end through the count's select, and a failure in the lanes sets a restart flag beside the open field's count instead of reaching every bit of it after its 73-way select. Each adds one flop to the aligner's live and last states, and the layout of the saved context is unchanged. The aligner alone (`make unit-timing`, no wires) went from a worst slack of 2.604 to 2.854 ns and a mean over its worst 100 endpoints of 2.803 to 3.279 ns. At placement, against trial t42 of the same RTL without it, the aligner's worst endpoint moved from -0.869 to -0.797 ns and its failing total from -98.3 to -20.9 ns (r41).

The third version of the mend, which passes the session ahead of the request, is laid out by runs r40 and r41 and placed once more by trial t42 (`runs/r40_session_notice.rst`). Run r40, on commit d8a2906, held a 20-cycle history of full entries and filled 53.1% of the core at placement, over the floorplan check's 52% +- 1, so the history was cut to 14 cycles, which the early notice allows, and r40 was stopped after placement (-0.778 ns). Run r41, `make signoff THREADS=8 FLOW_THREADS=14 SIGNOFF_ARGS=--record` from a clean checkout of commit 54b351c, lays out the present RTL. It placed at 52.6% utilization and -1.026 ns (TNS -293.8 ns over 527 endpoints), with the framer's walk from the intake's start-state select worst (-1.026 ns, 368 endpoints) and the aligner next (-0.797 ns, TNS -20.9 ns over 85 endpoints, against -0.805 ns and TNS -40.9 ns in r39). The framer's RTL did not change. Its worst path takes a deeper gate structure from synthesis than in r40 (8.45 against 7.54 ns of arrival into `u_framer.rem[19]`), so the spread between runs of nearly the same RTL, about 0.3 ns until now, reaches 0.7 ns in one unit. Global routing's repair ended at -1.265 ns over 680 endpoints, and the routed ECO's slew step judged -0.640 ns after its repair. Trial t42 placed the same mend without the aligner's restructure (commit 8661b8c) at -0.869 ns, with the aligner worst (-0.869 ns, TNS -98.3 ns) and the framer at -0.327 ns.

**The RTL of commit 54b351c is not signed off, and its setup miss is worse than release 1.0's.** r41's base ends `SIGNOFF OPEN dpi (not signed off): 27 passed; open: rtl, slack` (`runs/r41/signoff_dpi.txt`). Setup at the slow corner misses by 0.927 ns over 458 of 18,660 endpoints (TNS -220.1 ns), from `u_intake.seg_restore` into the framer's `rid[26]`, against r36's 0.998 ns and the 0.721 ns stated for release 1.0. The typical and fast corners (+2.032 and +2.666 ns), the test modes (+2.990 ns), hold (+0.016 ns at the fast corner, from the port `in_tuser[14]`), recovery, removal and data slew are met, and so are crossings, with the notice level listed, equiv, gatesim, routing, antenna, IR drop (0.090% and 0.107%), DRC and LVS. Power on the sustained workload is 63.1 mW. The rtl check is open as before, a fault of the tool (889 of 8,941 registers after 93 of the RTL and 83 of the netlist find no partner), and `make lockstep` on r41's synthesized netlist stands in. Before sign-off the run's checkout was moved to commit 00b18f4, which lists the notice level's crossings in the sign-off configuration and differs from 54b351c in that configuration and in documents only. The second revision's ECO on r41's base did not complete its port repair: its setup repair stopped on `GRT-0703` under the incremental route, after a buffer removal had left `place41066` with both pins open, and the revision's sign-off fails its structure check on that pin (`fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": place41066.A`). Its own port check then read the verdict ports' setup at -0.670 ns and the event ports' at -0.083 ns at the slow corner (the base: -0.371 and +0.551 ns). The revision ECO's setup repair now leaves out buffer removal, as the base's routed ECO does (commit d00ac8c), which has not been run. The revision's own checks pass (`make check-eco`: 80 of 70,810 cells added or moved, clock tree, flops, grid and pins but `ev_*` unchanged), and its sign-off ends `SIGNOFF FAIL dpi_eco (not signed off): 27 passed; failed: structure; open: rtl, slack`, with the frozen check passing and setup at -0.927 ns over 459 endpoints as in the base (`runs/r41/signoff_dpi_eco.txt`, `runs/r40_session_notice.rst`).

**The present RTL is not signed off.** The framer's start-state select takes its four groups of loads from four flops of the intake (commit 700af58): `seg_restore`, an inverted copy, a copy that holds it only in the cycle after a segment's first word is accepted, and that copy's inverted form. Each agrees with `seg_restore` whenever `seg_valid` is set, and their functions differ, so synthesis keeps all four. In the synthesized netlist of commit 6573d7d the one flop had 332 gate loads, 325 of them in the framer, and in r42's they have 125, 74, 1 and 93. The routed ECO and the revision's ECO now stop on a standard cell's input pin that is on no net or on an undriven net (commit ca41605, `make open-inputs-fault`). The routed ECO's design step sets and pads the SRAM clock leads on the extracted wires instead of placement estimates, and pads a lead with one more of the smallest delay cell where it keeps 0.22 ns (commit 10b4e34). Run r42, `make signoff THREADS=8 FLOW_THREADS=12 SIGNOFF_ARGS=--record` from a clean checkout of commit ca41605, lays out the present RTL (`runs/r42_restore_copies.rst`). It placed at 52.9% utilization and -0.840 ns (TNS -29.8 ns over 123 endpoints, against r41's -1.026 ns and TNS -293.8 ns over 527), with the framer at -0.230 ns and the aligner's walk worst (-0.840 ns, TNS -25.0 ns over 64 endpoints). The tree's repair ended at -0.902 ns and global routing's at -1.187 ns (r41: -1.038 and -1.265 ns), global routing without overflow and detailed routing without violations. Run r42 was stopped as its routed ECO began, to judge the ECO's clock part on the extracted wires (commit 10b4e34, above), and its ECO was started again on that commit. Its slew step's setup repair took the worst path from -1.063 to -0.735 ns as it judged it on the design step's wires (r41: -0.957 to -0.640 ns before signing off at -0.927 ns). The hold step added or resized 1,001 cells, and the finish wrote r42's final database. On it the own clock check at the slow corner reads a clk_core skew of 0.831 ns, from `u_carry0`'s SRAM clock pin at 2.234 ns to `u_intake.g_word[3].data_q[13]` at 3.064 ns, a mean insertion of 2.643 ns, and SRAM leads of 0.189 to 0.307 ns, with `u_carry3` under the 0.2 ns needed; the flow's own timing session reads setup at -0.96 ns (TNS -66.4 ns over 309 endpoints) and hold at +0.07 ns. Sign-off of either revision had not run when this commit was made, so the present RTL has no sign-off figure.

## Targets and results

Figures marked r36 come from run r36 on the RTL and constraints of commit 2664c13, which lacks the fourth mend (`runs/r36_mended_rtl.rst`). Figures marked r42 come from run r42 on the present RTL, commit ca41605, which has not reached sign-off (`runs/r42_restore_copies.rst`). Figures marked r41 come from run r41 on the RTL and flow of commit 54b351c, whose base signed off with the configuration of commit 00b18f4, and `runs/signoff.csv` holds r41's sign-off figures for both revisions; r39 from run r39 on commit 5342af1 (`runs/r40_session_notice.rst`, `runs/r37_repair_chains.rst`). Figures marked r33 come from run r33, the release run of release 1.0 described above (`runs/r33_release_run.rst`). Figures marked r32 come from run r32 (`runs/r32_forced_phase.rst`), on release 1.0's RTL and, up to its routed ECO, the same flow, which is not a clean-checkout run of one commit. Figures marked r30 come from the same command with the flow of commit f6473d3 and the RTL of commit ad56547 (`runs/r30_corner_wires.rst`), r28 on commit ef61b40 (`runs/r28_buffer_removal.rst`) and r26 on commit 12ab388.

| Target | Limit | Base revision | Run, commit, command | ECO revision |
|---|---|---|---|---|
| Decoder stall cycles within a segment | 0 | 0 | r36, 2664c13, bench run `workload` (goals) | same RTL as the base |
| Decoder idle cycles between segments | at most 2 | 2 | r36, 2664c13, bench run `workload` (goals) | same RTL as the base |
| Verdict latency from a segment's last word | at most 12 cycles | 12, the highest over every segment with nothing queued in all twelve runs (11 or 12 per run); 13 before commit 47bd48e | `make function` in CI's step on commits 59b45d5 and ca41605, and r36 (`bench_max_verdict_latency_cycles`) | same RTL as the base |
| Bench runs passing, RTL and final netlist | 12 of 12 | 12 of 12 on the RTL; 24 of 24 gate-level items on r36's final netlist | `make function` in CI's step on commits 59b45d5 and ca41605; r36 gatesim on commit 2664c13 | as the base |
| Line and branch coverage | 90% | 99.3% of lines, 98.3% of branches | `make function` in CI's step on commit ca41605 (2,853 of 2,874 lines, 1,075 of 1,094 branches) | same RTL as the base |
| Mutants caught, whole design / control logic | 85% / 70% | 96.7% (29 of 30) / 100% (20 of 20). The survivor, the first stage of the register port's new notice synchronizer without its reset, only moves the notice by one cycle as the core leaves its reset, and the initialization sweep of 512 cycles keeps every denial and access away from that cycle, so by this reasoning no case at the ports can tell it apart, and it stays listed. The draw on the RTL of commit 4794be2 caught 30 of 30, one on the RTL before the count flags left bit 1 of the held `SESSION` write's countdown held at 0, which bench run `race` now catches, and r25's draw on earlier RTL left one | `make function` in CI's step on commits 59b45d5 and ca41605 | same RTL as the base |
| Logic cells, without buffers and ties | about 46,500 (plan, Size) | 46,780 (99,305 with buffers and ties); r33: 46,829 | r36, size (ceiling 93,000) | as the base |
| Utilization, cells and SRAMs over the core | 52% +- 1 at placement | 52.5% placed, 55.9% routed; present RTL: 52.9% placed (r42, and CI on commit ca41605); commit 54b351c: 52.6% placed (r41); release 1.0: 53.4% placed, 57.0% routed (r33) | r36, r41 and r42, `make check-floorplan`, `make check-final` | as the base (85 cells changed) |
| SRAM gaps (well spacing NW.b1) | at least 1.8 um | met at every SRAM | r36, `make check-final` | as the base |
| SRAM read flops beside their DOUT pins | at most 100 um | met at every pin, worst 45.0 um; r28: 10 pins over, 513 to 890 um | r36, `make check-final` | as the base |
| Scan chains | 8 on clk_core within 10%, 1 on clk_cfg | 1,093 or 1,094 flops on each clk_core chain, 90 on clk_cfg; every chain shifts its pattern through | r36, `make check-final`, `make scan-shift-final` | as the base |
| clk_core setup slack after placement, slow corner | no worse than -0.40 ns | -0.635 ns at sign-off's capacitance, TNS -75.9 ns, 331 endpoints (r36); present RTL: -0.840 ns, TNS -29.8 ns, 123 endpoints, in the aligner's walk (r42); commit 54b351c: -1.026 ns, TNS -293.8 ns, 527 endpoints, in the framer's walk (r41); the mend's second version: -0.805 ns, TNS -42.5 ns, 143 endpoints (r39); release 1.0's RTL: -0.486 ns, TNS -11.7 ns, 80 endpoints (r32; r33 repeats its placement, -0.49 ns by placement's own report); r30: -1.034 ns, TNS -294.6 ns | r36, r42, r41, r39, r32 and r30, `make placed-timing` | as the base |
| Setup, func mode, slow / typical / fast | met | -0.998 ns (584 of 18,358 endpoints, TNS -234.6 ns) / +2.213 / +2.772 ns; commit 54b351c: -0.927 ns (458 of 18,660 endpoints, TNS -220.1 ns) / +2.032 / +2.666 ns (r41); the present RTL is not signed off; release 1.0's RTL: -0.721 ns (226 endpoints, TNS -70.1 ns) / +2.120 / +2.755 ns (r33) | r36 and r41, slack | -0.998 ns (584 endpoints, TNS -234.5 ns) / +1.550 / +2.198 ns |
| Setup, shift and capture modes | met | met (+2.875 ns); r33: +1.548 ns | r36, slack | met (+2.875 ns) |
| Hold, every mode and corner | met | met (+0.092 ns at the fast corner; r41: +0.016 ns; r33: +0.093 ns) | r36 and r41, slack | met (+0.092 ns) |
| Recovery and removal, every mode | met | met | r36, slack | met |
| clk_core mean insertion delay, slow corner | 2.7 +/- 0.15 ns | 2.730 ns (clk_cfg 2.752 ns) | r36, `make check-clock` | the base's tree, held |
| Skew over every flop and SRAM clock pin | at most 0.6 ns | 0.794 / 0.564 / 0.414 ns slow / typical / fast, from `u_carry3`'s clock pin to a register-port register; commit 54b351c: 0.891 / 0.628 / 0.457 ns (r41); r33: 0.858 / 0.566 / 0.400 ns | r36 and r41, `make check-clock` | the base's tree, held |
| SRAM clock lead over its read flops, slow corner | at least 0.2 ns | met at all nine (0.326 to 0.451 ns); r33: `u_req` 0.078 ns | r36, `make check-clock` | the base's tree, held |
| Register clock slew, typical corner | at most 150 ps | 56 ps; port registers within 0.147 ns of each other (0.5 allowed) | r36, clocks | 56 ps; port registers within 0.146 ns |
| Data slew, every corner | at most 0.75 ns (SDC) and the pins' Liberty limits | met, worst 0.586 ns at an SRAM data pin, whose limit is 0.595 ns, at the slow corner | r36, electrical | met |
| Capacitance and fanout | Liberty and SDC limits | met | r36, electrical | met |
| Global route overflow | none | none | r36 | none |
| Detailed route violations | none | none, and sign-off's routing check passes | r36, routing | none |
| Static IR drop per rail | at most 3% | 0.106% and 0.140% (1.27 and 1.69 mV) | r36, ir | 0.106% and 0.140% |
| Power, sustained workload | reported | 62.3 mW, of which the clock 33.8 mW | r36, power | as the base |
| Antenna rule | clean | clean | r36, antenna | clean |
| DRC / LVS | clean / clean | clean (main rule decks; extra rules not run) / clean | r36, drc, lvs | clean / clean |
| Final netlist against the RTL | proved | sign-off's rtl check reports 872 of 8,843 registers as differing after 41 found no partner, a fault of the tool (`runs/rtl_check.rst`); equiv proves the final netlist equal to the synthesized one, the gate-level bench passes, and `make lockstep` finds the synthesized netlist equal to the RTL in all twelve bench runs, on r36's netlist, on r41's (8,961 registers, `runs/r41/lockstep.txt`) and on r42's of the present RTL (8,964 registers, `runs/r42/lockstep.txt`) | r36, rtl, equiv, gatesim; `make lockstep` on r36's, r41's and r42's synthesized netlists | as the base (872 of 8,843) |
| Instances added or moved by the ECO | at most 5% | | | 0.095% by sign-off's count, with 8 cells added and 66 moved; 85 of 70,667, 0.12%, counting also 11 antenna diodes that the ECO's routing added (`make check-eco`), r36 |
| Clock cells, flops, SRAMs, grid and pins but `ev_*` unchanged by the ECO | unchanged | | | unchanged: 4,190 clock cells, 8,838 flops, the grid's 61,824 shapes and 222 pins (`make check-eco`), and sign-off's frozen check passes (r36) |

No figure comes from a hierarchy. The design is one flat level, so sign-off's own timing is the flat timing.
The plan's size is now the measured count, about 46,500 logic cells with `COLLISION_DEPTH` at 8, because its first estimate of 31,000 left out the aligner's walk over four start lanes (`doc/plan.rst`, Size), so size is no longer an open item. The locked limits still set `cells = 62000`, noted as twice the planned 31,000, which sign-off reads as the planned size and allows 1.5 times, so its size check passes up to 93,000 logic cells.
The kit's extra DRC rules are left out (`[decks] extra_rules = false`), as the release bar leaves them out above 10,000 cells. In r12 they had not finished after two and a half hours.

## What is closed and what is open

Closed:
- The interface specification and design plan, the reference model and its cases, the two Murphi models (`make model`, outside CI), the RTL of every unit at full size, and the self-checking testbench, with a bench case for every counterexample of the two models and the verdict latency checked in every run.
- The function checks: bench, coverage and mutants pass in CI, and so does the proof of the aligner's count flag functions (`make prove-flags`). The verdict latency is 12 cycles at most over every segment of the twelve runs.
- The flow to GDS as run in r36: synthesis, floorplan, scan replacement and stitching, placement and repair, the clock tree, global and detailed routing, a scripted ECO on the routed database, fill, and the hand-off views (GDS, LEF, Liberty for each corner in a session of its own, netlist, SPEF and SDC), for both revisions.
- A complete sign-off report of each revision on the RTL of commit 2664c13, without the fourth mend (r36, `runs/r36/`): `SIGNOFF OPEN dpi (not signed off): 27 passed; open: rtl, slack`, and `SIGNOFF OPEN dpi_eco (not signed off): 28 passed; open: rtl, slack`, with the frozen check passing. These checks pass in the base: design, size, bench, structure, crossings, equiv, coverage, placement, antenna, grid, gatesim, parasitics, electrical, corners, macros, power, mutants, constrained, exceptions, sdc, routing, ir, lvs, drc, clocks, goals and faults.
- A complete sign-off report of the base on the RTL of commit 54b351c (r41, `runs/r41/signoff_dpi.txt`): `SIGNOFF OPEN dpi (not signed off): 27 passed; open: rtl, slack`, with crossings, equiv, gatesim, routing, antenna, IR drop, DRC and LVS passing.
- Hold, recovery and removal in every mode, setup at the typical and fast corners and in the test modes, data and register clock slew, capacitance, fanout and port-register skew (r36, and r41's base).
- The test modes' timing: every crossing is timed for setup and hold in shift and capture, and `scan_en` from its port in capture, and both are met on the routed layout (r36).
- The SRAM clock leads: all nine lead their read flops by 0.326 to 0.451 ns (r36).
- The flow's wire model: estimates, extraction, the ECO and the views read each corner at sign-off's capacitance (r30, r32, r33, r36).
- The own checks: scan shift through every chain and the four-state check after reset pass on the routed database, and so do the floorplan and scan targets, the read flop distance and utilization included. Each check was seen to fail on a planted fault (`runs/runs.rst`).
- Findings M1 and M2 of the protocol models, in the RTL and the bench. Run `epoch` (`make bench-epoch`) checks counterexamples C1 and C2 against the message model's rule and passes.
- A malformed session-direction stays denied until its `SEQ` is written, also after an unblock (bench run `race`).
- The bytes after an opaque point are not parsed, also when a chunk ends one to three bytes later in the same word: bench run `opaque` sends such `OPN` chunks with the policy URI's last byte in each lane under both default actions, and `make bench-dead-fault` sees that run fail on the framer with its failed state set in the failing lane instead of the next one (`doc/plan.rst`, A fault outside the draw).
- A denial made after a `SESSION` unblock write was presented keeps its blocked bit, however long the write waits and whatever other session-directions were denied, from an idle port, behind another access, after a register-port reset and behind a write that the reset dropped (bench run `race`).
- Lengths and counts up to 2^24 - 1, the largest that the interface specification supports. The aligner marks a count of 2^24 or more with a flag of its own instead of the saturated value 0xFFFFFF, which is also the count 2^24 - 1, beside every count it holds: the open field's bytes and the items, call arguments and array elements left. The open field's count is 28 bits wide, so an array of a fixed-size type or its dimensions is skipped as one field of up to (2^24 - 1) * 16 bytes. A Write whose ByteString value has 16,777,215 bytes, sent whole, is allowed, and one of 2^24 bytes is malformed at its end (`make bench-limit` on commits f9f0a09 and e27923b, 8,389,855 cycles, outside the twelve runs). Calls with 2^24 - 1 arguments of one byte and with 2^24 - 1 CallMethodRequests, and Writes with 2^24 - 1 LocalizedText array elements, with 2^23 Int16 array elements and with array dimensions of 2^24 + 4,096 bytes, each sent whole, are allowed, and a Call with 2^24 arguments is malformed at its end (`make bench-counts` on commit 69a829c, 54,977,511 cycles, outside the twelve runs). Both long runs pass again on commit 54b351c, with the aligner's restructure (`make bench-limit` 8,389,855 cycles, `make bench-counts` 54,977,511 cycles in 2,414 s). The `opcua` case checks 2^24 - 1, 2^24 and two larger values of lengths and of every count kind, and byte counts of arrays and dimensions just below, at and above 2^24, in messages that end early.
- The second revision's I/O as a scripted ECO on the routed base, its views and pin tables, and its own limits: frozen clock tree, logic, outline and pins but `ev_*`, and 0.12% of cells added or moved (r36).
- Size: the plan now states the measured 46,474 logic cells (r26) as about 46,500.
- Utilization at placement: 52.9% against 52% +- 1 with shared tie cells (r42 and CI on commit ca41605, the present RTL; r41: 52.6%; r36: 52.5%; release 1.0 placed at 53.4%).

Open, with the reasons in `signoff/pending` and `runs/`:
- Setup at the slow corner: the present RTL has not reached sign-off. Its layout r42 placed at -0.840 ns (TNS -29.8 ns over 123 endpoints), left global routing's repair at -1.187 ns and reads -0.96 ns (TNS -66.4 ns over 309 endpoints) on its final database in the flow's own timing session, not sign-off's, with the aligner's walk worst at every stage, from a history byte flag through the four byte lanes into the open field's restart flag and count (`runs/r42_restore_copies.rst`). The last signed-off figures are r41's -0.927 ns over 458 endpoints (TNS -220.1 ns), in the framer's walk from `seg_restore`, on commit 54b351c, and r36's -0.998 ns in the aligner's walk on commit 2664c13. Both are worse than the -0.721 ns over 226 endpoints stated for release 1.0's RTL (r33), which the mends must not exceed, so the regression stays open. The framer's four select flops took the framer's worst placed endpoint from -1.026 to -0.230 ns (r41 against r42), but one placement cannot tell their share from the spread between syntheses, which has reached 0.7 ns in one unit (r40, r41, t42). The aligner's walk placed at -0.840 ns in r42, -0.797 ns in r41 and -0.869 ns in t42, and it lost 0.36 ns from placement to sign-off in r36. Two earlier restructures of the walk showed no gain at placement and are not adopted (`runs/walk_depth.rst`), and a second setup round in the routed ECO gained 0.01 ns on a copy of r32's database (`runs/r33_release_run.rst`).
- Clock skew at the slow corner: 0.891 ns against 0.6 in r41 (0.628 typical, 0.457 fast), from `u_ctx_seq`'s SRAM clock pin at 2.001 ns to a register-port register at 2.893 ns, past the 0.858 ns listed for release 1.0 (r36: 0.794 ns). The routed ECO's design step judged its SRAM leads on placement estimates, which left 0.290 to 0.493 ns on r41's extracted wires, and now judges them on the extracted wires (commit 10b4e34). On r42's routed database that step leaves the leads at 0.250 to 0.344 ns and the skew at 0.814 ns, against 0.300 to 0.697 ns and 1.174 ns for the step as before, by scratch sessions of this session on the extracted wires before the rest of the ECO (`runs/r42_restore_copies.rst`). The latest sinks are then the intake's word banks behind their clock gates and delay cells, at 3.037 ns against a mean of 2.646 ns. On r42's final database the own clock check reads 0.831 ns at the slow corner, within the 0.858 ns listed for release 1.0 but over 0.6, and `u_carry3` leads its read flops by 0.189 ns, under the 0.2 ns needed: the pad's floor of 0.22 ns, judged in the design step with no wire on the new clock nets, left too little for the later steps.
- The second revision has not been laid out on the present RTL. In r41 its ECO's setup repair stopped on `GRT-0703` and left `place41066` with both pins open, which failed sign-off's structure check, and its verdict ports missed setup by 0.670 ns by the ECO's own port check. That repair no longer removes buffers (commit d00ac8c), and the ECO stops on an input pin left undriven (commit ca41605), but neither has run on a revision yet.
- Sign-off's rtl check reports 889 registers as differing after 93 found no partner on r41's final netlist, and 872 after 41 on r36's, as it did on r33's, r32's and r30's and on r32's synthesized one. The fault is the tool's, and the pending rows say so: on r28 it passes on the final database and fails on the synthesized one, which equiv proves equal to it, and `make lockstep` finds every register of r36's synthesized netlist equal to the RTL register of the same name once both are set, with equal outputs in all twelve bench runs (`runs/rtl_check.rst`, `runs/r36_mended_rtl.rst`). `make lockstep` stands in for the check.
- The mutant draw on the present RTL leaves one survivor of 30: the first stage of the register port's notice synchronizer without its reset (`u_cfg.u_sync_notice.stage1`). It moves the notice by one cycle as the core leaves its reset, when the initialization sweep keeps every access and denial 512 cycles away, so no bench case at the ports can tell it apart, and it is not proved equivalent either.
- r25's mutant draw, on earlier RTL, left one survivor: the greater flags of the aligner's `small_flags` held at 1. The same change made by hand to the RTL of commit ef61b40 fails 6 of the 12 bench runs (`s7`, `opcua`, `order`, the stalled `opcua` run, `workload` and `random`), and r26's draw caught all 30, so no bench case was added for it.

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking, sizes and margins.
- `doc/interface.rst`: the ports, registers, record layouts and the outcome wherever requests meet.
- `doc/integration.rst`: notes for the chip's integrator.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: the Murphi models, what they check and what they found.
- `runs/runs.rst`: the table of flow runs, with a record of each run that decided something.
- `runs/r36/`: the outputs of run r36's sign-off runs, own checks and lockstep bench, as they came.
- `runs/r41/`: run r41's sign-off outputs of both revisions and own checks as they came, and the lockstep bench's lines on its synthesized netlist as `make lockstep` printed them.
- `runs/r42/`: the lockstep bench's lines on run r42's synthesized netlist, the present RTL, as `make lockstep` printed them.
- `runs/r33/`: the outputs of release 1.0's sign-off runs and own checks, as they came.
- `runs/history.rst`: placed and routed timing from r16 to r28, and the RTL changes since freeze.

## Using the repository

You need the tools installed on this machine: Verilator, Icarus Verilog, Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), Python 3, and the `signoff` command, which is the project's sign-off.
`make model` also needs rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench-local` | builds and runs the twelve bench runs |
| `make cases` / `make cases-check` | regenerates the cases from the reference model / checks they are current |
| `make function` | sign-off checks lock, design, bench, coverage and mutants |
| `make bench-latency-fault` / `make bench-peek-fault` | sees the bench's latency check fail at a limit of 11 cycles / sees its counter reads under traffic fail on wrong counter rows |
| `make open-inputs-fault` | sees the ECOs' guard on undriven input pins report one buffer input disconnected in a copy of the placed database |
| `make bench-dead-fault` | builds the bench on the framer with its failed state set one lane early and sees bench run `opaque` fail |
| `make bench-epoch` | counterexamples C1 and C2 against the message model's rule, outside the twelve runs |
| `make bench-limit` | ByteStrings of 2^24 - 1 and 2^24 bytes sent whole, outside the twelve runs (436 s with its build at one job, commit f9f0a09) |
| `make bench-counts` | 2^24 - 1 call arguments, array elements and CallMethodRequests, 2^24 call arguments, and arrays of 2^24 bytes or more, sent whole, outside the twelve runs (2,188 s without its build, commit 69a829c) |
| `make rtl-placed` | sign-off's rtl check on the placed database, with the configuration's database path changed and nothing else |
| `make lockstep` / `make lockstep-fault` | the bench on the RTL and the synthesized netlist side by side, comparing outputs and registers of the same name on each cycle (`XCHECK_NETLIST` names the netlist) / sees it fail on a netlist with one register held |
| `make prove-flags` / `make prove-flags-fault` | proves the aligner's count flag functions for all inputs / sees the proof fail on a wrong reference |
| `make synth floorplan place` | the flow through placement, into `build/flow` |
| `make check-floorplan` / `make check-floorplan-fault` | holds the placed database to the floorplan, read flop and scan targets / sees the check fail on a read flop moved 300 um |
| `make placed-timing` | placed timing report at the slow corner |
| `make unit-timing` | the aligner alone, synthesized with the flow's settings and timed at the slow corner without wires (`UNIT_RTL` names another RTL folder) |
| `make unit-image` | the placement coloured by unit, from `DPI_DB` (default `build/flow/placed.odb`), into `build/flow/units.png` and `units_small.png` |
| `make early` | sign-off's early checks on the placed database |
| `make scan-shift` / `make xcheck` | scan shift simulation of every chain / four-state check of the outputs after reset |
| `make cts route eco finish views` | the clock tree, routing, the routed-database ECO, fill and GDS, and the hand-off views in `build/views` |
| `make check-final` / `make check-clock` / `make scan-shift-final` | the own checks on the routed database |
| `make eco-revision` | the second revision's ECO on the base's routed database, then fill and GDS, into `build/flow/results/ihp-sg13g2/dpi/eco` (after `make finish`) |
| `make eco-views` / `make pin-tables` | the second revision's views in `build/views/eco`, and the pin table of each revision (`dpi_pins.csv`) |
| `make check-eco` / `make check-eco-fault` | holds the ECO database to its limits against the base / sees the check fail on a copy with one clock buffer moved |
| `make eco-timing` | worst setup and hold of the intake, verdict and event ports of both revisions, at each corner |
| `make signoff` | the flow from a clean checkout to GDS and the views of both revisions, then the base's sign-off beside the second revision's ECO, views, the own checks and its sign-off (`THREADS` for sign-off, `FLOW_THREADS`, default 8, for every flow step). Run r36's stages took 5 minutes for synthesis, 39 for placement, 13 for the tree, 35 for global routing, 84 for detailed routing, 38, 52 and 37 for the routed ECO's three steps, 8 for the finish and 50 for the base's sign-off, with the second revision's ECO and views beside it, and about 40 for the second revision's sign-off after them, so a whole run takes about seven hours at eight threads |
| `make model` | the Murphi models of the messages and the pipeline (needs rumur) |

Test command: `make ci`. CI passed all nine steps on commit d05a4dc, whose RTL is that of commit 47c81d0, in 3,713 s. Later commits give every flow step one thread count (`FLOW_THREADS`), which sets the placement's threads in CI to eight, add the lockstep bench outside CI, change the routed ECO's hold step, the second revision's hold repair and the clock check's report, and update the pending list and documents. All nine steps passed together on commit ade3db2, in a clean clone with no HOME set, in 3,443 s (placement 2,458 s at eight threads), beside flow run r33. Later commits up to release 1.0 change records and documents only. After it, the shared tie cells change the placement: all nine steps passed on commit 5c9dc6f, which holds them, in a clean clone with no HOME set, in 3,723 s (placement 2,663 s at eight threads) beside run r34 and the release runs. The mends and constraint changes since release 1.0 change the RTL, the bench, the cases and the constraints: all nine steps passed on commit f344ce7, whose code is that of commit 2664c13 (run r36), in a clean clone with no HOME set, in 3,793 s (placement 2,955 s at eight threads, placed utilization 52.5%) beside run r36, and the commits after it change records and documents only. At its landing, CI passed all nine steps on commit 14867fc, which holds that code, in 3,947 s. The fourth mend, its bench cases, the lockstep bench's pairing and the flow changes after run r36 change the RTL, the bench and the flow: all nine steps passed on commit 5342af1, in a clean clone with no HOME set, in 3,000 s (placement 2,111 s at eight threads, placed utilization 52.5%) beside run r39, and the commits after it change records and documents only. The third version of the mend, its bench cases and the aligner's restructure change the RTL and the bench: all nine steps passed on commit 54b351c, in a clean clone with no HOME set, in 3,564 s (placement 2,588 s at eight threads, placed utilization 52.6%) beside run r41. Commit 00b18f4 lists the notice level's crossings in the sign-off configuration, and all nine steps passed on it, in a clean clone with no HOME set, in 3,740 s (placement 2759 s at eight threads). Commit 59b45d5 adds to the `opaque` case the `OPN` chunks that end in the word of their opaque point, and the `bench-dead-fault` target outside CI, and all nine steps passed on it, in a clean clone with no HOME set, in 3,819 s (placement 2,711 s at eight threads, placed utilization 52.6%, bench runs 55 s in all), with the same function figures as on 54b351c. The framer's select copies and the ECOs' guard on undriven input pins change the RTL and the flow: all nine steps passed on commit ca41605, in a clean clone with no HOME set, in 3,616 s (placement 2,657 s at eight threads, placed utilization 52.9%), beside run r42, with lines 99.27% (2,853 of 2,874), branches 98.26% (1,075 of 1,094), mutants 29 of 30 and 20 of 20 and a verdict latency of 12 cycles. The commits after it add `make open-inputs-fault` outside CI, change the routed ECO's design step and the SRAM lead procedures, which no CI step sources, and change records and documents.
