r37: the tree's repair chains, and the layout of the crossing mend
===================================================================

Cause
-----

Run r36's worst path at sign-off, from ``u_aligner.hist_nz_all[1]`` to ``u_aligner.live[259]``, ran through 27 buffers in series, each driving the next and nothing else, within 25 um of each other (``rebuffer47863`` to ``rebuffer47936``, mostly ``sg13g2_buf_1``). They took 2.6 ns of the path that missed by 0.998 ns::

     1    7.6521    0.0434    0.1819    4.2933 v rebuffer47936/X (sg13g2_buf_2)
     1    3.5350    0.0346    0.1062    4.3995 v rebuffer47935/X (sg13g2_buf_1)
     ...
     1   13.9072    0.0538    0.1338    6.9060 v rebuffer47863/X (sg13g2_buf_2)

Counted by stage on r36's databases (chains of five or more such buffers):

==============================  ==========  ===========  =======
Database                        Chains      Buffers      Longest
==============================  ==========  ===========  =======
3_place.odb                     0           0            3
4_cts.odb                       12          96           27
5_1_grt.odb                     13          99           24
5_route.odb (after the ECO)     14          106          24
==============================  ==========  ===========  =======

Placement takes such chains out after each of its repair rounds (``r25_repair_chains_removed.rst``), but the setup repair after the tree, in a session of its own, could still use ``sg13g2_buf_1`` and left its chains in place.

Fix
---

The tree's setup repair now leaves out ``sg13g2_buf_1`` and then takes out every buffer that it added and that only lengthens a chain, before hold repair. Buffers of earlier stages and of the clock trees stay. Global routing's repair also leaves out ``sg13g2_buf_1``. Placement finds its chains with the same procedure (``flow/chain_buffers.tcl``).

Trial from r36's placement
--------------------------

The tree and global routing were run again from r36's ``3_place.odb`` with the fix, at eight threads, beside other work.

================================================  ==============  ==================
Figure (the repair's own report, slow corner)     r36             trial
================================================  ==============  ==================
Tree, before its setup repair                     -0.841 ns       -0.841 ns
Tree, after its setup repair                      -0.809 ns       -0.769 ns
Chain buffers taken out after it                  none            70 (-0.773 ns)
Global route, before its repair                   -1.964 ns       -1.418 ns
Global route, after its repair                    -1.240 ns       -1.042 ns
================================================  ==============  ==================

Two further steps were tried in the same trial and are not kept.
A round of sizing, swapping, cloning and splitting after the tree's chains were taken out ended at -0.850 ns with a lower TNS, trading the worst path for the total.
Taking out the chains that global routing's repair strings (77 buffers) and a round of sizing after them took the worst path from -1.042 to -1.11 and then -1.18 ns, so chains on the global routes are left in.

Run r37
-------

Run r37 is ``make signoff THREADS=8 FLOW_THREADS=14 SIGNOFF_ARGS=--record`` from a clean checkout of commit 131b77d into an empty build folder: every flow step at fourteen threads, and sign-off at eight.
Commit 131b77d holds the intake's mend for a denial made while a held ``SESSION`` write crosses to the core (a history of the last 20 cycles of denials) and the fix above.
The bench passes for a write behind another access and after a register-port reset came later (commit 3e4c14e) and change only the bench.

=====================================  =========================  ==========================
Figure                                 r36 (commit 2664c13)       r37 (commit 131b77d)
=====================================  =========================  ==========================
Placed, slow corner (placed-timing)    -0.635 ns, TNS -75.9 ns    -0.719 ns, TNS -57.1 ns, 243 endpoints
Tree, before / after its setup repair  -0.841 / -0.809 ns         -0.977 / -0.973 ns
Chain buffers taken out after it       none                       33
Hold buffers after the tree            161                        264
=====================================  =========================  ==========================

The placed worst path is the aligner's walk as in r36, from ``u_aligner.hist0[22]`` to ``u_aligner.live[269]``, 25 cells and 8.15 ns at sign-off's capacitance with ideal clocks.
Its logic is what misses: the buffers that placement added on it take about 2.1 ns, and no chain is left on it.
An earlier start of r37 on the same flow, whose intake kept 16 cycles of denials, placed at -0.40 ns (TNS -3.5 ns); it was stopped when the bench showed that 16 cycles do not cover the first access after a register-port reset.
Its netlist differs from r37's by the longer history's 36 flops and the logic that reads them, and its placement removed chains by the same rule, so about 0.3 ns of the placed figure is the spread of placement itself.
