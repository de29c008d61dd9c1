r29: the clock tree of clk_core
===============================

The clock tree stage ran again on run r28's placement (``3_place.odb`` of commit ef61b40), with only the clock scripts changed, at four threads.
Every figure below is at the clock tree stage, with wires estimated from placement (clock wires on Metal4), unless it is marked routed.

Where the spread came from
--------------------------

``flow/clock_sinks.tcl`` writes one row per clock sink: its latency, the clock gate above it, its unit, its place, its leaf driver and whether it sits on a port path.
On r28's tree at the slow corner it gave:

=========================  =====  ====================  ================
Sinks of clk_core          Count  r28, clock tree (ns)  r28, routed (ns)
=========================  =====  ====================  ================
Ungated registers          4,269  2.768 to 3.166        2.640 to 3.186
Gated registers, 95 banks  4,442  2.556 to 3.298        2.569 to 3.393
Bank means                 95     2.589 to 3.266        2.634 to 3.390
SRAM clock pins            15     2.331 to 2.662        2.233 to 2.587
Port registers             252    2.799 to 3.157        2.690 to 3.334
All sinks                  8,726  2.331 to 3.298        2.233 to 3.393
=========================  =====  ====================  ================

The routed column comes from ``6_final.odb`` with ``6_final.spef``.
The ungated registers lie within 0.4 ns of each other, and most of them within 0.24 ns.
The rest of the spread comes from three places.

The gated banks.
The tree builder builds each gated bank as a tree of its own below its clock gate, and the macro tree reaches the 95 gates between 1.95 and 2.62 ns.
It then matches the register tree to the macro tree as a whole, with five delay buffers (0.55 ns) ahead of the register tree, and not bank by bank.
The bank means therefore range from 2.59 ns (``u_cfg``'s rule gate, the tracker's eight entries) to 3.27 ns (event store bank 9), while the ungated registers average 2.93 ns.

The split of the gated roots.
After the tree, ``dpi_split_clock_fanout`` clones any clock buffer with more than 8 loads, and it placed each clone at the first load of its share.
Where the buffer is a gated bank's first buffer, the clone hangs on the clock gate's own output.
Nineteen gates got such a clone (the fifteen event store banks and the ``access``, ``op``, ``rule_rd`` and event gates), and their output nets grew to 109 to 326 um, against at most 42 um for the others.
The gate, an ``sg13g2_slgcp_1``, then takes 0.46 ns with a 0.53 ns slew into 83 fF (event store bank 2), and 14 of the 15 latest banks of the tree (3.05 to 3.27 ns) are split ones.

The SRAM clocks.
The lead buffers are hooked onto the deepest ancestor net that arrives 0.5 ns before the read flops, so the SRAM pins stand 0.24 to 0.47 ns ahead of them and form the early end of the spread (2.33 ns).

What is not the cause.
The ungated registers show no trend with distance from the clock pin in the south-west corner: their mean is 2.86 to 2.88 ns in every 500 um band from 500 to 3,000 um.
The trunk, a root buffer and two wire buffers of 400 um spacing, takes 0.6 ns and is common to every sink, so the buffer spacing moves the mean and not the skew.
The band beyond 3,500 um is late only because it holds the verdict's event store banks.
Routing moved the sinks against the estimate by -0.24 to +0.28 ns (ungated registers, -0.08 ns on average), the SRAM pins by -0.13 ns and whole banks by -0.17 to +0.35 ns.
That mismatch takes the skew from 0.967 ns at the tree to 1.160 ns routed.
Whether routed trunks detour around the SRAMs was not traced, since the placed tree cannot show it.

Changes
-------

- ``flow/sram_clocks.tcl``: a split clone is placed beside the buffer it copies, so the clock gate drives only a short net.
- ``flow/clock_balance.tcl`` (new): after the SRAM leads are hooked, every branch of clk_core that ends early is padded with delay cells at its input until its latest register meets the latest register of the clock, as the timer measures it at the slow corner. A branch whose registers lie within 0.08 ns of each other is padded whole, a wider one is split into its children, and early registers hung straight on a wide net are padded one by one. Three passes were run; each pads short on purpose and the next tops up.
- ``flow/sram_clocks.tcl``: the SRAM lead buffer is only hooked onto a net that a strong buffer drives, never onto a pad cell or a clock gate. After the balance each lead buffer is padded so that its SRAM leads its read flops by 0.3 ns and not much more.
- ``flow/cts_post.tcl`` runs the steps in this order: split, SRAM leads, local buffers for far registers (tree B), balance, SRAM pads, root chains.
- ``flow/clock_sinks.tcl`` (new) is the table above, with the slowest clock pin slew and the port registers' spread at the end.

Result
------

Two trees were built from r28's ``3_place.odb`` with ``make cts`` at four threads.
Tree A is that of commit 26a6188, with the changes above (18.6 minutes).
Tree B, whose steps commit a109481 keeps, also gives each group of registers more than 250 um from its clock driver a local ``sg13g2_buf_4`` before the balance (``dpi_local_clock_sinks``, which the routed ECO already ran), 96 buffers for 250 registers (20.5 minutes).
Tree B is the flow's tree now.
Its balance padded 822 branches and registers with 930 cells over three passes, four SRAM lead buffers took one cell each, and the root chain needed a single ``sg13g2_dlygate4sd1_1`` where r28 had needed an ``sg13g2_dlygate4sd3_1``.

::

  sram_clocks: 96 local clock buffers for 250 registers beyond 250 um of their driver
  clock_balance: clk_core pass 1, latest register 2.579 ns against 2.579, 589 branches padded with 692 cells
  clock_balance: clk_core pass 2, latest register 2.572 ns against 2.579, 159 branches padded with 164 cells
  clock_balance: clk_core pass 3, latest register 2.592 ns against 2.579, 74 branches padded with 74 cells
  sram_clocks: 4 SRAM lead buffers padded
  clock_insertion: clk_core root driver and 1 delay cells, mean arrival 2.717 ns against 2.7
  check: PASS clk_core skew: 0.569 ns over 8726 sinks, SRAMs included (limit 0.6)
  check: PASS clk_core insertion: mean 2.734 ns over 8711 registers (target 2.7 +/- 0.15)
  sinks: clk_core slowest clock pin slew 0.056 ns (u_policy.g_queue[2].stored[37]$_DFF_P_/CLK)
  sinks: clk_core port registers 252, mean 2.740 ns, 2.668 to 2.787 ns, farthest 0.072 ns from the mean

Each tree was measured on its ``4_cts.odb`` with the own clock check at each corner, the sink table and the placed timing report with the clocks propagated:

==============================================  ===============  ========================  ========================  ========================
Figure, at the clock tree stage                 Target           r28                       r29, tree A               r29, tree B
==============================================  ===============  ========================  ========================  ========================
clk_core skew, slow / typical / fast            at most 0.6 ns   0.967 / 0.619 / 0.453 ns  0.577 / 0.388 / 0.272 ns  0.569 / 0.377 / 0.266 ns
clk_core mean insertion delay, slow             2.7 +/- 0.15 ns  2.912 ns                  2.723 ns                  2.734 ns
clk_cfg mean insertion delay, slow              2.7 +/- 0.15 ns  2.756 ns                  2.756 ns                  2.756 ns
SRAM leads, slow                                at least 0.2 ns  0.243 to 0.474 ns         0.243 to 0.425 ns         0.270 to 0.409 ns
Port registers, farthest from their mean, slow  at most 0.5 ns   0.186 ns                  0.066 ns                  0.072 ns
Registers, earliest to latest, slow                              2.556 to 3.298 ns         2.625 to 2.826 ns         2.639 to 2.824 ns
Slowest register clock slew, typical            at most 150 ps   303 ps, 8 pins over       162 ps, 5 pins over       56 ps
clk_core setup WNS, slow, func mode                              -0.535 ns                 -0.659 ns                 -0.628 ns
clk_core setup TNS, slow, func mode                              -103.8 ns                 -181.9 ns                 -94.5 ns
Endpoints failing setup, of 18,136                               607                       611                       568
Hold buffers                                                     306                       204                       197
==============================================  ===============  ========================  ========================  ========================

The own clock check passes at all three corners on both trees.
The skew now comes from the SRAM leads: the registers lie within 0.19 ns of each other and the SRAM pins 0.27 to 0.41 ns ahead of their read flops.
In tree A, five registers 640 to 710 um from their leaf buffer had up to 162 ps of clock slew at the typical corner; they were among the latest registers, so the balance could not pad them, and tree B's local buffers take them.

Setup.
Tree B costs 0.09 ns on the worst path and gains 9 ns of TNS against r28.
The worst path still ends at the aligner's ``rem_gt[3]``, from ``p0[90]`` in tree B and from ``hist_nz_all[2]`` in r28 and tree A.
On the latter path in tree A the capture clock came 0.36 ns before its launch clock (late launch against early capture, with derates) against 0.28 ns in r28, and the clock reconvergence pessimism removal gave back 0.04 ns less: r28's uneven tree had helped these paths by chance, and the pads lengthen the part of each clock path that the 5% derates act on.
The flow's own repair after the tree (flow mode, both clocks) ended at -0.679 ns and TNS -44.4 ns in tree B, against -0.718 ns and -67.9 ns in r28 and -0.682 ns and -123.9 ns in tree A.

Global routing of tree A (``make grt``, 16 minutes at four threads) ended without overflow on any layer, after nine extra iterations, with 2,944 clock nets among 72,855, and its antenna repair inserted 188 diodes.
Global routing of tree B (11.5 minutes) ended without overflow on any layer as well, after ten extra iterations, with 3,283 clock nets among 73,167, and its antenna repair inserted 157 diodes.

Commands
--------

The measures above come from::

  DPI_DB=build/flow/results/ihp-sg13g2/dpi/base/4_cts.odb DPI_CORNER=slow openroad -no_init -no_splash -threads 4 -exit scripts/check_clock.tcl
  DPI_DB=build/flow/results/ihp-sg13g2/dpi/base/4_cts.odb DPI_CORNER=typ DPI_SINKS=build/flow/clock_sinks_typ.csv openroad -no_init -no_splash -threads 4 -exit flow/clock_sinks.tcl
  clock_tree_built=1 DPI_DB=build/flow/results/ihp-sg13g2/dpi/base/4_cts.odb openroad -no_init -no_splash -threads 4 -exit flow/timing.tcl

``scripts/check_clock.tcl`` estimates the parasitics from placement when ``DPI_SPEF`` is not set, so it needed no change.
``flow/clock_sinks.tcl`` stops with ``sinks: FAIL`` and exit code 1 on a corner it does not know or a database that is missing (``DPI_CORNER=nominal``).

What is open
------------

Neither tree was routed in detail, and the ECO and sign-off were not run, so the routed skew, leads and port skew are not known.
Routing moved r28's sinks by -0.24 to +0.28 ns against the estimate, and the skew at the slow corner has 0.031 ns of margin at the clock tree stage, so the routed tree can still miss 0.6 ns.
The ECO's design step (``flow/eco.tcl``) sets the SRAM leads again with ``dpi_sram_lead`` on the extracted wires but does not pad them; it will hook each lead buffer past its pad cells, which are then left without a load, and bring the leads back to about 0.5 ns.
That step needs ``dpi_sram_pad`` after the lead before the routed tree is judged.
The setup cost on the worst path (0.09 ns) is open.
