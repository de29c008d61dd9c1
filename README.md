# dpi

`dpi` is the S7comm and OPC UA deep-inspection engine of a two-port Gigabit Ethernet firewall chip for industrial control networks.
It takes TCP payload segments from the flow classifier, follows each session's PDUs, checks every read, write and call item against a two-way hashed rule table, matches responses to allowed requests, and gives the packet buffer one verdict per segment in arrival order.
It is built in IHP SG13G2 at 125 MHz, with nine SRAM macros.

![Placed layout](doc/placed.png)

Status: trial netlist, placed. The design is not signed off: placed timing misses the 8.0 ns clock by a wide margin, and the clock tree, routing and sign-off have not been run.

## Targets and results

Figures come from the runs named, on the commit named in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder stall cycles within a segment | 0 | 0 | bench `workload` |
| Decoder idle cycles between segments | at most 2 | 2 | bench `workload` |
| Verdict latency from a segment's last word | at most 12 cycles | 12 | bench `workload` |
| Bench runs passing | 12 of 12 | 12 of 12 | `make function` |
| Mutants caught, whole design / control logic | 85% / 70% | 90% / 95% | `make function` |
| Standard cells | about 31,000 (ceiling 62,000) | see `runs/runs.rst` | flow synthesis |
| Utilization, cells and SRAMs over the core | 52% | see `runs/runs.rst` | `make check-floorplan` |
| clk_core setup slack after placement, slow corner | no worse than -0.40 ns | see `runs/runs.rst` | `make placed-timing` |
| Setup and hold in every mode, routed | met | not run | |
| Insertion delay and skew | 2.7 ns, 0.6 ns | not run | |
| Static IR drop per rail | 3% | not run | |
| DRC and LVS | clean | not run | |

## What is closed and what is open

Closed: the interface specification and design plan, the reference model and its cases, the RTL of every unit at full size, the self-checking testbench (all twelve runs pass), the mutant check, constraints for the three modes, and the flow through placement with scan chains stitched.

Open:
- Placed timing. The parser's field walk and the intake's restore path are far too deep for 8 ns, and the other units miss by a few nanoseconds with estimated wires. `runs/` records the paths.
- Size. The design synthesizes to about twice the planned 31,000 cells, most of it in the aligner.
- The Murphi models of the message protocol and the pipeline (`make model`) are being written.
- Everything after placement: clock tree, routing, sign-off in every mode, hand-off views and the ECO revision.

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking, sizes and margins.
- `doc/interface.rst`: the ports, registers, record layouts and the outcome wherever requests meet.
- `doc/integration.rst`: notes for the chip's integrator.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/runs.rst`: the table of flow runs, with a record of each run that decided something.

## Using the repository

You need the tools installed on this machine: Verilator, Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Python 3, and the `signoff` command, which is the project's sign-off.
`make model` also needs rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench-local` | builds and runs the twelve bench runs |
| `make cases` / `make cases-check` | regenerates the cases from the reference model / checks they are current |
| `make function` | sign-off checks lock, design, bench and mutants |
| `make synth floorplan place` | the flow through placement, into `build/flow` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make placed-timing` | placed timing report at the slow corner |
| `make early` | sign-off's early checks on the placed database |

Test command: `make ci`
