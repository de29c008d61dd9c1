r03: core sized for 52% utilization
===================================

r01 placed 1.106 mm2 of cells beside 1.245 mm2 of SRAM.
At 52% that needs 4.53 mm2 of core, so the core grew from 2,379.8 x 1,587.6 um to 2,606.4 x 1,738.8 um (5,430 sites by 460 rows, still 3:2).
The floorplan script places the macros from the core box, so nothing else changed.

The run was the CI's own, on a clean checkout of commit 433fc82, in 6 min 23 s for synthesis and placement.
The floorplan check passed all 85 items, utilization 51.9%, with eight clk_core chains of 1,066 or 1,067 flops and one clk_cfg chain of 90.
The early sign-off checks (sdc, constrained, exceptions) passed.

Timing did not move, since the RTL did not::

  clk_core setup: WNS -34.705 ns, TNS -21251.2 ns, 3384 of 17807 endpoints failing
  clk_cfg setup: WNS 9.324 ns, TNS 0.0 ns, 0 of 212 endpoints failing
  asynchronous setup: WNS -0.862 ns, TNS -34.6 ns, 82 of 2686 endpoints failing

Worst slack by unit pair (start unit, end unit, endpoints failing):

=======  =========  ==========================
WNS      Endpoints  Path
=======  =========  ==========================
-34.70   487        framer to aligner
-20.50   223        intake to framer
-10.14   750        intake to intake
-7.30    220        aligner to decoder
-5.95    191        policy to tracker
-5.35    953        policy to verdict
-5.18    2          intake to ``u_ctx_parse``
-4.07    53         policy to policy
=======  =========  ==========================

Global placement ended with an estimated routing overflow of 388 over 20% of its tiles, so congestion needs a look once timing is near.
The asynchronous group is the core reset's recovery, which the clock tree and its buffering settle later.
