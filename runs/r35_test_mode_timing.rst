r35: crossings and scan_en timed in the test modes
==================================================

Run r35 is ``make cts FLOW_THREADS=8`` from a clean checkout of commit cebad2e into an empty build folder, on the RTL of release 1.0.
It judges two changes to the constraints at the clock tree, before the RTL changes that followed.

Cause
-----

In shift and capture both clocks run at 40 ns with one waveform, so the timer relates them, but the constraints false-pathed hold between ``clk_core`` and ``clk_cfg`` in every mode.
The crossing paths of the held register-port buses (``read_hold`` to ``cfg_rdata``, ``hold_addr``, ``hold_we`` and ``hold_wdata`` to the access registers, and the first stages of both synchronizers) had no hold check in capture, where a tester may pulse both clocks in one cycle.
``scan_en`` was held by case analysis in shift and capture and false-pathed for setup in the flow's mode, so its paths from the port to every scan flop and clock gate were timed in no mode.

Fix
---

The 8 ns bounds on the crossings now apply in the functional and flow modes only, and the hold false paths in the functional mode only.
The flow's 8 ns and 20 ns clocks share the edge at 0, so its hold repair after the tree and in the routed ECO meets the crossing hold that capture checks.
Capture mode now holds only ``test_mode``, so ``scan_en`` is timed from its port at 40 ns with the scan ports' 10 ns budget, for setup and hold, beside the functional and scan inputs.
The flow's own mode keeps ``scan_en`` and ``test_mode`` out of its 8 ns setup check, because both change only at the tester's period.

The hold repair after the tree found the crossings among its 183 endpoints (``4_1_cts.log``)::

    [INFO RSZ-0046] Found 183 endpoints with hold violations.
           40 |       0 |      42 |            0 |    +0.0% |  -0.035 |  -1.681 | u_cfg.hold_addr[11]$_DFF_P_/D
          120 |       0 |     136 |            0 |    +0.1% |  -0.005 |  -0.031 | u_cfg.hold_wdata[26]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 201 hold buffers.

Figures
-------

Capture and shift mode on ``4_cts.odb``, with the flow's wire estimate (clock wires as Metal4) and the 5% derates:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
   * - Hold, ``clk_cfg`` to ``clk_core`` (``u_cfg.ctx_wdata``)
     - +0.19 ns
     - +0.03 ns
   * - Hold, ``clk_core`` to ``clk_cfg`` (``u_cfg.cfg_rdata``)
     - +0.45 ns
     - +0.14 ns
   * - ``scan_en`` setup, capture
     - +20.7 ns
     - +26.0 ns
   * - ``scan_en`` hold, capture
     - +1.43 ns
     - +0.41 ns

Read with the platform's mixed clock wire figure instead, the same ``ctx_wdata`` paths miss hold by 0.43 ns at the fast corner, because the ``clk_core`` branch to the access registers then arrives 0.63 ns after the ``clk_cfg`` branch to the held bus.
The margin at the fast corner is the repair's 0.03 ns, so the routed figure rests on the routed ECO's hold step and on sign-off's extraction, which this run did not reach.
Functional timing is unchanged: placement's own report reads -0.49 ns, as in r33.
