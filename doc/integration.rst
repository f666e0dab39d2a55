Integration notes
=================

``sgm_engine`` is delivered as one flat hard macro. The processor places two
copies, one for each stereo pair. This page lists what the chip must provide
around the macro and what it receives.

Views
-----

``make handoff`` writes the views below from the routed database. The figures
of the current layout are in ``runs/`` and in the README.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/flow/handoff/sgm_engine.gds``
   * - abstract
     - ``build/flow/handoff/sgm_engine.lef``
   * - netlist
     - ``build/flow/handoff/sgm_engine.v``
   * - timing, SS and FF
     - ``build/flow/handoff/sgm_engine_SS.lib``, ``build/flow/handoff/sgm_engine_FF.lib``
   * - parasitics
     - ``build/flow/handoff/sgm_engine.spef``
   * - constraints
     - ``constraints/sgm_engine.sdc``
   * - pin order
     - ``flow/pins.tcl``, as described in :doc:`floorplan`

The timing views are written in one session for each corner, from the
constraints without the port driving cells, so that the fast view keeps its
own clock-to-output delays.

Placement and pins
------------------

The macro is a rectangle about 2:1, long side west to east. The stream pins
face the rectify-and-warp block on the west edge, the result pins face the
post-filter across the channel on the east edge, and the AHB-Lite, clock,
reset and test pins are on the north edge. Signals use M2 to M7 inside the
macro. M8 and M9 carry only ``VDD`` and ``VSS``, and their straps are the
supply pins, which the chip's grid must reach from above.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``clk``
     - 1.188 GHz, eight times the 148.5 MHz pixel clock; the chip balances the
       macro's mean register arrival to its own tree
   * - ``hclk``
     - 400 MHz fabric clock, asynchronous to ``clk``
   * - ``rst_n``
     - asserted for at least eight ``clk`` cycles, released synchronously to
       ``clk``
   * - ``hresetn``
     - asserted for at least eight ``hclk`` cycles, released synchronously to
       ``hclk``
   * - ``test_mode``, ``scan_en``
     - 0 in functional operation; both resets are pulsed after ``test_mode``
       falls

Port delays count from the mean clock arrival at the macro's registers, so
the macro's insertion delay does not enter the budgets at the chip level. The
port registers are kept within 30 ps of that mean.

Budgets at the boundary
-----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside the macro
   * - ``px_*``
     - at most 380 ps, since the warp block abuts
   * - ``res_*``
     - at most 420 ps, across the channel to the post-filter
   * - ``ahb_*``
     - at most 1.25 ns each way

Power
-----

The static IR drop limit of 3% of the supply applies to the macro alone, since
it is the only level of this block. A chip that places the macro under its own
grid shares the 3% between the chip grid and the macro grid, because the drops
add. The IR analysis takes 6 mW for each 256x256 SRAM and 1 mW for the 256x64.

Test
----

Sixteen scan chains run on ``clk`` and one on ``hclk``, between ``scan_in`` and
``scan_out`` of the same index. Both clocks shift at 10 ns with ``test_mode``
and ``scan_en`` at 1. ``SDFHx1`` has only an inverted output, so a chain may
invert its data; the chain order and polarity are written by the scan stage
of the flow.
