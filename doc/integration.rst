Integration notes
=================

These notes are for you if you place ``dpi`` in the chip.
The block's behaviour is in the interface specification, and its floorplan and clocking in the design plan.

Resets
------

Reset the flow classifier and the packet buffer whenever you reset this block with ``rst_core_n``.
The block drops the segments in flight at a core reset and treats the next beat it accepts as the first beat of a segment.
A classifier that resumed in mid-segment would therefore shift every later verdict onto the wrong segment.

``rst_cfg_n`` may be asserted alone at any time.
The access in progress is then dropped, or completed with no acknowledge, never performed with other data.

Clocks
------

``clk_core`` (125 MHz) enters at the south-west corner and ``clk_cfg`` (50 MHz) on the south edge.
The two are asynchronous.
Both trees are built to a mean insertion delay of 2.7 ns at the slow corner with at most 0.6 ns of skew, so that the block's port registers line up with neighbours balanced to the same figure.
The port budgets count from that mean arrival.
In the present layout clk_core's mean is 2.873 ns with 1.147 ns of skew at the slow corner (the own clock check), and its port registers lie within 0.499 ns of their mean of 2.938 ns (sign-off's port skew item, run r26).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Clock
     - Budget, base
     - Budget, second revision
   * - intake ``in_*``
     - ``clk_core``
     - 3.2 ns
     - 4.0 ns
   * - verdict ``vd_*``
     - ``clk_core``
     - 3.6 ns
     - 4.4 ns
   * - event ``ev_*``
     - ``clk_core``
     - 4.0 ns
     - 4.0 ns
   * - register port ``cfg_*``
     - ``clk_cfg``
     - 9.0 ns
     - 9.0 ns
   * - scan ``scan_*``
     - test clock, 40 ns
     - 10 ns
     - 10 ns

Drive every input with the strength of ``sg13g2_buf_4`` or less, and keep each output's load near 10 fF.

The present layout does not meet 125 MHz at the slow corner.
Its worst setup paths lie inside the block, in the aligner's word walk, and miss by 1.61 ns at the slow corner. The typical and fast corners meet the clock (run r26).
In run r16, of the paths across the block's edge only ``ev_ready`` into the event queue's count missed its budget, by 0.08 ns at the slow corner; the paths across the edge were not read out of r26 one by one.

Revisions and views
-------------------

The block comes in two revisions with the same RTL, clock tree, SRAMs and grid.
The second revision is an ECO on the base's routed database (``eco/eco.tcl``).
Its event pins lie on the north third of the east edge, and its intake and verdict budgets are those of the second revision in the table under Clocks.
Every other pin is where the base has it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Base
     - Second revision
   * - Folder
     - ``build/views``
     - ``build/views/eco``
   * - GDS, netlist, SPEF
     - ``dpi.gds``, ``dpi.v``, ``dpi.spef``
     - ``dpi.gds``, ``dpi.v``, ``dpi.spef``
   * - LEF abstract
     - ``dpi.lef``
     - ``dpi.lef``
   * - Timing views, one corner each
     - ``dpi_slow.lib``, ``dpi_typ.lib``, ``dpi_fast.lib``
     - ``dpi_slow.lib``, ``dpi_typ.lib``, ``dpi_fast.lib``
   * - Constraints
     - ``dpi.sdc``, a copy of ``constraints/dpi.sdc``
     - ``dpi.sdc``, the same file with the second revision's budgets (made from ``eco/dpi_eco.sed``)
   * - Pin placement
     - ``dpi_pins.csv``
     - ``dpi_pins.csv``

``make views`` writes the base's views, and ``make eco-views`` the second revision's and both pin tables.
A pin table lists each signal pin with its direction, edge, layer and position in um along that edge (y on the west and east edges, x on the north and south edges).
West and east pins are on Metal3 and north and south pins on Metal4, each 0.3 um wide on its track.
The supply pins are the TopMetal1 straps over the core, as described under Power.

In the second revision the 66 event pins run north from ``ev_valid`` at y = 1,493.10 um, then ``ev_ready`` and ``ev_data[0]`` to ``ev_data[63]`` at 1,711.50 um, 3.36 um apart, which ends 50 um short of the north-east corner.
Their order is that of the base's north row, which ran west to east towards the same corner.
The verdict pins stay on the east edge around the policy channel, from y = 930.30 to 1,041.18 um.

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in operation.
Scan uses nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk_core`` and ``scan_in[8]`` to ``scan_out[8]`` on ``clk_cfg``.
In the scan modes both clocks run at 40 ns and ``test_mode`` takes each reset straight from its pin.

Power
-----

The block's supply pins are its TopMetal1 vertical straps.
Feed them where your TopMetal2 straps cross them, and leave TopMetal2 over the block to the chip.
The block keeps its own static drop within 3% per rail, which is its share of the chip's budget.
That figure assumes east-west TopMetal2 straps of each rail every 201.6 um across the block, with VDD and VSS 100.8 um apart.
Wider spacing raises the drop, so tell the block's owner if your grid is sparser.
Signals use Metal1 to Metal5 only.
