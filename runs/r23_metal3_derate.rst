r23: the flow with Metal3 derated by 0.35
=========================================

``make route`` ran on commit ed1e9b4's RTL and flow with ``flow/fastroute.tcl`` derating Metal3 by 0.35 instead of 0.45, and stopped at global route.
The global-route settings are stored in the floorplan, and placement changed with them:

::

  worst slack max -1.71      (before setup repair)
  worst slack max -1.02      (after the first round)
  worst slack max -0.99      (after the second round)
  clk_core setup: WNS -0.989 ns, TNS -228.8 ns, 692 of 18135 endpoints failing
  check: PASS utilization: 53.6% (cells 1184901 um2, SRAMs 1245441 um2), 52% +- 5 wanted

By unit, the worst placed endpoints are the aligner's (-0.99 ns, 410 failing), the framer's (-0.57 ns, 257), twelve top-level flops (-0.34 ns), the decoder's (-0.24 ns, 6) and three read flops of ``u_carry2`` (-0.11 ns, with ideal clocks).
r20, on the same RTL with Metal3 at 0.45, placed at -0.88 ns and -321 ns, so the derate moved WNS by 0.11 ns and TNS by 92 ns.

Global route overflowed on this placement too, on Metal5 alone:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          345034        141023           40.87%             0 /  0 /  0
  Metal3          700722        277989           39.67%             0 /  0 /  0
  Metal4          792108        161094           20.34%             0 /  0 /  0
  Metal5          976060        147338           15.10%             3 /  0 / 17
  Total          2813924        727444           25.85%             3 /  0 / 17

Its congestion report names one region, again at the policy channel's west mouth (x = 1,692 to 1,699 um, y = 950 to 958 um).
So the lighter derate, which routed the tree databases of r18 and r21 without overflow, does not route every placement of this flow.
