r05: the clock tree
===================

The first tree came from the tree builder with the kit's fanout limit (clusters of 8) and buffers every 100 um, on the placed database of the trial netlist.
It clocked the registers with a mean of 3.69 ns at the slow corner, a full nanosecond over the plan's 2.7 ns, and the SRAMs later still (3.24 to 3.79 ns), so no SRAM led its read flops.
The clock path of a framer register shows why:

::

  clk_core (in)                        0.372
  wire16729/X (sg13g2_buf_16)          0.665
  delaybuf_99 .. delaybuf_106 (8)      1.667
  clkbuf_regs_0_clk_core/X             1.775
  clkbuf_0_clk_core_regs .. leaf (12)  3.455

Eight delay buffers (0.9 ns) held the register tree back to match the macro tree, which holds the 9 SRAMs and the 96 clock gates in clusters up to 1,609 um across.
The rest is the trunk from the south-west pin to the sink centre and the branches, one buffer every 100 um, with clock wires estimated at the platform's 2.5 ohm/um, four times Metal4's.

Each change was tried on the same placement in a session of its own (slow corner, registers only, mean of early and late arrival):

=====================================================  =========  ===============  ===============
Tree builder setting                                    Mean (ns)  Registers (ns)   SRAMs (ns)
=====================================================  =========  ===============  ===============
stock, buffers every 100 um                             3.69       3.09 to 3.71     3.24 to 3.79
buffers every 200 um                                    3.39       not taken        not taken
macro clusters of 8 within 200 um, buffers every 200    3.02       2.83 to 3.37     3.07 to 3.30
the same, buffers every 400 um                          2.74       2.53 to 3.06     2.75 to 2.93
the same, clock wires estimated on Metal4               2.20       1.96 to 2.56     2.22 to 2.45
=====================================================  =========  ===============  ===============

The flow now builds the last tree (``CTS_ARGS``, ``flow/clock_wires.tcl``), and global routing keeps clock nets on Metal4 and Metal5 so that the estimate holds.
After the tree, ``flow/sram_clocks.tcl`` drives each SRAM clock pin from a new buffer on the deepest ancestor net that leaves 0.35 ns before its read flops, and ``flow/clock_insertion.tcl`` puts a strong root buffer and delay cells behind each clock pin until the mean is nearest 2.7 ns.
The first version of the chain placed a small delay cell on the root's full load and overshot to 3.2 ns; the root buffer now takes the load.

The project's clock check (``scripts/check_clock.tcl``) on the tree of commit 8673247, with placement estimates:

::

  check: PASS clk_core insertion: mean 2.681 ns over 8380 registers (target 2.7 +/- 0.15)
  check: FAIL clk_core skew: 0.915 ns over 8395 sinks, SRAMs included (limit 0.6)
  check: PASS clk_cfg insertion: mean 2.810 ns over 90 registers (target 2.7 +/- 0.15)
  check: FAIL u_carry3.u_macro lead: clock 0.193 ns ahead of u_carry3.rd_data[0]$_DFF_P_/CLK (at least 0.2)

The other eight SRAMs lead by 0.20 to 0.48 ns at the slow corner.
At the fast corner the skew is 0.536 ns, within the limit.
The registers alone spread 0.60 ns at the slow corner: leaf clusters at the far ends of long branches arrive about 0.3 ns after the median, and the register port's gated banks 0.25 ns before it.
The SRAMs, moved ahead on purpose, widen that to 0.9 ns.
A trim that moved late leaves one level up and buffered early ones made the spread worse (1.5 and 1.7 ns in two tries), because the moved leaves loaded their new parent nets; it was dropped.
The skew over every sink stays open.

Hold repair after the tree fell from 1,775 buffers on the first tree to 414 on this one.
