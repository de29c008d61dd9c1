# dpi

`dpi` is the S7comm and OPC UA deep-inspection engine of a two-port Gigabit Ethernet firewall chip for industrial control networks.
It takes TCP payload segments from the flow classifier, follows each session's PDUs, checks every read, write and call item against a two-way hashed rule table, matches responses to allowed requests, and gives the packet buffer one verdict per segment in arrival order.
It is built in IHP SG13G2 at 125 MHz, with nine SRAM macros, as one flat level.

![Routed layout](doc/routed.png)

Status: the first full pass is routed to GDS with hand-off views, and the whole sign-off has run on it (run r12).
The design is not signed off. Setup timing misses the 8.0 ns clock by far, in the parser's field walk, and the clock tree's skew, the SRAM clock leads, the reset tree and a few electrical limits miss as well.
`signoff/pending` lists every miss with its figure and cause.

RTL freeze is declared. The frozen RTL is that of commit ff6d8e6, on which the full pass ran, and it has not changed since.
A later RTL change needs a reason from a report, a review finding or a failing test.
The timing reports give that reason for the field walk, which stays open (runs r08 and r11).

## Targets and results

The routed figures come from run r12, a `make signoff` on commit ff6d8e6, unless the row says otherwise.
The RTL of ff6d8e6 is the frozen RTL. The testbench gained tests after it, so the bench and mutant rows come from `make function` on commit 7368ba7.

| Target | Limit | Measured | From |
|---|---|---|---|
| Decoder stall cycles within a segment | 0 | 0 | bench run `workload` |
| Decoder idle cycles between segments | at most 2 | 2 | bench run `workload` |
| Verdict latency from a segment's last word | at most 12 cycles | 12 | bench run `workload` |
| Bench runs passing, RTL and final netlist | 12 of 12 | 12 of 12, and 24 of 24 gate-level items | `make function`; r12 gatesim |
| Line and branch coverage | 90% | passed (3 of 3 items) | `make function` |
| Mutants caught, whole design / control logic | 85% / 70% | 90% (27 of 30) / 100% (20 of 20) | `make function`, 7368ba7 |
| Logic cells, without buffers and ties | about 31,000 (ceiling 62,000) | about 56,300 | r04; sign-off's size check passes |
| Utilization, cells and SRAMs over the core | 52% | 51.8% placed, 54.8% routed | `make check-floorplan`, `make check-final` |
| Scan chains | 8 on clk_core within 10%, 1 on clk_cfg | 1,085 to 1,086 flops, and 90 | `make check-final`, `make scan-shift-final` |
| clk_core setup slack after placement, slow corner | no worse than -0.40 ns | -10.95 ns (TNS -4,078 ns, 1,372 endpoints) | `make placed-timing` on r12's placed database |
| Setup, func mode, slow / typical / fast | met | -14.82 / -5.67 / -0.57 ns | r12 slack |
| Hold, every mode, fast corner | met | -0.018 ns at 2 endpoints from `scan_in[7]` | r12 slack |
| Reset recovery, slow corner | met | -1.87 ns at 673 of 3,137 endpoints | r12 slack |
| clk_core mean insertion delay, slow corner | 2.7 ns | 2.712 ns (clk_cfg 2.759 ns) | `make check-clock` |
| Skew over every flop and SRAM clock pin | at most 0.6 ns | 1.119 / 0.835 / 0.650 ns slow / typical / fast | `make check-clock` |
| SRAM clock lead over its read flops, slow corner | at least 0.2 ns | 0.025 to 0.440 ns, five SRAMs under 0.2 | `make check-clock` |
| Global route overflow | none | none | r12 |
| Detailed route violations | none | none; sign-off routing check passes | r12 |
| Static IR drop per rail | at most 3% | 0.10% (VDD and VSS) | r12 ir |
| Antenna rule | clean | 3 nets over | r12 antenna |
| DRC / LVS | clean / clean | 796 well-rule errors between SRAMs placed too close, one deck unfinished / clean | r12 drc, lvs |

No figure comes from a hierarchy: the design is one flat level, so sign-off's own timing is the flat timing.

## What is closed and what is open

Closed:
- The interface specification and design plan, the reference model and its cases, the two Murphi models (`make model`, outside CI), the RTL of every unit at full size, and the self-checking testbench.
- The function checks: bench, coverage and mutants pass in CI.
- The flow to GDS: synthesis, floorplan, scan replacement and stitching, placement and repair, the clock tree, global and detailed routing, a scripted ECO on the routed database (fanout, slew, capacitance and hold, then antenna repair), fill, and the hand-off views (GDS, LEF, Liberty for each corner in a session of its own, netlist, SPEF and SDC).
- Sign-off checks that pass in r12: design, size, bench, crossings, equiv, placement, coverage, grid, gatesim, macros, parasitics, power, corners, constrained, exceptions, sdc, routing, ir and lvs.
- The rtl check, on r12's netlist against the current RTL: the aligner's and framer's walks no longer hold false combinational loops, and every register and macro input is proved.
- The own checks: floorplan and scan targets, scan shift through every chain and the four-state check after reset pass on the routed database. Each was seen to fail on a planted fault (`runs/runs.rst`).

Open, with the reasons in `signoff/pending` and `runs/`:
- Setup. The framer's word walk is about 17 ns of logic at the slow corner, and placement repair strings long chains of small buffers along it. A restructured walk gained 1.6 ns and was not adopted (r11).
- The clock tree's skew and five SRAM clock leads. The leads are set after the tree on estimated wires and shrink once routed.
- Reset recovery. The core's reset tree is built from small buffers with slews of up to 1.9 ns.
- DRC: the abutting carry SRAMs stand 0.43 um apart and `u_req` and `u_rule1` 1.4 um apart, which breaks the 1.8 um well spacing (NW.b1) 780 times. The floorplan must space them by at least 1.8 um.
- Slew and capacitance at 165 pins at the slow corner, clock slew at the policy SRAMs' read flops at the typical corner, three antenna nets and two hold endpoints from `scan_in[7]`. The ECO stage now repeats antenna repair until the rule holds; that change came after r12.
- Size. About 56,300 logic cells against 31,000 planned, 20,000 of them in the aligner. `COLLISION_DEPTH` is 8, its smallest accepted value.
- Two findings of the protocol models are open in the RTL (M1, M2 in the design review): software must pause and drain the intake before it reopens or reassigns a session.
- The ECO revision of the top level's I/O.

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

Test command: `make ci` (about 22 minutes on this machine, all eight steps passing on commit 4607736)
