r42: the framer's start-state select from four flops
====================================================

What changed
------------

The framer selects its start state, restored or live, with ``seg_restore`` on every word.
In run r41 its worst placed path began at that one flop of the intake, whose buffer tree took 1.37 ns before the first gate of the select.
In the synthesized netlist of commit 6573d7d (``build/flow/results/.../1_2_yosys.v``, counted by a script that walks each load forward to its first flop) the flop has 332 gate loads: 325 lead only into framer flops, 6 into aligner flops and 1 into the intake.

Commit 700af58 gives the framer's select four flops in the intake, one for each group of its loads:

- ``seg_restore`` for the phase and the history, as before;
- an inverted copy (reset to 1) for the counts' flags and the message fields;
- a copy that holds ``seg_restore`` only in the cycle after ``first_go`` and is clear in every other cycle, for the reference;
- the inverted form of that copy, for the counts.

Each agrees with ``seg_restore`` whenever ``seg_valid`` is set, which is when every framer register that the select reaches loads, but ``fr_pair``, which the aligner reads only with ``fr_valid``.
Their functions differ, so synthesis does not merge them. In a small Yosys trial, four flops of one function were merged into one, also with a ``keep`` attribute on the register's declaration, on its ``always_ff`` block or on the instance of a module that held it.
The aligner keeps ``seg_restore``.
In run r42's synthesized netlist the four flops have 125, 74, 1 and 93 gate loads.

Commit ca41605 makes the routed ECO and the revision's ECO stop on a standard cell's input pin that is on no net or on a net that nothing drives, which is how run r41's revision left ``place41066``.
``make open-inputs-fault`` disconnects one buffer's input in a copy of the placed database, and the guard reports it (``open_nets: FAIL 1 input pins undriven, first place40259/A``, on r42's placement); on the database itself it passes.

Function
--------

On commit 700af58 the bench's twelve runs pass (``make bench-local``).
``make lockstep`` on r42's synthesized netlist passes: 8,964 registers paired by name, three more than r41's, and equal outputs in 12 of 12 runs (``runs/r42/lockstep.txt``).
The CI rehearsal on commit ca41605, in a clean clone with no HOME set, passed all nine steps in 3,616 s: lines 99.27% (2,853 of 2,874), branches 98.26% (1,075 of 1,094), mutants 29 of 30 and 20 of 20, with the same survivor as before (``u_cfg.u_sync_notice.stage1``), placement 2,657 s at eight threads and placed utilization 52.9%.

Run r42
-------

Run r42 is ``make signoff THREADS=8 FLOW_THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit ca41605 into an empty build folder.
Its placement has the same cell area as CI's at eight threads, to the square micron (1,150,326 um2).

==========================================  ========================  =======================
Figure                                      r41 (54b351c)             r42 (ca41605)
==========================================  ========================  =======================
Utilization, placed (make check-floorplan)  52.6%                     52.9%
Placed, slow corner (make placed-timing)    -1.026 ns, TNS -293.8 ns  -0.840 ns, TNS -29.8 ns
Placed endpoints failing                    527                       123
Worst aligner endpoint, failing total       -0.797 ns, -20.9 ns       -0.840 ns, -25.0 ns
Worst framer endpoint, failing total        -1.026 ns, -254.0 ns      -0.230 ns, -4.1 ns
Worst decoder endpoint, failing total       -0.446 ns, -10.4 ns       -0.114 ns, -0.2 ns
Tree, before / after its setup repair       -1.293 / -1.038 ns        -1.034 / -0.902 ns
Global route, before / after its repair     -1.456 / -1.265 ns        -1.352 / -1.187 ns
==========================================  ========================  =======================

The units' figures come from a scratch script of this session that groups the placed endpoints within 0.2 ns of failing by the unit in their names; it is not in the tree.
The framer's worst placed path still starts at ``seg_restore``, now with 1.0 ns of buffers before the select's first gate, and ends in ``rem[0]`` at -0.230 ns.
The framer's RTL between the flops and the select is unchanged, and one placement cannot tell the copies' share of the gain from the spread between syntheses, which has reached 0.7 ns in this unit (r40, r41, t42).

The aligner's walk is now the worst path at every stage: from the history byte flag ``hist_nz_all[2]`` through the four lanes into the open field's restart flag and count (``last.rem_clear``, ``live.rem_raw``), 30 gates and 2.9 ns of buffers at placement.
Placement's second repair round took the worst slack from -0.711 to -0.847 ns and the failing total from -53.3 to -57.3 ns while it reduced the failing endpoints from 234 to 137, in its own report.

Global routing ended without overflow.
Detailed routing ended without violations, after antenna repair.

The SRAM clock leads on the extracted wires
-------------------------------------------

Run r42 was stopped as its routed ECO's design step began, to judge that step's clock part on the routed database and its extracted wires, in scratch sessions of this session that are not in the tree.
The design step as it was judged the SRAM leads on placement estimates: ``::dpi_sram_lead`` and ``::dpi_sram_pad`` each end with ``estimate_parasitics -placement``, which replaces the extracted wires that the step had read.
Measured on the extracted wires, by the clock check's rules (slow corner, each SRAM's clock pin against the earliest flop that its read data reaches):

=============================  ==========================  ========================  =============================
Figure, slow corner            r42 routed, before the ECO  design step as before     design step of commit 10b4e34
=============================  ==========================  ========================  =============================
SRAM leads, lowest to highest  0.185 to 0.405 ns           0.300 to 0.697 ns         0.250 to 0.344 ns
clk_core skew, SRAMs included  0.892 ns                    1.174 ns                  0.814 ns
Earliest sink                  ``u_carry2`` at 2.145 ns    ``u_carry1`` at 1.863 ns  ``u_req`` at 2.223 ns
Latest sink                    3.037 ns                    3.037 ns                  3.037 ns
Mean over the registers        2.646 ns                    2.646 ns                  2.646 ns
=============================  ==========================  ========================  =============================

The step as before read the same leads after its pads as 0.157 to 0.446 ns on its estimates.
Commit 10b4e34 runs the design step's clock part on the extracted wires, with no estimate until its repair, gives the far clock sinks their buffers first, and adds one more of the smallest delay cell (``sg13g2_buf_2``, listed at 0.13 ns) where the lead keeps 0.22 ns with it.
The new clock nets have no wires in that session and count without wire load; for the step as before, the extracted wires were read again after it, and its new nets kept their estimates.
r42's ECO was then started again on commit 10b4e34, from the same routed database.

The latest sinks are the intake's word banks behind their clock gates (``u_intake.g_word[*].data_q``, 2.95 to 3.04 ns), each behind a delay cell that the tree's balance put in on placement estimates and a local clock buffer, and then ungated intake registers behind a ``sg13g2_buf_2`` pad at 2.96 to 3.01 ns.
Shortening the 27 delay cells on branches more than 0.2 ns past the mean by one size, in a scratch session on the same wires, left a skew of 0.785 ns, limited by those ungated registers, and is not adopted.

The routed ECO on commit 10b4e34
--------------------------------

The ECO's steps report::

  sram_clocks: 7 SRAM clock pins moved up the tree
  sram_clocks: 8 SRAM lead buffers padded
  eco: design step, 148 cells added or resized, 319 nets to route again
  slew_repair: 87 nets over a slew or capacitance limit, 87 buffered (73 with all loads), 0 left alone, 0 pins not found
  eco: slew step, 229 cells added or resized, 501 nets to route again

The slew step's setup repair took the worst path from -1.063 to -0.735 ns as it judged it on the design step's extracted wires, by resizing 151 cells and swapping 284 pins (r41: -0.957 to -0.640 ns, and r41 then signed off at -0.927 ns).
The aligner's ``live.rem_raw[0]`` stays the worst endpoint.
The hold step reports ``eco: hold step, 1001 cells added or resized, 1974 nets to route again`` (r41: 792), and the finish then wrote the final database.
On it, before sign-off, ``scripts/check_clock.tcl`` at the slow corner on the corner-scaled final SPEF reads::

  check: FAIL clk_core skew: 0.831 ns over 8909 sinks, SRAMs included (limit 0.6)
  check: clk_core earliest sink u_carry0.u_macro/B_CLK at 2.234 ns, latest u_intake.g_word[3].data_q[13]$_DFF_P_/CLK at 3.064 ns
  check: PASS clk_core insertion: mean 2.643 ns over 8894 registers (target 2.7 +/- 0.15)
  check: FAIL u_carry3.u_macro lead: clock 0.189 ns ahead of u_carry3.rd_data[4]$_DFF_P_/CLK (at least 0.2)

The other eight SRAMs lead by 0.212 to 0.307 ns.
The pad's floor of 0.22 ns was judged in the design step with no wire on the new clock nets, and the later steps took ``u_carry3``'s lead 0.03 ns below it.
The flow's own timing session on the final database (``flow/corners.tcl``, the same SPEF, not sign-off's tools) reads setup at -0.96 ns, TNS -66.4 ns over 309 endpoints, and hold at +0.07 ns.
Sign-off of either revision had not run when this session ended.

The revision's ECO on r42's routed database, as a trial
-------------------------------------------------------

The second revision's ECO of commit ca41605, whose setup repair leaves out buffer removal (commit d00ac8c), ran in a scratch folder on a copy of r42's routed database from before the base's routed ECO, with the revision's constraints.
It is a trial of the repair only: the real revision starts from the base's database after its ECO.
The port check read, at the slow corner on placement estimates::

  ports: base verdict setup slow -0.013
  ports: moved event setup slow -0.086
  ports: repaired verdict setup slow 0.140
  ports: repaired event setup slow 0.116
  eco: 5 cells added, 2 resized, 66 moved, 0 removed, 142 nets to route again

The setup repair ended without an error, where r41's stopped on ``GRT-0703`` after a buffer removal.
