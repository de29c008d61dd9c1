r01: first placement of the full RTL
====================================

The flow ran synthesis, floorplan, power grid, scan replacement, global placement, scan stitching, port buffering, repair and legalization on the complete RTL, on the working tree shortly before commit f434b56, in 5 min 48 s on 4 threads.

Synthesis gave 116,529 cells, of which 60,912 were ABC buffers removed at the floorplan.
After repair the database held 72,396 instances, 8,624 of them scan flops and 8,055 tie cells.
The hierarchical count put the aligner at 20,518 cells against 3,000 planned.

The timing report read::

  clk_core setup: WNS -34.523 ns, TNS -21640 ns, 3472 of 17807 endpoints failing
  clk_cfg setup: WNS 9.34 ns, TNS 0.0 ns, 0 of 212 endpoints failing

The worst path ran from ``u_framer.fr_first`` to ``u_aligner.rem_raw[17]`` through 97 cells.
The aligner's end-of-word logic is written as chains of ``if (condition) value = ...`` inside nested loops.
Synthesis cannot know that the conditions are one-hot, so each assignment became one multiplexer level.
The next worst, ``u_intake.state_parse[31]`` into the framer's phase and count registers (-21.2 ns, about 70 cells), decodes the restored state and walks the first word in the same cycle.

Utilization was 62.3%, over the 52% target, because the logic is about twice the planned size.
The floorplan check failed on that item alone.
A copy of the database with ``u_carry2`` turned to R0 failed the check on orientation, position, keep-out and legality, which showed that the check catches a misplaced macro.
