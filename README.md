# dpi

`dpi` is the S7comm and OPC UA deep-inspection engine of a two-port Gigabit Ethernet firewall chip for industrial control networks.
It takes TCP payload segments from the flow classifier, follows each session's PDUs, checks every read, write and call item against a two-way hashed rule table, matches responses to allowed requests, and gives the packet buffer one verdict per segment in arrival order.
It is built in IHP SG13G2 at 125 MHz, with nine SRAM macros.

![Placed layout](doc/placed.png)

Status: trial netlist, placed. The design is not signed off: placed timing misses the 8.0 ns clock by a wide margin, and the clock tree, routing and sign-off have not been run.
RTL freeze has not been declared.

## Targets and results

The figures come from the CI run on commit 1a2b2c4 (run r04 in `runs/runs.rst`), unless the row says otherwise.

| Target | Limit | Measured | From |
|---|---|---|---|
| Decoder stall cycles within a segment | 0 | 0 | bench run `workload` |
| Decoder idle cycles between segments | at most 2 | 2 | bench run `workload` |
| Verdict latency from a segment's last word | at most 12 cycles | 12 | bench run `workload` |
| Bench runs passing | 12 of 12 | 12 of 12 | `make function` |
| Mutants caught, whole design / control logic | 85% / 70% | 90% / 100% | `make function` |
| Logic cells, without buffers and ties | about 31,000 (ceiling 62,000) | about 56,300 | r04, placed database |
| Utilization, cells and SRAMs over the core | 52% | 51.8% | `make check-floorplan` |
| Scan chains | 8 on clk_core within 10%, 1 on clk_cfg | 1,047 to 1,048 flops, and 90 | `make check-floorplan`, `make scan-shift` |
| clk_core setup slack after placement, slow corner | no worse than -0.40 ns | -34.74 ns (TNS -16,043 ns) | `make placed-timing` |
| Setup and hold in every mode, routed | met | not run | |
| Insertion delay and skew | 2.7 ns, 0.6 ns | not run | |
| Static IR drop per rail | 3% | not run | |
| DRC and LVS | clean | not run | |

The design is one flat level, so sign-off's own timing, once it runs, is the flat timing.

## What is closed and what is open

Closed: the interface specification and design plan, the reference model and its cases, the two Murphi models (`make model`, outside CI), the RTL of every unit at full size, the self-checking testbench, the mutant check, constraints for the three modes, the flow through placement with scan chains stitched, and the project's own floorplan, scan shift and four-state checks, each seen to fail once on a bad input.

Open:
- Placed timing. The parser's field walk (framer into aligner, -34.7 ns) and the restore of the saved state at a segment's first word (intake into framer, -21.4 ns) are far too deep for 8 ns, and the paths through the verdict unit's lookup of the blocked bits miss by about 5 ns. `runs/` records the paths and what was tried.
- Size. The design synthesizes to about 56,300 logic cells against 31,000 planned, 20,000 of them in the aligner. `COLLISION_DEPTH` is 8, its smallest accepted value.
- Two findings of the protocol models are open in the RTL (M1, M2 in the design review): software must pause and drain the intake before it reopens or reassigns a session.
- Everything after placement: clock tree, routing, sign-off in every mode, coverage, hand-off views and the ECO revision.

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking, sizes and margins.
- `doc/interface.rst`: the ports, registers, record layouts and the outcome wherever requests meet.
- `doc/integration.rst`: notes for the chip's integrator.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: the Murphi models, what they check and what they found.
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
| `make scan-shift` / `make xcheck` | scan shift simulation of every chain / four-state check of the outputs after reset |
| `make model` | the Murphi models of the messages and the pipeline (needs rumur) |

Test command: `make ci`
