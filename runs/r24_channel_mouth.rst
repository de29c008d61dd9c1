r24: the policy channel's west mouth kept free of global placement
==================================================================

``make route`` ran on the RTL and flow of commit 9b1d810 with one more soft placement blockage in ``flow/floorplan.tcl``, over the first 40 um of the policy channel from its west end, between ``u_rule1`` and ``u_rule0``.
The runs before had overflowed global route there by a track or two (95 in r18, 10 in r21, 17 in r23).
Commit 4f30824 holds the same script with its comment reworded.

::

  worst slack max -1.74      (before setup repair)
  worst slack max -1.51      (after the first round)
  worst slack max -1.48      (after the second round)
  clk_core setup: WNS -1.482 ns, TNS -443.9 ns, 720 of 18135 endpoints failing
  check: PASS utilization: 53.5% (cells 1181274 um2, SRAMs 1245441 um2), 52% +- 5 wanted

Global route, after the clock tree, ended without overflow, in under three minutes:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          345034        150834           43.72%             0 /  0 /  0
  Metal3          700722        281807           40.22%             0 /  0 /  0
  Metal4          792108        157309           19.86%             0 /  0 /  0
  Metal5          976060        134080           13.74%             0 /  0 /  0
  Total          2813924        724030           25.73%             0 /  0 /  0

By unit, the worst placed endpoints are the aligner's (-1.48 ns, 436 failing), the framer's (-0.44 ns, 256), the decoder's (-0.34 ns, 14) and twelve top-level flops (-0.26 ns).
Placed WNS is 0.49 ns worse than r23's, in the aligner alone, and TNS is -444 ns against -229 ns. Placements in r20 to r23 moved by up to 1.1 ns with floorplan and derate changes, so this one run does not say how much of the loss the blockage causes.
The blockage was kept, because the flow now passes global route.
Detailed routing then finished in 33 minutes with no violation left and no antenna violation found, 5,258 mm of wire and 545,191 vias:

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

The ECO, fill, sign-off and the own checks on the routed database were not run on it.
