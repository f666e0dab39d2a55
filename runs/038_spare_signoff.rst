038 release 1.2: signed off
===========================

The layout with a clock buffer for each cluster more than 40 um from its
leaf (working build of commit 3ae2b50) ran ``signoff run
signoff/sgm_engine_spare.toml --record -j 8`` once, in 23 min, and ended in
SIGNOFF PASS with 31 checks passed. ``--record`` wrote release 1.2's rows into
``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt lock size bench coverage design structure equiv placement
         grid gatesim crossings lvs parasitics electrical slack corners rtl
         power macros frozen exceptions constrained clocks sdc mutants ir
         routing drc goals faults
   N/A   antenna levels record
   PASS  frozen       16 of 16 items passed
   PASS  goals        18 of 18 items passed, 0 s
   PASS  faults       1 of 1 items passed, 186 s
   SIGNOFF PASS sgm_engine_spare: 31 passed; not applicable: antenna, levels, record
   figures: setup_slack_ns=0.10779 hold_slack_ns=0.010014 power_mw=127.18 cells_added=927
            cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=172
            release_1_1_nets_rerouted=42 ir_drop_pct=1.90

Against release 1.1's sign-off (runs 015 and 016), on each one's extraction
(``make spare-paths-compare``; ``runs/038_worst_paths.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, all paths
     - +108.0 ps
     - +107.8 ps
   * - hold at FF / SS
     - +10.0 / +28.8 ps
     - +10.0 / +28.8 ps
   * - horizontal loop at SS
     - +109.7 ps
     - +109.7 ps
   * - ``px_`` inputs, ``res_`` outputs at SS
     - +139.2, +211.7 ps
     - +138.2, +212.3 ps
   * - AHB inputs, outputs at SS; hold at FF
     - +764.6, +640.2; +16.2, +61.1 ps
     - +763.9, +640.9; +16.6, +60.6 ps
   * - into the SRAMs, SRAM read at SS (estimates)
     - +217.0, +399.5 ps
     - +217.0, +399.5 ps
   * - ``applied`` crossing into ``clk`` (reported)
     - +342.9 ps
     - +339.3 ps
   * - port registers from the mean arrival
     - 17.9 ps
     - 17.5 ps
   * - power; static drop
     - 126.82 mW; 1.90%
     - 127.18 mW (+0.28%, leakage 1.41 mW); 1.90% (13.3 mV)
   * - cells routed, SLVT share
     - 60,450, 14.8%
     - 61,377, 14.5%

Every judged group lies within 1.0 ps of release 1.1's. The crossing from
the ``applied`` registers of ``hclk`` into ``clk`` lost 3.6 ps of its
342.9 ps, since both ``hclk`` clusters hang on the leaf of those registers;
it is reported and not judged. The sign-off's clock skew over all registers
is 95.8 ps, since the spare flops behind the clock buffers arrive later than
the functional registers; the port registers stand 17.5 ps from the mean.

Spare figures (``build/spare/reports``): 59 clusters, 915 spare cells and
12 clock buffers, every cell of release 1.1 within 27.4 um of a cluster
(``make spare-coverage``), 148 spare clock pins on 42 leaves, 130 connections
to a leaf with a median of 3.8 um and 12 clusters behind their own buffer up
to 89.8 um from their leaf; the router's check of the whole layout found no
violation. The abstract, pin table and chain table of ``views-1.2/`` equal
release 1.1's byte for byte.

The project's checks on the same build (``make spare-netlist-checks
spare-targets``): scan shift passes on 17 chains with 14,196 flops and the
927 spare cells of the table out of the chains with their inputs tied low;
the copy with ``spare_centre_01_flop_0``'s ``SI`` open fails as it must;
the four-state reset check passes on the final netlist and fails on its
damaged copy; the targets pass (SLVT 14.5%, port registers 16.5 ps at SS
under the flow). ``make spare-coverage-test``, ``verdict-test`` and
``spare-paths-compare-test`` fail their bad inputs.
