# dpi

`dpi` is the S7comm and OPC UA deep-inspection engine of a two-port Gigabit Ethernet firewall chip for industrial control networks.
It takes TCP payload segments from the flow classifier, follows each session's PDUs, checks every read, write and call item against a two-way hashed rule table, matches responses to allowed requests, and gives the packet buffer one verdict per segment in arrival order.
It is built in IHP SG13G2 at 125 MHz, with nine SRAM macros, as one flat level.

![Placement by unit](doc/placed_units_small.png)

The picture is run r32's placement, on commit 47c81d0, with every cell coloured by its unit and the SRAMs outlined (`make unit-image`, which wrote it and `doc/placed_units.png` at full size). Flops carry their unit in their names, each logic gate takes the unit of the nearest flop it feeds, and buffers added by the flow are grey. The routed layout of run r28 is `doc/routed.png` (`make routed-image`), and r28's placement with its Metal4 and TopMetal1 layers `doc/placed.png` (`make placed-image`).

The design is not signed off.
The last pass to GDS with hand-off views and both sign-offs is run r30, with the flow of commit f6473d3 and the RTL of commit ad56547 (`runs/r30_corner_wires.rst`). It reads every corner at sign-off's capacitance, and it closed the data slew, capacitance and port-register misses of r28. Its setup still misses by 1.197 ns at the slow corner in the aligner's walk, its rule memories' clocks arrive after their read flops, and sign-off's rtl check fails on unmatched registers.
Since then, the aligner's walk no longer ends in three wide selects (commits 3f63665 and e27923b), and lengths of 2^24 - 1 bytes are accepted (commit f9f0a09). Run r32 placed that RTL at -0.486 ns against r30's -1.034 ns, with 80 failing endpoints against 579, and routed it at -0.834 ns before the ECO, against r30's -1.497 ns (`runs/r32_forced_phase.rst`). Commit 246747b lets the routed ECO hook a short SRAM lead past nets that would cross an SRAM.
The second revision of the top level's I/O is a scripted ECO on the routed base. On r30 it moved 66 event port cells and added or resized 17 cells, 78 of 77,673 against the 5% allowed, with the clock tree, flops, SRAMs, grid and every other pin unchanged, and its sign-off carries the base's misses.
`signoff/pending` lists every miss with its figure and cause, and `runs/history.rst` follows placed and routed timing from r16 to r28 and the RTL changes since freeze.

## Targets and results

Figures marked r30 come from `make signoff SIGNOFF_ARGS=--record` with the flow of commit f6473d3 and the RTL of commit ad56547, finished and signed off on commit ad56547 (`runs/r30_corner_wires.rst`); `runs/signoff.csv` holds its figures. The second revision's figures come from its ECO on r30's routed database and its sign-off in the same run. Figures marked r32 come from `make synth floorplan place` on commit 47c81d0, the RTL of this commit (`runs/r32_forced_phase.rst`). Figures marked r28 come from the same command on commit ef61b40 (`runs/r28_buffer_removal.rst`), and r26 on commit 12ab388.

| Target | Limit | Base revision | Run, commit, command | ECO revision |
|---|---|---|---|---|
| Decoder stall cycles within a segment | 0 | 0 | r26, 12ab388, bench run `workload` (goals) | same RTL as the base |
| Decoder idle cycles between segments | at most 2 | 2 | r26, 12ab388, bench run `workload` (goals) | same RTL as the base |
| Verdict latency from a segment's last word | at most 12 cycles | 12, the highest over every segment with nothing queued in all twelve runs (11 or 12 per run); 13 before commit 47bd48e | `make function` on commit ff941de (`bench_max_verdict_latency_cycles`) | same RTL as the base |
| Bench runs passing, RTL and final netlist | 12 of 12 | 12 of 12 on the RTL (e27923b); 24 of 24 gate-level items on r30's final netlist | `make function` on commit e27923b; r30 gatesim | as the base |
| Line and branch coverage | 90% | 99.2% of lines, 98.2% of branches | `make function` on commit e27923b | same RTL as the base |
| Mutants caught, whole design / control logic | 85% / 70% | 100% (30 of 30) / 100% (20 of 20); r25's draw on earlier RTL left one survivor | `make function` on commit e27923b | same RTL as the base |
| Logic cells, without buffers and ties | about 46,500 (plan, Size) | 46,474 (98,655 with buffers and ties) | r26, 12ab388, size (ceiling 93,000) | as r28's base |
| Utilization, cells and SRAMs over the core | 52% +- 1 at placement | 53.4% placed (r32); r30: 53.7% placed, 57.3% routed | r32 and r30, `make check-floorplan`, `make check-final` | as the base (78 cells changed) |
| SRAM gaps (well spacing NW.b1) | at least 1.8 um | met at every SRAM | r28, ef61b40, `make check-final` (94 items) | as r28's base |
| SRAM read flops beside their DOUT pins | at most 100 um | met at every pin (r32 and r30); r28: 10 pins over, 513 to 890 um | r32, `make check-floorplan` | as r30's base |
| Scan chains | 8 on clk_core within 10%, 1 on clk_cfg | balanced within 10%; every chain shifts | r28, ef61b40, `make check-final`, `make scan-shift-final` | as r28's base |
| clk_core setup slack after placement, slow corner | no worse than -0.40 ns | -0.486 ns at sign-off's capacitance, TNS -11.7 ns, 80 endpoints (r32); r30: -1.034 ns, TNS -294.6 ns | r32 and r30, `make placed-timing` | as the base |
| Setup, func mode, slow / typical / fast | met | -1.197 ns (859 endpoints, TNS -491 ns) / met / met (r30) | r30, slack | -1.197 ns (859 endpoints) / met / met |
| Setup, shift and capture modes | met | met | r30, slack | met |
| Hold, every mode and corner | met | met (+0.026 ns at the worst corner) | r30, slack | met |
| Recovery and removal, every mode | met | met | r30, slack | met |
| clk_core mean insertion delay, slow corner | 2.7 +/- 0.15 ns | 2.575 ns (clk_cfg 2.736 ns) | r30, `make check-clock` | the base's tree, held |
| Skew over every flop and SRAM clock pin | at most 0.6 ns | 0.945 / 0.702 / 0.533 ns slow / typical / fast; r28: 1.160 / 0.833 / 0.666 ns | r30, `make check-clock` | the base's tree, held |
| SRAM clock lead over its read flops, slow corner | at least 0.2 ns | seven of nine met; `u_rule0` -0.175, `u_rule1` -0.266 ns | r30, `make check-clock` | the base's tree, held |
| Register clock slew, typical corner | at most 150 ps | met | r30, clocks | met |
| Data slew, every corner | at most 0.75 ns (SDC) | met; r28: 90 / 8 / 3 pins over | r30, electrical | met |
| Capacitance and fanout | Liberty and SDC limits | met; r28: one SRAM output 0.23 fF over | r30, electrical | met |
| Global route overflow | none | none | r30 | none |
| Detailed route violations | none | none, and sign-off's routing check passes | r30, routing | none |
| Static IR drop per rail | at most 3% | passes (r26: 0.13% VSS, 0.13% VDD) | r30, ir; figures r26, 12ab388 | passes |
| Power, sustained workload | reported | 62.5 mW | r30, power | as the base |
| Antenna rule | clean | clean | r30, antenna | clean |
| DRC / LVS | clean / clean | clean (main rule decks; extra rules not run) / clean | r30, drc, lvs | clean / clean |
| Final netlist against the RTL | proved | sign-off's rtl check fails: 850 of 8,808 registers reported as differing after 37 found no partner, also on r32's synthesized netlist; equiv proves final equal to synthesized, and the gate-level bench passes | r30 and r32, rtl, equiv, gatesim | as the base |
| Instances added or moved by the ECO | at most 5% | | | 0.086% by sign-off's count; 78 of 77,673, 0.10%, with 12 cells added, 66 moved and 5 resized (`make check-eco`, r30) |
| Clock cells, flops, SRAMs, grid and pins but `ev_*` unchanged by the ECO | unchanged | | | unchanged: 4,213 clock cells at their sites, 8,801 flops (`make check-eco`), and sign-off's frozen check passes (r30) |

No figure comes from a hierarchy. The design is one flat level, so sign-off's own timing is the flat timing.
The plan's size is now the measured count, about 46,500 logic cells with `COLLISION_DEPTH` at 8, because its first estimate of 31,000 left out the aligner's walk over four start lanes (`doc/plan.rst`, Size), so size is no longer an open item. The locked limits still set `cells = 62000`, noted as twice the planned 31,000, which sign-off reads as the planned size and allows 1.5 times, so its size check passes up to 93,000 logic cells.
The kit's extra DRC rules are left out (`[decks] extra_rules = false`), as the release bar leaves them out above 10,000 cells. In r12 they had not finished after two and a half hours.

## What is closed and what is open

Closed:
- The interface specification and design plan, the reference model and its cases, the two Murphi models (`make model`, outside CI), the RTL of every unit at full size, and the self-checking testbench, with a bench case for every counterexample of the two models and the verdict latency checked in every run.
- The function checks: bench, coverage and mutants pass in CI, and so does the proof of the aligner's count flag functions (`make prove-flags`). The verdict latency is 12 cycles at most over every segment of the twelve runs.
- The flow to GDS as run in r30: synthesis, floorplan, scan replacement and stitching, placement and repair, the clock tree, global and detailed routing, a scripted ECO on the routed database, fill, and the hand-off views (GDS, LEF, Liberty for each corner in a session of its own, netlist, SPEF and SDC), for both revisions.
- A complete sign-off report of each revision (r30): `SIGNOFF FAIL dpi (not signed off): 25 passed; failed: rtl, clocks, electrical; open: slack`, where clocks and electrical failed only on pending rows that r30 had closed and that are now removed. These checks pass: design, size, bench, structure, crossings, equiv, coverage, placement, antenna, grid, gatesim, parasitics, corners, macros, power, mutants, constrained, exceptions, sdc, routing, ir, lvs, drc, goals and faults.
- Hold, recovery and removal in every mode, setup at the typical and fast corners and in the test modes, register clock slew, data slew, capacitance, fanout and port-register skew (r30).
- The flow's wire model: estimates, extraction, the ECO and the views read each corner at sign-off's capacitance (r30).
- The own checks: scan shift through every chain and the four-state check after reset pass on the routed database, and so do the floorplan and scan targets, the read flop distance included, but for utilization. Each check was seen to fail on a planted fault (`runs/runs.rst`).
- Finding M2 of the protocol models, in the RTL and the bench.
- Lengths up to 2^24 - 1 bytes, the largest that the interface specification supports. The aligner marks a count of 2^24 or more with a flag of its own instead of the saturated value 0xFFFFFF, which is also the count 2^24 - 1. A Write whose ByteString value has 16,777,215 bytes, sent whole, is allowed, and one of 2^24 bytes is malformed at its end (`make bench-limit` on commits f9f0a09 and e27923b, 8,389,855 cycles, outside the twelve runs). The `opcua` case checks 2^24 - 1, 2^24 and two larger values in messages that end early.
- The second revision's I/O as a scripted ECO on the routed base, its views and pin tables, and its own limits: frozen clock tree, logic, outline and pins but `ev_*`, and 0.10% of cells added or moved (r30).
- Size: the plan now states the measured 46,474 logic cells (r26) as about 46,500.

Open, with the reasons in `signoff/pending` and `runs/`:
- Setup at the slow corner: -1.197 ns signed off, TNS -491 ns over 859 endpoints, in the aligner's walk (r30). The walk without its end-of-word selects (this commit's RTL) places at -0.486 ns against the target of -0.40 ns, 0.55 ns better than r30, and routed before the ECO it reads -0.834 ns over 237 endpoints against r30's -1.497 ns over 884 (run r32, own scripts). The routed ECO's setup repair took it to -0.548 ns as the repair judged it before routing the touched nets again, and the run had not reached its final database or sign-off when this was written.
- Clock skew at the slow and typical corners, 0.945 / 0.702 ns against 0.6 (r30), set by the rule memories' clocks, which arrive 0.175 and 0.266 ns after their read flops. The routed ECO kept their lead nets, because the earlier net that it found crossed an SRAM. Commit 246747b passes over such nets; on r30's final database, with estimated wires, it brings both leads to 0.50 ns, and no routed run has used it yet.
- Sign-off's rtl check reports 850 registers as differing after 37 found no partner, on r30's final netlist and on r32's synthesized one. The fault is the tool's: on r28 it passes on the final database and fails on the synthesized one, which equiv proves equal to it, and `make lockstep` finds every register of r32's synthesized netlist equal to the RTL register of the same name once both are set, with equal outputs in all twelve bench runs (`runs/rtl_check.rst`).
- Utilization at placement, 53.4% against 52% +- 1 (r32): repair at sign-off's wire figures adds cells, and the die is fixed.
- r25's mutant draw, on earlier RTL, left one survivor: the greater flags of the aligner's `small_flags` held at 1. The same change made by hand to the RTL of commit ef61b40 fails 6 of the 12 bench runs (`s7`, `opcua`, `order`, the stalled `opcua` run, `workload` and `random`), and r26's draw caught all 30, so no bench case was added for it.
- Finding M1 of the protocol models is open in the RTL: software must pause and drain the intake before it reopens a session. Bench run `epoch` (`make bench-epoch`) checks counterexamples C1 and C2 against the message model's rule and fails on both.
- The aligner's counts of items, call arguments and array elements still saturate at 0xFFFFFF and read that value as a count without end, so exactly 2^24 - 1 of them would be malformed at the message end. An array of a fixed-size type is skipped as one field of its element count times the element size, so an array of 2^24 bytes or more (2^23 Int16 values, for example) is taken as a field without end although its count is supported. Neither case has a bench run, because each needs a message of 16 MB or more, and no mutant in CI reaches the no-end flag.
- No sign-off of this commit's RTL, and no release. Run r31, a clean-checkout `make signoff` of commit ad56547 meant as the release run, was stopped in detailed routing once r32 had placed 0.55 ns better.

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking, sizes and margins.
- `doc/interface.rst`: the ports, registers, record layouts and the outcome wherever requests meet.
- `doc/integration.rst`: notes for the chip's integrator.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: the Murphi models, what they check and what they found.
- `runs/runs.rst`: the table of flow runs, with a record of each run that decided something.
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
| `make bench-epoch` | counterexamples C1 and C2 against the message model's rule, outside the twelve runs; fails while finding M1 is open |
| `make bench-limit` | ByteStrings of 2^24 - 1 and 2^24 bytes sent whole, outside the twelve runs (436 s with its build at one job, commit f9f0a09) |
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
| `make signoff` | the flow from a clean checkout to GDS and the views of both revisions, the own checks and both full sign-offs (about three hours on eight threads for the base; `THREADS=8`) |
| `make model` | the Murphi models of the messages and the pipeline (needs rumur) |

Test command: `make ci`. All nine steps passed together on commit a6bc512 with an empty HOME in 4,569 s, beside a full flow run. This commit's RTL (commit 47c81d0) has not had a whole CI run: its steps ran apart and passed, `make function` and `make prove-flags` on commit e27923b, `make place` and `make check-floorplan` in run r32 at eight threads (placement 40 minutes), and `scan-shift`, `xcheck` and `early-only` on r32's placement through `scripts/ci_steps.sh` with a fresh HOME; `model-test` and `cases-check`, whose inputs have not changed since a6bc512, were not run again. Later commits change the SRAM lead step of the clock tree and the ECO, a make target outside CI, the pending list's wording and documents.
