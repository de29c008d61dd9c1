Shared tie cells: utilization at placement
==========================================

The floorplan check holds placed utilization, standard cells and SRAMs over the core, to 52% +- 1.
Runs r28, r30 and r32 placed at 52.9%, 53.7% and 53.4%, and r33, a clean-checkout run of the flow of r32, at 53.4% again.
The die is fixed, so the cells must shrink.

Where the area is
-----------------

``openroad`` on r33's placed database (``3_place.odb``), cell area by kind, in um2 (an own script, not committed; the figures are the placed database's masters and sizes):

==================  ==========
Kind                Area
==================  ==========
Flip-flops          563,023
Other logic         389,976
Buffers, inverters  166,217
Tie cells           56,384
All cells           1,175,601
SRAMs               1,245,441
==================  ==========

The 56,384 um2 of tie cells are 7,769 cells of 7.26 um2, 4.8% of the cell area and 1.2 points of utilization.
7,766 of them drive one pin each and three drive none, because the floorplan step's ``repair_tie_fanout`` gives every tied pin a tie cell of its own.
The pins are 5,648 reset pins of scan flops without a reset in the RTL (5,472 ``sg13g2_sdfrbpq_1``, 176 ``sg13g2_sdfrbpq_2``), since every flip-flop of the kit has a reset, and about 2,100 SRAM test and mask pins held constant.
The kit's tie cells carry no fanout or capacitance limit in their Liberty views.

The change
----------

``flow/tie_share.tcl`` lets each tie cell take over the loads of other tie cells of its kind within 40 um, up to eight loads, the kit's general fanout limit, and removes the others where they stand.
It runs last in the placement's repair session (``flow/place_repair.tcl``), so that no other cell moves and the repair sees the same netlist as before.
A timing query in the same session after the edits stopped with ``ORD-2008`` on a removed cell, so nothing follows it there; the clock tree step reads the database afresh.

Judged at placement
-------------------

=========================================  ====================  =======================  ======================
Figure                                     r33 placement         Sharing after global     Sharing after repair
                                                                 placement, then repair   (``tie_share.tcl``)
=========================================  ====================  =======================  ======================
Tie cells                                  7,769                 1,222                    1,233
Cell area                                  1,175,601 um2         1,128,103 um2            1,128,165 um2
Utilization                                53.4%                 52.4%                    52.4%
clk_core setup, slow corner (WNS, TNS)     -0.49 ns, -11.69 ns   -0.64 ns, -31.46 ns      -0.49 ns, -11.69 ns
=========================================  ====================  =======================  ======================

Setup is the worst slack and the total over both loaded corners with placement's wire estimates at sign-off's capacitance (``report_worst_slack``, ``report_tns``).
The middle column ran the placement steps from r33's pin placement with the sharing in the global placement's post script, at eight threads. Its netlist entered design repair and setup repair without 6,547 tie cells, and repair ended 0.15 ns worse, so the sharing moved after the repair.
The right column shares on r33's repaired placement. A legalization afterwards moved no cell, since cells are only removed.
Both columns come from the first version of the sharing, which also removed two tie cells on ports (below); the corrected version keeps those two, 14.5 um2.

``make check-floorplan`` on the middle column's placed database::

  check: FAIL pending: signoff/pending lists check-floorplan:utilization, which no longer fails
  check: 103 passed, 1 failed, 0 open

so the utilization row leaves ``signoff/pending``.

The port bug
------------

The first version of the sharing also took tie cells whose nets reach a port: three tie cells drive ``vd_data[16]`` to ``[18]`` directly.
It removed two of them with their nets, and ``dbNet_destroy`` took the ports ``vd_data[16]`` and ``vd_data[17]`` with the nets.
The CI rehearsal of that commit (cc52058) passed the floorplan, scan and four-state checks on its placement and failed sign-off's early check::

  FAIL  sdc          27 of 30 items passed, 128 s
          fail load/func: vd_data[0], vd_data[10], vd_data[11] and 13 more: 0 fF (above 0 and at least 10)

A tie cell whose net reaches a port is now left alone, and the sharing stops with an error if the port count changes.
On r33's placement, that version's edits give ``tie_share: 288 ports before the sharing, 286 after``, and the corrected one keeps 1,235 tie cells and all 288 ports.
Run r34, started on cc52058, was stopped in its global routing and started again on the corrected commit.

With the corrected commit (5c9dc6f), the CI rehearsal passed all nine steps in a clean clone, with the floorplan check at ``check: PASS utilization: 52.4% (cells 1128179 um2, SRAMs 1245441 um2), 52% +- 1 wanted`` and the early check passing.
Run r34, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of 5c9dc6f into an empty build, placed as r33 did (-0.49 ns, TNS -11.69 ns by placement's own report) with ``tie_share: 1232 of 7766 tie cells kept, loads within 40 um, at most 8 a cell``, the three tie cells on ports aside, and ``make check-floorplan`` on its placement passes 103 items with the same 52.4%.
