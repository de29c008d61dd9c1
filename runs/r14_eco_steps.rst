r14: the ECO in two steps, a data slew limit and the RTL without loops (failed)
==============================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout of commit 8ca513e.
The ECO stage was stopped and run again from the routed database at commit 20ce6d4, whose changes are in the ECO alone.
Three changes were measured against r13:

- The RTL indexes the aligner's and framer's walks with constant tables, so that no false combinational loop is left.
- The SDC holds data slew to 0.75 ns, so that repair sizes the core reset tree.
- The ECO runs in two steps. The design step sets the SRAM clock leads again on extracted wires, gives clock sinks over 250 um from their driver a local buffer, and repairs design rules on placement estimates. The hold step then repairs hold on the design step's extracted wires.

The run failed. Its sign-off found 29 local clock nets without wires.

Trial on r12's database
-----------------------

The two steps were tried first on a copy of r12's routed database, without the slew limit.
The single-step ECO of that first try repaired hold on placement estimates, and left hold at -0.22 ns at the fast corner, because the estimates misjudge skew beside the moved clock sinks.
With hold repaired on extracted wires in a second step, a timing session with one corner loaded and the extracted SPEF read hold as met (+0.002 ns at the fast corner).
It also found no register clock pin over 150 ps, and all nine SRAM leads at 0.24 to 0.43 ns at the slow corner.
Those clock figures are not sound, as the next section shows: some local clock nets had no wires, so their pins were timed without parasitics.

The ECO stage
-------------

The first ECO on r14's routed database moved ``u_req``'s clock buffer onto ``delaynet_16_clk_core``, a net on the far side of the east SRAM column.
Detailed routing could take that net over the SRAMs only on Metal5, between the macro grid's straps, and ended with 76 shorts:

::

  violation type: Short
    srcs: net:delaynet_16_clk_core net:VSS
    bbox = (1861.8400, 681.8800) - (1862.0400, 685.8800) on Layer Metal5

The stage was stopped.
Commit 20ce6d4 keeps an SRAM's lead net wherever the earlier net's pins and the buffer span an SRAM.
The second ECO kept two leads that way, moved two, and routed clean in both steps:

::

  sram_clocks: u_req.u_macro/A_CLK keeps its lead net, as delaynet_16_clk_core would cross an SRAM
  sram_clocks: 68 local clock buffers for 130 registers beyond 250 um of their driver
  eco: design step, 444 cells added or resized, 1113 nets to route again
  eco: hold step, 323 cells added or resized, 642 nets to route again

Sign-off
--------

The routing and parasitics checks fail on the same 29 nets:

::

  fail opens: 29 of 76718 signal nets open: clock_local_0_net (u_cfg.rule_hi[19]$_DFF_PN0_/CLK
    on Metal1 at 1586.358 534.615 um does not reach clock_local_0/X), ...

The design step made its clock edits before ``global_route -start_incremental``.
The incremental global route gives no guides to a net that changed before it, so detailed routing left those nets open.
The ECO now makes every edit after ``-start_incremental``, and stops when a signal net with two or more pins has no wire (``flow/open_nets.tcl``).
That check fails on r14's final database (``open_nets: FAIL 29 nets without wires``) and passes on r13's.
With the edits moved, the design step alone was run again on a copy of r14's routed database (6 threads, before the open-net stop was added to the stage). It placed the same 68 local buffers and routed clean, and ``flow/open_nets.tcl`` then found every signal net routed. The hold step was not run on that copy.

==============================  ====================  ====================
Figure                          r13                   r14
==============================  ====================  ====================
placed clk_core WNS / TNS       -7.48 / -4,532 ns     -9.06 / -3,983 ns
setup, func, slow / typical     -8.05 / -1.73 ns      -10.31 / -3.04 ns
setup, shift and capture        -0.599 ns             -0.316 ns
recovery, every mode            -0.185 ns (16)        met
hold, fast                      -0.051 ns (1)         -0.028 ns (1, ``scan_in[6]``)
slew misses, slow               114 (Liberty limits)  2,000 (0.75 ns limit)
capacitance misses, slow        42                    12
rtl check                       fails (loops)         passes, 6 of 6
open nets                       0                     29
==============================  ====================  ====================

The slew limit did what it was for: recovery is met in every mode.
But sign-off now finds 2,000 pins over 0.75 ns at the slow corner.
The worst, ``u_policy.item_reason[1]/D`` at 4.64 ns, is driven by a ``sg13g2_a21oi_1`` 240 um south of it across ``u_rule0``.
The routed net carries 0.32 pF of wire because it detours round the SRAM, which placement estimates do not see, so the design step's repair missed it.
Design-rule repair needs wires that go round the SRAMs: global-route estimates, or the extracted ones.

The setup difference between r13 and r14 is within the spread between placements (r13).
The rtl check, which failed on r12 and r13, passes on this run's netlist against the RTL without loops.
