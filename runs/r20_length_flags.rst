r20: byte flags for the lengths
===============================

``make place`` ran on the RTL of commit ed1e9b4 with the flow of r17.
Each byte class from the framer now carries three flags for little-endian lengths (byte not zero, bits 7:3 not zero, bits 6:0 not zero), computed beside the other byte classes before the framer's output register.
The aligner keeps the same three flags for its three history bytes in registers that follow ``live.hist``.
Each lane's length flags (``small_flags(count_of(v32))``) and its positive-value test now take these flags in place of 21- and 32-bit zero tests.
The bench passes unchanged.

::

  worst slack max -1.59      (before setup repair)
  worst slack max -0.96      (after the first round)
  worst slack max -0.88      (after the second round)
  tns max -324.40

Placed clk_core WNS is -0.88 ns, the best so far, with TNS -321 ns (``make placed-timing``: 714 of 18,135 endpoints failing).
The worst path runs from ``vt_shift`` through the array count into the walk, and 27 of its cells are a chain of ``sg13g2_buf_2`` that setup repair put in series (2.8 ns).
Removing every buffer of such chains in a scratch session moved WNS only to -0.83 ns, so the flow does not do it.
Most of the other 300 worst paths run from the history flags through the walk into ``last`` and ``p0`` (-0.85 ns).
Over the 300 worst endpoints a path holds 4.2 ns of logic, 2.1 ns of buffers from global placement and 1.2 ns from setup repair.
