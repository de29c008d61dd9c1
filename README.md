# dpi

`dpi` is the S7comm and OPC UA deep-inspection engine of a two-port Gigabit Ethernet firewall chip for industrial control networks.
It takes TCP payload segments from the flow classifier, follows each session's PDUs, checks every read, write and call item against a two-way hashed rule table, matches responses to allowed requests, and gives the packet buffer one verdict per segment in arrival order.
It is built in IHP SG13G2 at 125 MHz, with nine SRAM macros, as one flat level.

![Routed layout](doc/routed.png)

Status: the design is routed to GDS with hand-off views, and the whole sign-off has run on it to the end (run r13).
The design is not signed off. Setup timing misses the 8.0 ns clock by 8 ns at the slow corner, in the framer's field registers and word walk. The clock tree's skew, one SRAM clock lead, some electrical limits, one hold endpoint and reset recovery in the test modes miss as well.
`signoff/pending` lists every miss with its figure and cause.

RTL freeze is declared. The frozen RTL is that of commit ff6d8e6, on which runs r12 and r13 ran.
A later RTL change needs a reason from a report, a review finding or a failing test.
One change has been made since, for a reason from the sign-off rtl check: the aligner's and framer's walks index constant tables instead of calling functions, which removes the false combinational loops that the check found in the RTL. Each changed module was proved equal to its frozen version by Yosys's equivalence checker, and the rtl check then proved every register and macro input of r12's netlist against the new RTL.
The timing reports give a reason to restructure the field walk, which stays open (runs r08, r11 and r13).

## Targets and results

The routed figures come from run r13, a `make signoff` on commit a3e4ce4, unless the row says otherwise.

| Target | Limit | Measured | From |
|---|---|---|---|
| Decoder stall cycles within a segment | 0 | 0 | bench run `workload`, r13 goals |
| Decoder idle cycles between segments | at most 2 | 2 | bench run `workload`, r13 goals |
| Verdict latency from a segment's last word | at most 12 cycles | 12 | bench run `workload`, r13 goals |
| Bench runs passing, RTL and final netlist | 12 of 12 | 12 of 12, and 24 of 24 gate-level items | r13 bench, gatesim |
| Line and branch coverage | 90% | 99.1% of lines, 97.2% of branches | r13 coverage |
| Mutants caught, whole design / control logic | 85% / 70% | 90% (27 of 30) / 100% (20 of 20) | r13 mutants |
| Logic cells, without buffers and ties | about 31,000 | 53,347 (8,773 registers) | r13 size, which passes it against a ceiling of 93,000 |
| Utilization, cells and SRAMs over the core | 52% | 54.8% routed | `make check-final`, r13 |
| SRAM gaps (well spacing NW.b1) | at least 1.8 um | 1.87 um (carries), 5.22 um (`u_req`, `u_rule1`) | `make check-final`, r13 |
| Scan chains | 8 on clk_core within 10%, 1 on clk_cfg | 1,085 to 1,086 flops, and 90 | `make check-final`, `make scan-shift-final`, r13 |
| clk_core setup slack after placement, slow corner | no worse than -0.40 ns | -7.48 ns (TNS -4,532 ns, 1,343 endpoints) | `make placed-timing` on r13's placed database |
| Setup, func mode, slow / typical / fast | met | -8.05 / -1.73 ns / met | r13 slack |
| Hold, every mode, fast corner | met | -0.051 ns at 1 endpoint from `scan_in[6]` | r13 slack |
| Reset recovery, slow corner | met | met in func (+0.017 ns); -0.185 ns at 16 endpoints in shift and capture | r13 slack |
| clk_core mean insertion delay, slow corner | 2.7 ns | 2.770 ns (clk_cfg 2.734 ns) | `make check-clock`, r13 |
| Skew over every flop and SRAM clock pin | at most 0.6 ns | 1.049 / 0.766 / 0.592 ns slow / typical / fast | `make check-clock`, r13 |
| SRAM clock lead over its read flops, slow corner | at least 0.2 ns | 0.216 to 0.494 ns; `u_rule0` 0.043 ns | `make check-clock`, r13 |
| Register clock slew, typical corner | at most 150 ps | 403 ps, 14 pins over | r13 clocks |
| Global route overflow | none | none | r13 |
| Detailed route violations | none | none; sign-off routing check passes | r13 |
| Static IR drop per rail | at most 3% | 0.18% VDD, 0.14% VSS | r13 ir |
| Power, sustained workload | reported | 61.8 mW | r13 power |
| Antenna rule | clean | clean | r13 antenna |
| DRC / LVS | clean / clean | clean (main rule decks; extra rules not run) / clean | r13 drc, lvs |

No figure comes from a hierarchy: the design is one flat level, so sign-off's own timing is the flat timing.
The locked limits set `cells = 62000`, noted as twice the planned 31,000. Sign-off reads that setting as the planned size and allows 1.5 times it, so its size check passes up to 93,000 logic cells, three times the plan. Against the planned 31,000 its ceiling would be 46,500, and the design would fail. The size target is therefore listed as open.
The kit's extra DRC rules are left out (`[decks] extra_rules = false`), as the release bar leaves them out above 10,000 cells. In r12 they had not finished after two and a half hours.

## What is closed and what is open

Closed:
- The interface specification and design plan, the reference model and its cases, the two Murphi models (`make model`, outside CI), the RTL of every unit at full size, and the self-checking testbench.
- The function checks: bench, coverage and mutants pass in CI.
- The flow to GDS: synthesis, floorplan, scan replacement and stitching, placement and repair, the clock tree, global and detailed routing, a scripted ECO on the routed database, fill, and the hand-off views (GDS, LEF, Liberty for each corner in a session of its own, netlist, SPEF and SDC).
- A complete sign-off report (r13). These checks pass: design, size, structure, bench, crossings, equiv, placement, coverage, gatesim, grid, parasitics, power, corners, exceptions, constrained, sdc, macros, routing, mutants, ir, lvs, goals and faults. DRC and the antenna rule are clean.
- The rtl check: with the RTL without loops it passes on r12's netlist and on r14's full run (6 of 6), every register and macro input proved.
- The own checks: floorplan and scan targets, scan shift through every chain and the four-state check after reset pass on the routed database. Each was seen to fail on a planted fault (`runs/runs.rst`).

Open, with the reasons in `signoff/pending` and `runs/`:
- Setup. The framer's field registers feed the aligner's remainder compare through 14.8 ns of logic at the slow corner, and placement repair strings long chains of small buffers along it. A restructured walk gained 1.6 ns and was not adopted (r11). Placed timing moved by 3.5 ns between r12 and r13 with only the SRAM gaps changed.
- Clock skew, and `u_rule0`'s clock lead.
- Register clock slew at 14 pins, on trunk nets or gated nets far from their driver.
- Slew and capacitance at 114 and 42 pins at the slow corner. The ECO's repair sized on wire-load models.
- One hold endpoint from `scan_in[6]`, and recovery in the shift and capture modes, where the reset tree is a chain of small buffers.
- Size. 53,347 logic cells against about 31,000 planned, about 20,000 of them in the aligner (r04). `COLLISION_DEPTH` is 8, its smallest accepted value.
- One finding of the protocol models is open in the RTL (M1 in the design review): software must pause and drain the intake before it reopens a session.
- The ECO revision of the top level's I/O.

The flow changes after r13 address the clock slew, the electrical limits, the hold endpoint and the reset tree: a data slew limit of 0.75 ns in the SDC, and an ECO in two steps. The design step sets the SRAM clock leads again on extracted wires, gives clock sinks over 250 um from their driver a local buffer, and repairs design rules on placement estimates. The hold step repairs hold on the extracted wires of the design step.
Run r14 tried them, with the RTL without loops, and failed: its ECO made the clock edits before the incremental global route opened, so 29 local clock nets were left without wires, and sign-off's routing, parasitics and lvs checks failed on them. Its sign-off also found 2,000 pins over the new slew limit, on nets that detour round SRAMs, which the ECO's placement estimates do not see. Recovery was met in every mode, and the rtl check passed (6 of 6).
The ECO now edits only after the incremental global route opens, and stops on any signal net without wires. Its design step, run again that way on a copy of r14's routed database, left every net routed. No complete run has measured the flow since r13, so the figures above stay those of r13.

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
| `make synth floorplan place` | the flow through placement, into `build/flow` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make placed-timing` | placed timing report at the slow corner |
| `make early` | sign-off's early checks on the placed database |
| `make scan-shift` / `make xcheck` | scan shift simulation of every chain / four-state check of the outputs after reset |
| `make cts route eco finish views` | the clock tree, routing, the routed-database ECO, fill and GDS, and the hand-off views in `build/views` |
| `make check-final` / `make check-clock` / `make scan-shift-final` | the own checks on the routed database |
| `make signoff` | the flow from a clean checkout to GDS and the views, the own checks and the full sign-off (about three hours on eight threads; `THREADS=8`) |
| `make model` | the Murphi models of the messages and the pipeline (needs rumur) |

Test command: `make ci` (about 20 minutes on this machine, all eight steps passing on commit 8988754)
