r02: delay-oriented ABC script
==============================

The same RTL as r01 was synthesized with ``ABC_AREA = 0``, which selects ORFS's ``abc_speed.script`` with its repeated balancing passes, and placed again into a separate folder.

Synthesis took 4 min 53 s instead of 2 min 31 s.
The worst clk_core slack improved from -34.5 to -19.9 ns (framer to aligner), and the intake into the framer from -21.2 to -15.0 ns, but several other unit pairs got worse, for example the policy into the tracker from -5.1 to -7.0 ns and the aligner into the decoder from -6.8 to -8.3 ns.

The script alone cannot remove a 97-cell priority chain, so the flow keeps ``ABC_AREA = 1`` and the fix goes into the RTL: the one-hot selections become AND-OR trees, and the restored state is decoded before the first word's cycle.
