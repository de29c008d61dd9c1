r10: global route overflow beside the context pair
==================================================

The second ``make signoff`` started on commit 7097b52, after the round outside the parser was merged (r08).
Its global route did not converge: the router ran its 30 extra iterations and then began to take the non-default rule off one clock net after another, each with another 30 iterations, so the run was stopped.
The same route on the tree's database, with the flow's layer settings and ten iterations, ended with 725 overflows:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          345056        138085           40.02%             0 /  1 /  8
  Metal3          572457        237500           41.49%             3 /  0 / 56
  Metal4          793289        173240           21.84%             1 /  3 / 414
  Metal5          976502        202867           20.77%             8 /  0 / 247
  Total          2687304        751692           27.97%            12 /  4 / 725

Of these, 393 lay over ``u_ctx_seq`` (354 of them vertical demand on gcells with no vertical capacity), 104 over ``u_ctx_parse`` and 194 in the context channel.
The context pair stands against the west edge of the core, and no vertical layer crosses an SRAM (Metal2 and Metal4 are blocked, Metal5 runs east-west).
Global placement had put intake cells in the pockets north of ``u_ctx_seq`` and south of ``u_ctx_parse``, connected to cells in the channel, for example net ``_050358_`` from an inverter at (168.5, 850.5) in the channel to a buffer at (168.5, 1115.1) above the SRAM.
Such a net can only leave the channel round the SRAM's east end, 550 um away, so the router pushed it straight across instead.

The floorplan now puts a soft placement blockage over each pocket, from the west edge of the core to 20 um past the context SRAMs' east edge, between the context SRAM and the carry SRAMs.
Detailed placement and repair can still use the pockets.
Two placements were compared at global route, from the same synthesis, on four threads:

==================================  ==============  ==================  =================
                                    7097b52         pockets blocked     pockets blocked,
                                                                        channel 180 um
==================================  ==============  ==================  =================
Global route overflow               725             0                   17
Placed clk_core WNS (ns)            -9.32           -10.95              -6.37
clk_core WNS after the tree (ns)    -9.59           -11.89              -6.29
Wire length (mm)                    6,930           6,672               6,831
==================================  ==============  ==================  =================

The pockets alone routed without overflow, so the channel stays at 140 um.
The slack moves by several nanoseconds between placements of the same RTL, because it is set by the framer's walk (17.1 ns of logic with the repair's buffer chains taken out) and by how the repair strings buffers along it, not by the floorplan.
