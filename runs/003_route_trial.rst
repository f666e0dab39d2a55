003 clock tree, routing and fill on the first placement
=======================================================

The clock tree, global and detailed routing and fill ran on the placed
database of run 001, with the SRAMs one buffer ahead of the registers (run
002). The run judged the layer adjustments at global route and checked that
detailed routing closes before the flow went back to synthesis.

Global route
------------

Without adjustments the global route used 6 to 15% of each layer's tracks
(M2 6.0%, M3 12.2%, M4 15.0%, M5 6.7%, M6 11.1%, M7 7.5%) and ended without
overflow. Its fullest gcell, at (217.7, 78.7) um on the west face of column 4
where the pins of up SRAM 2 leave on M4, asked for 119% of what detailed
routing fills with ease, and 0.8% of the die was above 100%. With half of M2,
a third of M3, a fifth of M4 and a tenth of M5 to M7 held back for pin access,
vias and the supply straps, the mean use rose to 12.6% and the route still
converged without overflow, with the same fullest spot at 117% and 0.5% of the
die above 100%. Setup read +2.5 ps and hold −2.4 ps on these routes before
repair.

Detailed route
--------------

Detailed routing on 8 threads closed to eight markers, all of them one kind:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_up.u_sram0.u_macro inst:u_upper_left.u_sram2.u_macro
           bbox = (118.5160, 94.1760) - (118.5300, 178.1760) on Layer M1

The same marker stands on M1 to M4 between the back-to-back SRAMs of columns
2 and 3 (x = 118.52 um) and of columns 4 and 5 (x = 251.30 um). The floorplan
rounds each column's width up to the site grid, 33.25 to 33.264 um, so the two
macros stand 14 nm apart and their obstructions break the spacing rule. The
fix belongs to the floorplan (abut them exactly or leave a legal gap) and was
passed on.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree, estimated wires
     - routed, extracted
   * - worst setup slack under the aim
     - +22.2 ps
     - +8.6 ps
   * - worst hold slack, SS and FF
     - +13.6 ps, +4.5 ps
     - +18.9 ps, +2.9 ps
   * - horizontal loop, worst setup slack
     - +26.7 ps
     - +27.3 ps
   * - cell area, taps included
     - 9,457 um²
     - 9,656 um²
   * - cells
     - 58,279
     - 60,552
   * - utilization
     - 56.95%
     - 57.27%
   * - router markers
     -
     - 8

What was not checked
--------------------

The sign-off was not run on this layout. The GDS was merged once to prove the
merge script, and not checked.
