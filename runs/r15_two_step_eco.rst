r15: the two-step ECO measured by a complete run
================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout of commit 12ae252.
It is the first complete run of the two-step ECO, with every edit made after the incremental global route opens, and of the 0.75 ns data slew limit.
The RTL is that of r14, without the false loops.
Placement is the same as r14's to the last digit (clk_core -9.06 ns, TNS -4,008 ns), so the flow repeats at eight threads.

The sign-off verdict is ``SIGNOFF OPEN``, with 26 checks passed.
Every net is routed, DRC, antenna and LVS are clean, and the rtl check passes.
Open: slack, clocks and electrical.

=================================  ==================  ===================
Figure                             r13                 r15
=================================  ==================  ===================
Setup, func, slow / typical        -8.05 / -1.73 ns    -10.45 / -3.12 ns
Hold, fast                         -0.051 ns, 1 end    -0.029 ns, 1 end
Recovery, func, slow               +0.017 ns           -0.064 ns, 8 ends
Recovery, shift and capture        -0.185 ns, 16 ends  met
Setup, shift and capture, slow     -0.599 ns           -0.401 ns, 1 end
Register clock slew, typical       403 ps, 14 pins     164 ps, 1 pin
Data slew over limit, slow         114 (Liberty)       2,000 (0.75 ns)
Capacitance over limit, slow       42 pins             12 pins
Skew, slow / typical / fast        1.049 / 0.766 /     1.090 / 0.815 /
                                   0.592 ns            0.642 ns
SRAM leads under 0.2 ns            ``u_rule0`` 0.043   ``u_req`` 0.155
Power, sustained workload          61.8 mW             60.1 mW
Logic cells                        53,347              53,439
=================================  ==================  ===================

The ECO added 68 local clock buffers for 130 registers, moved two SRAM clock pins and kept two, resized or added 444 cells in the design step, and 348 hold buffers.

Slew and capacitance
--------------------

The design step repairs on Steiner estimates, and sign-off counts 2,000 pins over 0.75 ns at the slow corner, which is as many as its report lists (273 at the typical corner, 34 at the fast one).
On r14's database after the design step, the ECO's own extraction finds 979 pins over 0.75 ns.
Sign-off's slow corner takes the extracted capacitance 1.12 times, and the difference between the two counts is mostly pins a little over the limit.
The worst misses are weak cells that drive nets round an SRAM (``_108599_/Y``, 4.6 ns and 361 fF).

A first version of a slew step, tried on a copy of r14's database after the design step, buffered 235 nets and left 194 pins over in the ECO's own view.
It looked pins up by name in the database, which escapes bus indices, so every pin with an index was missed, and it placed buffers for far loads halfway along the net, where they missed at their own input.
The slew step of commit 3b2eb82 finds pins through timing, buffers beside the driver and checks against 0.68 ns.

Hold and recovery
-----------------

The one hold miss is the path from ``scan_in[6]`` into ``u_tracker.g_store[3].stored[12]``.
The ECO's session read it as met by 0.051 ns, and sign-off reads -0.029 ns, with the port budget counted from a clock arrival 0.08 ns earlier.
Commit e88492a repairs hold with 0.1 ns of margin.
Recovery in the functional mode now misses by 0.064 ns at 8 flops of ``u_intake``, from ``u_rst_core.stage2``.

Clock tree
----------

The local clock buffers cut the register clock slew from 14 pins to one (164 ps at ``u_intake.state_low[75]``), but each adds up to 0.44 ns of insertion, since it sits at the end of the long wire that it relieves.
The latest register, ``u_cfg.rule_rd[35]``, has two of them in series and arrives at 3.32 ns against a median of 2.86 ns at the slow corner.
The SRAM clock pins arrive at 2.21 to 2.52 ns, and 98% of the registers at 2.64 to 3.08 ns.

Setup
-----

Setup at placement, by unit, from a timing session on r15's placed database:

==========  ==========  ===================  ==========
Unit        Worst (ns)  Endpoints missing    TNS (ns)
==========  ==========  ===================  ==========
framer      -9.06       399                  -1,458
aligner     -4.95       837                  -2,164
decoder     -4.20       128                  -290
tracker     -0.69       63                   -22
==========  ==========  ===================  ==========

The framer's walk is the outlier by 4 ns.
Its worst path runs from the intake's ``seg_info`` through the restore select, about 1.6 ns of fanout, and the lane-by-lane walk into ``u_framer.rem``.
With placement repair's 1,161 rebuffer cells removed from the same placed database, WNS is -7.75 ns and TNS is worse (-4,838 ns).
