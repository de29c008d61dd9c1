# dpi

`dpi` is the S7comm and OPC UA deep-inspection engine of a two-port Gigabit Ethernet firewall chip for industrial control networks.
It takes TCP payload segments from the flow classifier, follows each session's PDUs, checks every read, write and call item against a two-way hashed rule table, matches responses to allowed requests, and gives the packet buffer one verdict per segment in arrival order.
It is built in IHP SG13G2 at 125 MHz, with nine SRAM macros, as one flat level.

![Routed layout](doc/routed.png)

The routed layout above is run r28's, on commit ef61b40 (`make routed-image`). The placement in `doc/placed.png` is run r28's, on commit ef61b40 (`make placed-image`: cells light, SRAMs and the empty pockets dark, with the Metal4 and TopMetal1 layers drawn).

Status: the design is not signed off.
The last pass to GDS with hand-off views and the whole sign-off is run r28, on commit ef61b40, whose RTL and flow this commit keeps; later commits change documents and records only.
In r28, setup missed the 8.0 ns clock by 1.30 ns at the slow corner, in the aligner's four-lane walk (r26: 1.61 ns). Data slew missed 0.75 ns at 90 pins at the slow corner, one SRAM read output drove 0.23 fF over its limit, clk_core's port registers were 0.505 ns apart against 0.5, and the own clock check found skew, mean insertion delay and two SRAM clock leads off target. Sign-off's checks of hold, recovery and removal passed in every mode, and so did DRC, LVS, antenna, routing, IR drop, power and the rtl check, which in r26 had failed on the final database and is now met with signoff 1.6d.
The second revision of the top level's I/O (intake and verdict budgets 4.0 and 4.4 ns, event pins on the north third of the east edge) is an ECO on r28's routed database: 66 event port buffers moved, one buffer resized and eight antenna diodes added, 75 of 74,015 cells against the 5% allowed, with the clock tree, flops, SRAMs, grid and every other pin unchanged (`make check-eco`). Its sign-off inherits the base's misses, while its frozen check and its ECO goal pass: `SIGNOFF FAIL dpi_eco (not signed off): 27 passed; failed: slack, clocks, electrical, record` (`runs/eco_r28.rst`).
`signoff/pending` lists every miss with its figure and cause.

Since r16, new placement settings in the flow and four RTL changes in the intake, framer and aligner moved placed clk_core slack from -6.31 ns to -0.39 ns, within the target of -0.40 ns. On this commit's RTL and flow it is -0.387 ns, with TNS -2.7 ns and 29 of 18,135 endpoints failing, all in the aligner (run r28); CI's clean placement of the same commit gave the same figures.
The flow maps with ABC's delay script, places timing-driven, and repairs without the smallest buffer (`runs/r17_placement_repair_chains.rst`). After each round of setup repair it removes the chains of `sg13g2_buf_2` that the repair strings in series, which took r24's RTL from -1.48 to -0.83 ns (`runs/r25_repair_chains_removed.rst`). Setup repair may now also remove buffers on the long paths, with the port buffers held; 169 of the 203 buffers it took out of r28's placement had been put in by timing-driven global placement, and r26's RTL went from -0.81 to -0.39 ns (`runs/r28_buffer_removal.rst`).
The aligner's walk now forms the flags of its array counts and S7comm length sums without the shift or the sum, which took TNS from -239 to -17 ns (`runs/r26_count_flags.rst`); `make prove-flags` proves the two new functions equal to the expressions they replace.
The new placements overflowed global route by a track or two at the west mouth of the policy channel (95 overflows in r18, 17 in r23 with a lighter Metal3 derate). A soft placement blockage over that mouth removed them: r24 passed global route without overflow, and its detailed routing ended with no violation (`runs/r24_channel_mouth.rst`). Runs r25 and r26 routed without overflow or router violation as well.

RTL freeze was declared on the RTL of commit ff6d8e6 (runs r12 and r13).
Six changes have been made since, each for a reason from a check:

- The aligner's and framer's walks index constant tables instead of calling functions, which removes the false combinational loops that the sign-off rtl check found. Each changed module was proved equal to its frozen version by Yosys's equivalence checker.
- The intake holds a `SEQ` write while a segment of its session-direction waits there, which closes finding M2 of the protocol models. Bench run `race` covers it, and it fails on the earlier RTL.
- For placed timing, three registers now hold what the walk decoded in every cycle: the intake's start-state select (`seg_restore`), the Variant type's element size and first phase beside the type, and three length flags per byte, from the framer's byte classes and beside the aligner's history bytes (runs r18 to r20). These changes add state, so they were not proved equal to the earlier RTL; the bench passes unchanged on each, and CI's bench, coverage and mutants pass on the last.
- Also for placed timing, the aligner forms the flags of shifted counts and of three length sums from the counts' own flags and the addends' low nibbles (run r26). `make prove-flags` proves both functions equal to the expressions they replace, for all inputs; a check of the whole aligner against its earlier version could not prove it, since the new flags read the framer's byte flags, which the aligner alone cannot relate to the bytes.

## Targets and results

Figures marked r28 come from `make signoff THREADS=8 SIGNOFF_ARGS=--record` on commit ef61b40, the RTL and flow of this commit (`runs/r28_buffer_removal.rst`). Rows marked r26 come from the same command on commit 12ab388, the same RTL with the earlier setup repair after placement (`runs/r26_count_flags.rst`).

| Target | Limit | Measured | From |
|---|---|---|---|
| Decoder stall cycles within a segment | 0 | 0 | bench run `workload`, r26 goals |
| Decoder idle cycles between segments | at most 2 | 2 | bench run `workload`, r26 goals |
| Verdict latency from a segment's last word | at most 12 cycles | 12 | bench run `workload`, r26 goals |
| Bench runs passing, RTL and final netlist | 12 of 12 | 12 of 12, and 24 of 24 gate-level items | r26 bench, gatesim |
| Line and branch coverage | 90% | 99.2% of lines, 97.4% of branches | r26 coverage |
| Mutants caught, whole design / control logic | 85% / 70% | 100% (30 of 30) / 100% (20 of 20); r25's draw on earlier RTL left one survivor | r26 mutants |
| Logic cells, without buffers and ties | about 31,000 | 46,474 (98,655 with buffers and ties) | r26 size, which passes it against a ceiling of 93,000 |
| Utilization, cells and SRAMs over the core | 52% | 52.9% placed, 55.9% routed | r28, `make check-floorplan`, `make check-final` |
| SRAM gaps (well spacing NW.b1) | at least 1.8 um | met at every SRAM | `make check-final` (94 items) |
| Scan chains | 8 on clk_core within 10%, 1 on clk_cfg | balanced within 10%; every chain shifts | `make check-final`, `make scan-shift-final` |
| clk_core setup slack after placement, slow corner | no worse than -0.40 ns | -0.387 ns (TNS -2.7 ns, 29 of 18,135 endpoints); r26: -0.81 ns; r16: -6.31 ns | r28, `make placed-timing` |
| Setup, func mode, slow / typical / fast | met | -1.30 ns (880 endpoints, TNS -298 ns) / met / met; r26: -1.61 / +2.08 / +2.75 ns; r16: -8.82 / -2.18 / met | r28 slack |
| Setup, shift and capture modes | met | met | r28 slack |
| Hold, every mode and corner | met | met (+0.057 ns at the fast corner) | r28 slack |
| Recovery and removal, every mode | met | met | r28 slack |
| clk_core mean insertion delay, slow corner | 2.7 +/- 0.15 ns | 2.864 ns (clk_cfg 2.724 ns) | r28, `make check-clock` |
| Skew over every flop and SRAM clock pin | at most 0.6 ns | 1.160 / 0.833 / 0.666 ns slow / typical / fast | r28, `make check-clock` |
| SRAM clock lead over its read flops, slow corner | at least 0.2 ns | seven of nine met (0.36 to 0.55 ns); `u_ctx_seq` 0.199 ns, `u_req` 0.146 ns | r28, `make check-clock` |
| Register clock slew, typical corner | at most 150 ps | met | r28 clocks |
| Data slew, every corner | at most 0.75 ns (SDC) | 90 / 8 / 3 pins over, slow / typical / fast; r26: 106 / 33 / 19 | r28 electrical |
| Capacitance and fanout | Liberty and SDC limits | one pin over (`u_carry2` B_DOUT[13], 64.23 fF for 64); fanout met | r28 electrical |
| Global route overflow | none | none | r28 (after the clock tree) |
| Detailed route violations | none | none, with sign-off's routing check passing | r28 |
| Static IR drop per rail | at most 3% | passes (r26: 0.13% VSS, 0.13% VDD) | r28 ir; figures r26 |
| Power, sustained workload | reported | 59.8 mW | r28 power |
| Antenna rule | clean | clean | r28 antenna |
| DRC / LVS | clean / clean | clean (main rule decks; extra rules not run) / clean | r28 drc, lvs |
| Final netlist against the RTL | proved | sign-off's rtl check passes on the final database (7 of 7 items); equiv proves final equal to synthesized | r28 rtl, equiv |

No figure comes from a hierarchy: the design is one flat level, so sign-off's own timing is the flat timing.
The locked limits set `cells = 62000`, noted as twice the planned 31,000. Sign-off reads that setting as the planned size and allows 1.5 times it, so its size check passes up to 93,000 logic cells, three times the plan. Against the planned 31,000 its ceiling would be 46,500, and the design would fail. The size target is therefore listed as open.
The kit's extra DRC rules are left out (`[decks] extra_rules = false`), as the release bar leaves them out above 10,000 cells. In r12 they had not finished after two and a half hours.

## What is closed and what is open

Closed:
- The interface specification and design plan, the reference model and its cases, the two Murphi models (`make model`, outside CI), the RTL of every unit at full size, and the self-checking testbench.
- The function checks: bench, coverage and mutants pass in CI, and so does the proof of the aligner's count flag functions (`make prove-flags`).
- The flow to GDS as run in r28 on this commit's RTL and flow: synthesis, floorplan, scan replacement and stitching, placement and repair with buffer removal and the repair's buffer chains removed, the clock tree, global and detailed routing, a scripted ECO on the routed database in three steps (design rules on estimates, slew on extracted wires, hold on extracted wires), fill, and the hand-off views (GDS, LEF, Liberty for each corner in a session of its own, netlist, SPEF and SDC).
- A complete sign-off report (r28): `SIGNOFF FAIL dpi (not signed off): 26 passed; failed: clocks, electrical; open: slack`. These checks pass: design, size, bench, structure, crossings, equiv, coverage, placement, antenna, grid, gatesim, parasitics, corners, macros, power, mutants, constrained, exceptions, sdc, routing, ir, lvs, drc, rtl, goals and faults.
- Hold, recovery and removal in every mode, setup at the typical and fast corners and in the test modes, register clock slew, and fanout limits (r28).
- The own checks: floorplan and scan targets, scan shift through every chain and the four-state check after reset pass on the routed database. Each was seen to fail on a planted fault (`runs/runs.rst`).
- Finding M2 of the protocol models, in the RTL and the bench.
- The second revision's I/O as a scripted ECO on the routed base, its views and pin tables, and its own limits: frozen clock tree, logic, outline and pins but `ev_*`, and 0.09% of cells added or moved by sign-off's count (run eco_r28).
- Setup at placement: clk_core WNS -0.387 ns against -0.40 ns, TNS -2.7 ns, 29 of 18,135 endpoints, all in the aligner's walk into its remaining count (r28, and CI's clean placement of commit ef61b40). The worst SRAM read path meets it by 0.091 ns.

Open, with the reasons in `signoff/pending` and `runs/`:
- Setup after routing at the slow corner: -1.30 ns, 880 endpoints, TNS -298 ns, in the aligner's walk (r28).
- Data slew at 90 pins at the slow corner (8 typical, 3 fast), and one SRAM read output 0.23 fF over its capacitance limit (r28).
- Port skew of clk_core's port registers, 0.505 ns against 0.5 (r28, sign-off's clocks check).
- Clock skew at every corner (1.160 / 0.833 / 0.666 ns), the mean insertion delay (2.864 ns) and the leads of `u_req` (0.146 ns) and `u_ctx_seq` (0.199 ns), from the own clock check (r28).
- r25's mutant draw, on earlier RTL, left one survivor: the greater flags of the aligner's `small_flags` held at 1. The same change made by hand to this commit's RTL fails 6 of the 12 bench runs (`s7`, `opcua`, `order`, the stalled `opcua` run, `workload` and `random`), and r26's draw caught all 30, so no bench case was added for it.
- Size. 46,474 logic cells against about 31,000 planned (r26). The hierarchical count of this RTL (`make synth-units`, with ABC's buffers) is aligner 16,940, intake 9,393, framer 7,559, decoder 5,657, verdict 5,219, policy 4,891, tracker 4,395 and register port 3,187 (`doc/plan.rst`, Size). `COLLISION_DEPTH` is 8, its smallest accepted value.
- Finding M1 of the protocol models is open in the RTL: software must pause and drain the intake before it reopens a session.
- The second revision's sign-off has the base's misses (setup -1.302 ns, 92 slew pins, one capacitance pin, port skew 0.504 ns) and no row in `runs/signoff.csv` yet, so its record check fails (run eco_r28).

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking, sizes and margins.
- `doc/interface.rst`: the ports, registers, record layouts and the outcome wherever requests meet.
- `doc/integration.rst`: notes for the chip's integrator.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: the Murphi models, what they check and what they found.
- `runs/runs.rst`: the table of flow runs, with a record of each run that decided something.

## Using the repository

You need the tools installed on this machine: Verilator, Icarus Verilog, Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), Python 3, and the `signoff` command, which is the project's sign-off.
`make model` also needs rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench-local` | builds and runs the twelve bench runs |
| `make cases` / `make cases-check` | regenerates the cases from the reference model / checks they are current |
| `make function` | sign-off checks lock, design, bench, coverage and mutants |
| `make rtl-placed` | sign-off's rtl check on the placed database, with the configuration's database path changed and nothing else |
| `make prove-flags` / `make prove-flags-fault` | proves the aligner's count flag functions for all inputs / sees the proof fail on a wrong reference |
| `make synth floorplan place` | the flow through placement, into `build/flow` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make placed-timing` | placed timing report at the slow corner |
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

Test command: `make ci` (about 20 minutes on this machine when run alone; all nine steps passed on commit ef61b40 with an empty HOME in 3,392 s beside a full flow run, and later commits change documents and records only)
