Integration notes
=================

``dpi`` sits between the flow classifier and the packet buffer of the firewall chip.
It is a hard block of 2,626.56 by 1,761.48 um in IHP SG13G2, with its signal pins on Metal3 and Metal4 at the die edge and its supply pins on TopMetal1.
These notes are for you if you place it in the chip.
The behaviour at the ports and registers is in the interface specification, and the floorplan and clocking in the design plan.

Revisions
---------

The block comes in two revisions that share the RTL, the floorplan and the SRAM placement.
The second revision, the ECO revision, changes only the budgets of two interfaces and the edge of the event pins.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base revision
     - Second revision
   * - Intake budget, ``in_*``
     - 3.2 ns
     - 4.0 ns
   * - Verdict budget, ``vd_*``
     - 3.6 ns
     - 4.4 ns
   * - Event pins, ``ev_*``
     - north edge, east end
     - north third of the east edge

Every other pin, budget, clock target and supply rule is the same in both.
The figures on this page were measured on run r36, the layout of the RTL of commit 2664c13, whose second revision is its ECO on the same routed base. No layout of the present RTL has been signed off.

Pins
----

Each revision's exact pin positions are in the pin table that ``make views`` writes with that revision's views, in a ``pins.*`` file under ``build/views/``.
Take positions from that table, because the summary below gives only edges and order.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 48

   * - Interface
     - Edge
     - Layer
     - Place
   * - intake ``in_*``
     - west
     - Metal3
     - Centred on the channel between ``u_ctx_parse`` and ``u_ctx_seq``, 1.68 um pitch.
   * - verdict ``vd_*``
     - east
     - Metal3
     - Centred on the policy channel between ``u_rule1`` and ``u_rule0``, 3.36 um pitch.
   * - event ``ev_*``, base
     - north
     - Metal4
     - Ending 50 um short of the north-east corner, 3.36 um pitch.
   * - event ``ev_*``, second revision
     - east
     - see its pin table
     - North third of the east edge.
   * - ``clk_core``, ``rst_core_n``
     - south
     - Metal4
     - From x = 50 um, 10.08 um apart.
   * - ``clk_cfg``, ``rst_cfg_n``
     - south
     - Metal4
     - 60 um east of ``u_carry3``, 10.08 um apart.
   * - register port ``cfg_*``
     - south
     - Metal4
     - 30 um east of ``clk_cfg``, 3.36 um pitch.
   * - test ports
     - south
     - Metal4
     - 20 um east of the register port, 3.36 um pitch.

West and east pins are 0.8 by 0.3 um, and north and south pins 0.3 by 0.8 um, each on a routing track.

Clocks
------

``clk_core`` (125 MHz) and ``clk_cfg`` (50 MHz) are asynchronous to each other.
Both trees are built to a mean insertion delay of 2.7 ns at the slow corner, with at most 0.6 ns of skew over every flop and SRAM clock pin.
Balance the neighbours' trees to the same 2.7 ns, because the port budgets below assume that both ends of a path are clocked at the mean arrival.

The present layout does not meet these targets for ``clk_core``.
The figures below are run r36's, from the own clock check (``make check-clock``, every sink, SRAMs included) and from sign-off's port skew item (port registers only).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, run r36
     - Target
     - ``clk_core``
     - ``clk_cfg``
   * - Mean insertion delay, slow corner
     - 2.7 +/- 0.15 ns
     - 2.730 ns
     - 2.752 ns
   * - Mean insertion delay, typical / fast corner
     -
     - 1.777 / 1.237 ns
     - 1.750 / 1.200 ns
   * - Skew over every sink, slow / typical / fast
     - at most 0.6 ns
     - 0.794 / 0.564 / 0.414 ns
     - 0.054 / 0.041 / 0.025 ns
   * - Port register spread, slow corner
     - 0.5 ns (``clk_core``), 0.6 ns (``clk_cfg``)
     - 0.147 ns about a mean of 2.730 ns
     - 0.033 ns about a mean of 2.752 ns

In r36, at the slow corner, the port register furthest from the mean was ``u_cfg.rule_rd[42]`` at 2.583 ns, and every port register lay within 0.5 ns of the mean.
The ``clk_core`` skew runs from the clock pin of the carry memory ``u_carry3`` (2.189 ns) to the register-port register ``u_cfg.rule_hi[2]`` (2.983 ns), and it does not touch the functional ports.

Port budgets
------------

A budget is the part of the clock period that belongs to the logic outside the block.
It counts from the mean clock arrival at the block's registers, as the constraints (``constraints/dpi.sdc``) set it.
For an input, your register's clock-to-output and your wires to the pin must fit in the budget after that mean arrival, and the block uses the rest of the period.
For an output, the block delivers the signal at the pin by the period less the budget, and your wires and your register's setup must fit in the budget.
Hold counts from the same mean arrival, with a minimum delay of zero outside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 17 17

   * - Interface
     - Clock
     - Period
     - Budget, base
     - Budget, second revision
   * - intake ``in_*``
     - ``clk_core``
     - 8.0 ns
     - 3.2 ns
     - 4.0 ns
   * - verdict ``vd_*``
     - ``clk_core``
     - 8.0 ns
     - 3.6 ns
     - 4.4 ns
   * - event ``ev_*``
     - ``clk_core``
     - 8.0 ns
     - 4.0 ns
     - 4.0 ns
   * - register port ``cfg_*``
     - ``clk_cfg``
     - 20.0 ns
     - 9.0 ns
     - 9.0 ns
   * - scan ``scan_*``, ``test_mode``
     - chain clock
     - 40 ns
     - 10 ns
     - 10 ns

The block was timed with every input driven by an ``sg13g2_buf_4`` and every output loaded with 10 fF.
A weaker driver or a heavier load takes time out of the budget.
The timing views carry no input drivers, so your own timing adds them once.

The present layout misses 125 MHz inside the block at the slow corner, by 0.998 ns in the aligner's word walk, and meets it at the typical and fast corners (run r36, both revisions).
The paths across the block's edge were not read out one by one in r36.

Resets
------

Reset the flow classifier and the packet buffer whenever you reset this block with ``rst_core_n``.
The block drops the segments in flight at a core reset and treats the next beat it accepts as the first beat of a segment.
A classifier that resumed in mid-segment would therefore shift every later verdict onto the wrong segment.
After the reset an initialization sweep of 512 cycles runs, during which ``in_tready``, ``vd_valid`` and ``ev_valid`` stay low and register accesses wait.

``rst_cfg_n`` may be asserted alone at any time.
The access in progress is then dropped, or completed with no acknowledge, never performed with other data.

Software rules
--------------

The driver must pause the block and let it drain before it reassigns a session to another connection, changes the hash seeds or reloads the rule table:

#. Set ``CONTROL.pause``. The intake stops at the next segment boundary.
#. Wait for ``STATUS.drained``, which says that every accepted segment's verdict is made (it may still wait for ``vd_ready``).
#. Make the writes (``SEQ`` and ``SESSION``, or the seeds and the rule table).
   Write ``SEQ`` of both directions whenever you change a session's protocol.
#. Clear ``CONTROL.pause``.

You can reopen a blocked session-direction under traffic by writing its ``SEQ`` and then ``SESSION`` with the unblock bit of that direction (bit 5 or 6).
Only the unblock bits clear a blocked bit, so a ``SESSION`` write that changes open, protocol or default action from a value read earlier leaves every block as it is, including one that a denial made after the read.
A write that sets or clears a blocked bit is acknowledged only after every segment accepted before it has its verdict, so a segment in flight behind a denial is dropped however soon the driver clears the bit (finding M1 of the design review).
A denial made after the write was presented keeps its bit, so an unblock can leave the direction blocked. That denial has its own event, and the direction stays blocked until software has handled it and writes the unblock again.
Like a ``SEQ`` write, such a write waits while the packet buffer holds ``vd_ready`` low, and so does every register access behind it.
A single rule may be written under traffic, because it changes in one memory cycle and each lookup sees either the old or the new rule (finding S4).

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
In capture both clocks may pulse in the same tester cycle, because every path between them is timed for setup and hold in the scan modes, as between registers of one clock.
``scan_en`` is timed from its port in capture mode with the 10 ns budget of the scan ports, and it may change up to 10 ns after the last shift edge and after the capture edge.

Power
-----

The block's supply pins are its TopMetal1 straps, 6 um wide, running the full core height.
There are 26 of each net, VDD at x = 85.68 um and VSS at x = 35.28 um and every 100.8 um east of those.
Leave TopMetal2 over the block to the chip, and feed each rail where your TopMetal2 straps cross the block's TopMetal1 straps of the same net.
Signals use Metal1 to Metal5 only.

The block's share of the static IR-drop limit is 3% per rail, and the chip's grid adds its own drop on top.
Its sign-off assumes east-west TopMetal2 straps of each net every 201.6 um, VDD 50.4 um and VSS 151.2 um above the core's lower edge, so that the rails are 100.8 um apart.
With that feed run r36's sign-off found 0.106% on VDD and 0.140% on VSS, both worst points in the east half.
Wider strap spacing raises the drop, so tell the block's owner if your grid is sparser.

Views
-----

``make views`` writes the hand-off views of the final database: Liberty timing models for the slow, typical and fast corners, an abstract LEF, the netlist, SPEF, SDC and GDS.
Their limits are these:

- The Liberty models are abstracts of the timing at the block's edge, each written in a session with one corner loaded. The paths inside the block are not in them, so the slow model does not show the block's own setup miss.
- The clock latency is folded into the Liberty models, with zero source latency, so they carry r36's tree as it is, including the ``clk_core`` spread above.
- The LEF is an abstract that blocks Metal1 to TopMetal1 over the whole block, and it holds no antenna values. Your antenna check therefore does not see the gates behind the block's inputs or the drivers behind its outputs, and the GDS must be checked for antennas at the chip level.
- The IR-drop figures rest on the assumed TopMetal2 straps above. The feed points in the sign-off configuration (184 on VDD, 192 on VSS) were generated for a smaller core, and ``scripts/power_sources.tcl`` run on r28's floorplan, which r30 and r32 share, gives 234 and 208. The analysis therefore left the easternmost TopMetal1 straps and the top VDD row unfed, so its figures err high, not low.
- Power (62.3 mW in run r36) is an estimate at the typical corner from the bench's sustained workload, not a worst case.
