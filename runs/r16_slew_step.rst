r16: the ECO's slew step, a hold margin and the SEQ write wait
=============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout of commit e88492a.
Before its ECO stage began, the checkout was moved to commit 3b2eb82, whose changes lie in the ECO's scripts alone (``flow/slew_repair.tcl`` and ``flow/eco.tcl``), which no earlier stage reads.
Three changes were measured against r15:

- The intake holds a ``SEQ`` write while a segment of its session-direction waits there (finding M2).
- The ECO runs in three steps. A slew step between the design and hold steps finds the pins over a slew or capacitance limit on the extracted wires, checks them against 0.68 ns, and buffers each such net beside its driver.
- Hold is repaired with 0.1 ns of margin instead of 0.03 ns.

Placement changed with the RTL, and placed clk_core slack moved from -9.06 to -6.31 ns (TNS -4,008 to -3,590 ns).
The framer, which had been 4 ns worse than any other unit, is now -4.85 ns, behind the aligner (-6.31 ns) and the decoder (-6.23 ns).
The RTL change touched the intake alone, whose registers start the framer's worst path, so the gain can't be split between the change and the spread between placements, which was 3.5 ns between r12 and r13 with the same RTL.

=========================================  ===================  ===================
Figure                                     r15                  r16
=========================================  ===================  ===================
Setup, func, slow / typical                -10.45 / -3.12 ns    -8.82 / -2.18 ns
Endpoints missing, slow / typical          1,524 / 528          1,539 / 20
Hold, every mode, fast                     -0.029 ns, 1 end     met
Recovery, every mode                       -0.064 ns in func    met
Setup, shift and capture, slow             -0.401 ns, 1 end     met
Data slew over 0.75 ns, slow / typ / fast  2,000 / 273 / 34     242 / 24 / 18
Capacitance over limit, slow               12 pins              none
Register clock slew over 150 ps, typical   1 pin, 164 ps        1 pin, 175 ps
Skew, slow / typical / fast                1.090 / 0.815 /      0.894 / 0.663 /
                                           0.642 ns             0.547 ns
clk_core mean insertion, slow              2.800 ns             2.912 ns
SRAM leads under 0.2 ns, slow              ``u_req`` 0.155      three, 0.134 to 0.189
=========================================  ===================  ===================

ECO
---

::

  sram_clocks: 101 local clock buffers for 261 registers beyond 250 um of their driver
  eco: design step, 494 cells added or resized, 1257 nets to route again
  slew_repair: 477 nets over a slew or capacitance limit, 477 buffered (457 with all loads), 0 left alone, 0 pins not found
  eco: slew step, 477 cells added or resized, 954 nets to route again
  eco: hold step, 1213 cells added or resized, 2404 nets to route again

The three steps took about two hours on eight threads, beside other runs for part of it. Each step routes its nets and then repeats detailed routing for each antenna round.
The hold margin more than tripled the hold buffers (1,213 against 348).

Slow-corner slew misses fell from 2,000, as many as the report lists, to 242.
Of those, the worst are fanout buffers whose input net the hold step loaded after the slew step had judged it (``fanout15648/A``, 2.90 ns), and ``u_rule1``'s address pins, whose Liberty limit is 0.595 ns.

Clock tree
----------

The placement of r16 gave 101 local clock buffers where r15 had 68.
Skew fell by 0.2 ns at each corner and passes at the fast one, but the mean insertion delay rose to 2.912 ns, over the target of 2.7 +/- 0.15 ns.
Four SRAM clock pins kept their lead nets because the earlier net would have to cross an SRAM, and three of the leads ended under 0.2 ns.

Sign-off
--------

26 checks pass, among them drc, lvs, antenna, rtl, gatesim, mutants (29 of 30, control logic 20 of 20), goals and faults.
Slack, electrical and clocks are open.
The run's verdict was ``SIGNOFF FAIL``, because the pending list that it read still held rows for hold, recovery and capacitance, which r16 meets, and sign-off fails a row that matches nothing.
With the pending list rewritten at r16's figures, ``signoff run signoff/dpi.toml --only slack,electrical,clocks`` on r16's build reads all three as open:

::

  SIGNOFF PARTIAL dpi (not signed off): 0 passed; open: slack, clocks, electrical

The worst setup path now runs from the framer's inverted word copy into the aligner's service register (``u_framer.fr_word_n[2]`` to ``u_aligner.svc0[1]``, -8.82 ns).
At the typical corner only 20 endpoints miss.
The mutant that survived, ``rtl/dpi_aligner.sv:345`` in the aligner's count flags, is the one that the S7comm case added after this run catches on r15's mutated netlist.
Power is 61.8 mW on the sustained workload, static IR drop 0.16% on VSS and 0.14% on VDD.

The own checks: ``check-final`` (94 items), ``scan-shift-final`` and ``xcheck`` pass; ``check-clock`` fails on skew at the slow and typical corners, on the mean insertion delay and on three SRAM leads.
