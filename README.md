# dpi

`dpi` is the S7comm and OPC UA deep-inspection engine of a two-port Gigabit Ethernet firewall chip for industrial control networks.
It takes TCP payload segments from the flow classifier, follows each session's PDUs, checks every read, write and call item against a two-way hashed rule table, matches responses to allowed requests, and gives the packet buffer one verdict per segment in arrival order.
It is built in IHP SG13G2 at 125 MHz, with nine SRAM macros, as one flat level.

![Placement by unit](doc/placed_units_small.png)

The picture is run r30's placement, on commits d37cdb0 and 214a34d, with every cell coloured by its unit and the SRAMs outlined (`make unit-image`, which wrote it and `doc/placed_units.png` at full size). Flops carry their unit in their names, each logic gate takes the unit of the nearest flop it feeds, and buffers added by the flow are grey. The routed layout of run r28 is `doc/routed.png` (`make routed-image`), and r28's placement with its Metal4 and TopMetal1 layers `doc/placed.png` (`make placed-image`).

The design is not signed off.
The aligner's RTL has changed since run r30 (commits f9f0a09, 3f63665 and e27923b), and no flow run has placed it yet.
The last pass to GDS with hand-off views and the whole sign-off is run r28, on commit ef61b40. Run r30, on the flow of this commit and the RTL of commit ad56547, reached the routed database; its ECO, views and sign-off did not finish within the session, so its figures come from the own scripts (`runs/r30_corner_wires.rst`).
Run r30 reads the slow corner at sign-off's capacitance (1.12 times nominal) in every estimate and extraction of the flow, where r28 had used nominal figures and lost 0.27 ns of mean slack to that alone. Its clock tree pads the early branches to the latest register (run r29). Its routed setup is still 1.50 ns short at the slow corner, in the aligner's and framer's walks.
The second revision of the top level's I/O is a scripted ECO on the routed base. On r28 it moved 66 event port buffers, resized one buffer and added eight antenna diodes, 75 of 74,015 cells against the 5% allowed, with the clock tree, flops, SRAMs, grid and every other pin unchanged, and its sign-off carries the base's misses (`runs/eco_r28.rst`).
`signoff/pending` lists every miss with its figure and cause, and `runs/history.rst` follows placed and routed timing from r16 to r28 and the RTL changes since freeze.

## Targets and results

Figures marked r28 come from `make signoff THREADS=8 SIGNOFF_ARGS=--record` on commit ef61b40 (`runs/r28_buffer_removal.rst`), whose RTL differs from commit ad56547's by the intake's latency change of commit 47bd48e. Rows marked r26 come from the same command on commit 12ab388 (`runs/r26_count_flags.rst`). Figures marked r30 come from the same command on the flow of this commit and the RTL of commit ad56547 (commits d37cdb0 to f6473d3 change only the flow's scripts and make files), measured by the own scripts on its placed and routed databases (`runs/r30_corner_wires.rst`). The second revision's figures come from its ECO on r28's routed database and its sign-off (run eco_r28, `runs/eco_r28.rst`).

| Target | Limit | Base revision | Run, commit, command | ECO revision |
|---|---|---|---|---|
| Decoder stall cycles within a segment | 0 | 0 | r26, 12ab388, bench run `workload` (goals) | same RTL as the base |
| Decoder idle cycles between segments | at most 2 | 2 | r26, 12ab388, bench run `workload` (goals) | same RTL as the base |
| Verdict latency from a segment's last word | at most 12 cycles | 12, the highest over every segment with nothing queued in all twelve runs (11 or 12 per run); 13 before commit 47bd48e | `make function` on commit ff941de (`bench_max_verdict_latency_cycles`) | same RTL as the base |
| Bench runs passing, RTL and final netlist | 12 of 12 | 12 of 12 on the RTL; 24 of 24 gate-level items in r26, not run on this RTL | `make function` on commit ff941de; r26 gatesim | same RTL as the base |
| Line and branch coverage | 90% | 99.2% of lines, 98.1% of branches | `make function` on commit ff941de | same RTL as the base |
| Mutants caught, whole design / control logic | 85% / 70% | 100% (30 of 30) / 100% (20 of 20); r25's draw on earlier RTL left one survivor | `make function` on commit ff941de | same RTL as the base |
| Logic cells, without buffers and ties | about 46,500 (plan, Size) | 46,474 (98,655 with buffers and ties) | r26, 12ab388, size (ceiling 93,000) | as r28's base |
| Utilization, cells and SRAMs over the core | 52% +- 1 at placement | 53.7% placed (r30); r28: 52.9% placed, 55.9% routed | r30 and r28, `make check-floorplan`, `make check-final` | as the base (75 cells changed) |
| SRAM gaps (well spacing NW.b1) | at least 1.8 um | met at every SRAM | r28, ef61b40, `make check-final` (94 items) | as r28's base |
| SRAM read flops beside their DOUT pins | at most 100 um | met at every pin (r30); r28: 10 pins over, 513 to 890 um | r30, `make check-floorplan` | as r28's base |
| Scan chains | 8 on clk_core within 10%, 1 on clk_cfg | balanced within 10%; every chain shifts | r28, ef61b40, `make check-final`, `make scan-shift-final` | as r28's base |
| clk_core setup slack after placement, slow corner | no worse than -0.40 ns | -1.034 ns at sign-off's capacitance, TNS -294.6 ns (r30; -0.634 ns with r28's nominal figures); r28: -0.387 ns nominal | r30, `make placed-timing`; r28 | as r28's base |
| Setup, func mode, slow / typical / fast | met | r30 routed before the ECO: -1.497 ns, TNS -556.1 ns, 884 endpoints (slow); r28 signed off: -1.30 ns (880 endpoints, TNS -298 ns) / met / met | r30 `scripts/slack_dump.tcl`; r28 slack | -1.302 ns (879 endpoints) / +1.433 / +2.155 ns |
| Setup, shift and capture modes | met | met | r28, ef61b40, slack | met |
| Hold, every mode and corner | met | met (+0.057 ns at the fast corner) | r28, ef61b40, slack | met (+0.056 ns) |
| Recovery and removal, every mode | met | met | r28, ef61b40, slack | met |
| clk_core mean insertion delay, slow corner | 2.7 +/- 0.15 ns | 2.577 ns routed before the ECO (r30); r28: 2.864 ns (clk_cfg 2.724 ns) | r30 and r28, `scripts/check_clock.tcl` | 2.866 ns |
| Skew over every flop and SRAM clock pin | at most 0.6 ns | 0.934 / 0.695 / 0.528 ns slow / typical / fast, routed before the ECO (r30); r28: 1.160 / 0.833 / 0.666 ns | r30 and r28, `scripts/check_clock.tcl` | as r28's base, within 2 ps |
| SRAM clock lead over its read flops, slow corner | at least 0.2 ns | six of nine met (r30, before the ECO's lead step); `u_req` -0.176, `u_rule0` -0.176, `u_rule1` -0.266 ns; r28: seven of nine | r30 and r28, `scripts/check_clock.tcl` | as r28's base |
| Register clock slew, typical corner | at most 150 ps | met | r28, ef61b40, clocks | met |
| Data slew, every corner | at most 0.75 ns (SDC) | 90 / 8 / 3 pins over, slow / typical / fast; r26: 106 / 33 / 19 | r28, ef61b40, electrical | 92 / 8 / 3 pins over |
| Capacitance and fanout | Liberty and SDC limits | one pin over (`u_carry2` B_DOUT[13], 64.23 fF for 64); fanout met | r28, ef61b40, electrical | the same pin over |
| Global route overflow | none | none | r30 and r28 | none |
| Detailed route violations | none | none (r30 and r28), with sign-off's routing check passing (r28) | r30 and r28 | none |
| Static IR drop per rail | at most 3% | passes (r26: 0.13% VSS, 0.13% VDD) | r28, ef61b40, ir; figures r26, 12ab388 | as r28's base |
| Power, sustained workload | reported | 59.8 mW | r28, ef61b40, power | as r28's base |
| Antenna rule | clean | clean | r28, ef61b40, antenna | as r28's base |
| DRC / LVS | clean / clean | clean (main rule decks; extra rules not run) / clean | r28, ef61b40, drc, lvs | as r28's base |
| Final netlist against the RTL | proved | sign-off's rtl check passes on the final database (7 of 7 items); equiv proves final equal to synthesized | r28, ef61b40, rtl, equiv | as r28's base |
| Instances added or moved by the ECO | at most 5% | | | 0.09% by sign-off's count (67 moved, 1 resized); 75 of 74,015 with the 8 antenna diodes (`make check-eco`) |
| Clock cells, flops, SRAMs, grid and pins but `ev_*` unchanged by the ECO | unchanged | | | unchanged: 3,033 clock cells at their sites, 8,801 flops, sign-off's frozen check passes |

No figure comes from a hierarchy. The design is one flat level, so sign-off's own timing is the flat timing.
The plan's size is now the measured count, about 46,500 logic cells with `COLLISION_DEPTH` at 8, because its first estimate of 31,000 left out the aligner's walk over four start lanes (`doc/plan.rst`, Size), so size is no longer an open item. The locked limits still set `cells = 62000`, noted as twice the planned 31,000, which sign-off reads as the planned size and allows 1.5 times, so its size check passes up to 93,000 logic cells.
The kit's extra DRC rules are left out (`[decks] extra_rules = false`), as the release bar leaves them out above 10,000 cells. In r12 they had not finished after two and a half hours.

## What is closed and what is open

Closed:
- The interface specification and design plan, the reference model and its cases, the two Murphi models (`make model`, outside CI), the RTL of every unit at full size, and the self-checking testbench, with a bench case for every counterexample of the two models and the verdict latency checked in every run.
- The function checks: bench, coverage and mutants pass in CI, and so does the proof of the aligner's count flag functions (`make prove-flags`). The verdict latency is 12 cycles at most over every segment of the twelve runs.
- The flow to GDS as run in r28: synthesis, floorplan, scan replacement and stitching, placement and repair, the clock tree, global and detailed routing, a scripted ECO on the routed database, fill, and the hand-off views (GDS, LEF, Liberty for each corner in a session of its own, netlist, SPEF and SDC). Run r30 repeated it to the routed database with this commit's flow.
- A complete sign-off report (r28): `SIGNOFF FAIL dpi (not signed off): 26 passed; failed: clocks, electrical; open: slack`. These checks pass: design, size, bench, structure, crossings, equiv, coverage, placement, antenna, grid, gatesim, parasitics, corners, macros, power, mutants, constrained, exceptions, sdc, routing, ir, lvs, drc, rtl, goals and faults.
- Hold, recovery and removal in every mode, setup at the typical and fast corners and in the test modes, register clock slew, and fanout limits (r28).
- The flow's wire model: estimates, extraction, the ECO and the views read each corner at sign-off's capacitance (r30).
- The own checks: scan shift through every chain and the four-state check after reset pass on the routed database, and so do the floorplan and scan targets, the read flop distance included (r30's placement), but for utilization. Each check was seen to fail on a planted fault (`runs/runs.rst`).
- Finding M2 of the protocol models, in the RTL and the bench.
- Lengths up to 2^24 - 1 bytes, the largest that the interface specification supports. The aligner marks a count of 2^24 or more with a flag of its own instead of the saturated value 0xFFFFFF, which is also the count 2^24 - 1. A Write whose ByteString value has 16,777,215 bytes, sent whole, is allowed, and one of 2^24 bytes is malformed at its end (`make bench-limit` on commits f9f0a09 and e27923b, 8,389,855 cycles, outside the twelve runs). The `opcua` case checks 2^24 - 1, 2^24 and two larger values in messages that end early.
- The second revision's I/O as a scripted ECO on the routed base, its views and pin tables, and its own limits: frozen clock tree, logic, outline and pins but `ev_*`, and 0.09% of cells added or moved by sign-off's count (run eco_r28).
- Size: the plan now states the measured 46,474 logic cells (r26) as about 46,500.

Open, with the reasons in `signoff/pending` and `runs/`:
- Setup at the slow corner: -1.034 ns after placement against the target of -0.40 ns, and -1.497 ns routed before the ECO, TNS -556.1 ns over 884 endpoints in the aligner's and framer's walks (r30). The ECO's new setup repair on the extracted wires took the worst path to -1.285 ns, as the repair judged it before routing the touched nets again; the run ended before that was measured. r28 signed off at -1.30 ns. Read at nominal figures, as up to r28, r30's placement gives -0.634 ns.
- Data slew at 90 pins at the slow corner (8 typical, 3 fast), and one SRAM read output 0.23 fF over its capacitance limit (r28, before the corner wires).
- Port skew of clk_core's port registers, 0.505 ns against 0.5 (r28, sign-off's clocks check).
- Clock skew at the slow and typical corners (0.934 / 0.695 ns routed before the ECO in r30, 1.160 / 0.833 ns in r28), set in r30 by three SRAM clocks that arrive 0.18 to 0.27 ns after their read flops; the routed ECO's step that hooks and pads the SRAM leads did not finish within the session.
- Utilization at placement, 53.7% against 52% +- 1 (r30): repair at the corrected wire figures added 35,000 um2 of cells, and the die is fixed.
- r25's mutant draw, on earlier RTL, left one survivor: the greater flags of the aligner's `small_flags` held at 1. The same change made by hand to the RTL of commit ef61b40 fails 6 of the 12 bench runs (`s7`, `opcua`, `order`, the stalled `opcua` run, `workload` and `random`), and r26's draw caught all 30, so no bench case was added for it.
- Finding M1 of the protocol models is open in the RTL: software must pause and drain the intake before it reopens a session. Bench run `epoch` (`make bench-epoch`) checks counterexamples C1 and C2 against the message model's rule and fails on both.
- The aligner's counts of items, call arguments and array elements still saturate at 0xFFFFFF and read that value as a count without end, so exactly 2^24 - 1 of them would be malformed at the message end. An array of a fixed-size type is skipped as one field of its element count times the element size, so an array of 2^24 bytes or more (2^23 Int16 values, for example) is taken as a field without end although its count is supported. Neither case has a bench run, because each needs a message of 16 MB or more.
- The second revision's sign-off has the base's misses (setup -1.302 ns, 92 slew pins, one capacitance pin, port skew 0.504 ns) and no row in `runs/signoff.csv` yet, so its record check fails (run eco_r28).
- No sign-off run of this commit's RTL and flow, and no release: the full pass of r30 did not finish within the session.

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
| `make prove-flags` / `make prove-flags-fault` | proves the aligner's count flag functions for all inputs / sees the proof fail on a wrong reference |
| `make synth floorplan place` | the flow through placement, into `build/flow` |
| `make check-floorplan` / `make check-floorplan-fault` | holds the placed database to the floorplan, read flop and scan targets / sees the check fail on a read flop moved 300 um |
| `make placed-timing` | placed timing report at the slow corner |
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

Test command: `make ci`. All nine steps passed on commit a6bc512 with an empty HOME in 4,569 s, run beside a full flow run, and placement took 3,449 s of it. Placement repair at the corrected wire figures takes about 40 minutes, so CI now runs well past 20 minutes. Later commits change the clock pad names, the revision's make variables and documents, none of which a CI step runs.
