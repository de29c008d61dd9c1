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
Commit 131b77d holds the intake's first mend for a denial made while a held ``SESSION`` write crosses to the core (20 full entries of denials) and the fix above.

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

Global routing's setup repair stopped the stage twice at the same move, with GRT-0232 for one gcell over capacity by one track at (1036.8, 936.0) um, on a placement whose first route had needed six extra rounds to clear its overflow::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  [WARNING EST-0165] Exception during parasitic update: GRT-0232.

``-allow_congestion`` in ``GLOBAL_ROUTE_ARGS`` reached only the stage's first route (commit 6baed2f), because ``global_route`` sets the flag anew on every call and the stage's own ``-end_incremental`` after design repair cleared it.
The hook before global routing now wraps the command so that every call of the stage allows congestion (commit b1e5145), and the route target lists the gcells left over from the stage's congestion reports.
With it, r37's repair went past the move that had stopped it and had reached -1.212 ns (TNS -245.8 ns as the repair counts it) after 1,223 moves, when r37 was stopped, since its RTL was no longer the present one.

Run r37's placement, like CI's of the same RTL, filled 53.0% of the core (1,157,999 um2 of cells and 1,245,441 um2 of SRAMs), over the floorplan check's 52% +- 1, against 52.5% for commit 2664c13.
The 20 full entries cost 180 flops and twenty comparators.
Commit 4bd9579 keeps 20 mark bits, a count of them and the session-directions of the last four denials (57 flops, four comparators), and a write that meets more than four denials in the window keeps both blocked bits of its session.

``make lockstep`` on r37's synthesized netlist first failed every run on 152 registers of the history, while every output agreed: synthesis had packed the 20 entries of 8 bits into five words of 32 bits, which the lockstep bench paired with RTL bits that do not exist.
With the pairing read from the netlist's word width (commit 2b9f3d9) it passes (``runs/r37/lockstep.txt``: 8,992 registers, 12 of 12 runs), and ``make lockstep-fault`` on the same netlist still fails 9 of 12 runs and names ``u_verdict.seg_denied``.

Run r38
-------

Run r38 is the same command from a clean checkout of commit 4bd9579, which holds the smaller history.
Its placement fills 52.5% of the core (1,135,736 um2 of cells), within the floorplan check's 52% +- 1, but reads -1.266 ns (TNS -109.7 ns over 212 endpoints, ``make placed-timing``).
Placement's last repair round, which removes, sizes, swaps, clones and splits without buffering, took it there from -0.805 ns::

         0* |       0 |       0 |      403 |      0 |     0 |    +0.0% |   -0.805 |      -73.8 |      -42.5 |    143 | u_aligner.live\[269\]$_DFFE_PN0P_/D
      final |      15 |      59 |      403 |      0 |   136 |    +0.0% |   -1.266 |      -94.0 |     -110.1 |    212 | u_aligner.live\[269\]$_DFFE_PN0P_/D

The same round had made the worst path worse in r36 (-0.567 to -0.632 ns) and r37 (-0.684 to -0.720 ns), trading it for the total, so commit 5342af1 leaves it out, and r38 was stopped in the tree's stage.

Run r39
-------

Run r39 is the same command from a clean checkout of commit 5342af1, the present RTL and flow.
Its synthesized netlist equals r38's apart from the source paths in its attributes, and its placement up to repair equals r38's (``3_4_place_resized.odb`` is the same file).

=====================================  =========================  ==========================
Figure                                 r36 (commit 2664c13)       r39 (commit 5342af1)
=====================================  =========================  ==========================
Placed, slow corner (placed-timing)    -0.635 ns, TNS -75.9 ns    -0.805 ns, TNS -42.5 ns, 143 endpoints
Utilization, placed                    52.5%                      52.5%
Tree, before / after its setup repair  -0.841 / -0.809 ns         -0.956 / -0.972 ns
Chain buffers taken out after it       none                       30
Hold buffers after the tree            161                        206
=====================================  =========================  ==========================

The placed worst path is the aligner's walk, from ``u_aligner.hist_nz_all[2]`` to ``u_aligner.live[269]``.

.. image:: r39_placed_units_small.png

r39's placement coloured by unit, written by ``make unit-image DPI_DB=build/flow/placed.odb`` in r39's checkout.

Global routing began its repair at -1.351 ns (r36: -1.964 ns, the trial: -1.418 ns, r37: -1.512 ns), with no gcell over capacity once its first route had run seven extra rounds.
The repair ended at -1.063 ns over 411 endpoints (TNS -158.6 ns as it counts it) after 2,299 s, against r36's -1.240 ns over 768 endpoints (TNS -194.0 ns), and its hold repair added 57 buffers (r36: 82).
r39 wrote its global-routing database and was stopped in detailed routing by the end of its working session.
It was not taken up again, because the next RTL change, the intake's history of a held ``SESSION`` write, changes its netlist, so r39 has no routed figures and no sign-off.
