006 SRAM clocks on ungated branches, slew repair on the global routes
=====================================================================

The run went on from the placement of run 005 (same synthesis and RTL) with
the two fixes that run 005 called for: SRAM clock buffers hang only from
branches that reach ``clk`` through buffers alone, and slew and load are
repaired on the global routes before timing. ``make route`` and then
``make gds`` rebuilt the clock tree, routing, fill and GDS, and the timing and
layout groups of the sign-off ran as before.

Flow figures
------------

.. code-block:: text

   worst_slack_ps 22.5
   tns_ps 0.0
   horizontal_loop_slack_ps 32.2
   hold_wns_slow_ps 20.1
   hold_wns_fast_ps 4.9
   cell_area_um2 9851.0
   utilization_pct 57.23
   cells 59962
   router_markers 8

All ten SRAM clock buffers now trace back to ``clk`` through tree buffers
alone. The global route ended without overflow, its fullest gcell at 117%.
The eight markers are still those between the abutting SRAMs.

Sign-off
--------

.. code-block:: text

   FAIL  placement    3 of 4 items passed
           fail legal: check_placement: placed in rows (48): TAP_TAPCELL_ROW_316_4947, ...
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 15 pins over; worst u_up.sx_cost[64]$_DFF_P_/SE 0.3207 ns (at most 0.32), ...
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.491 % (at most 3), 24.4 mV at hold16012 (217.053, 62.37)
           fail drop/VSS: 3.3831 % (at most 3), 23.7 mV at hold17269 (217.107, 62.1)
   FAIL  exceptions   2 of 3 items passed
           fail reasons: 1 of 10 exceptions have no reason ...: set_false_path at constraints/sgm_engine.sdc:126
   PASS  slack, clocks, routing, grid, macros, parasitics, corners, constrained, sdc

The workload now passes on the final netlist (10,240 results, no mismatch),
so power and IR drop have figures for the first time: 127.2 mW in all, of
which 89.3 mW in the SRAMs, 5.6 mW in the clock and 1.4 mW leakage.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 004
     - run 005
     - run 006
   * - setup slack, SS
     - +104.3 ps
     - +113.5 ps
     - +93.1 ps
   * - hold slack, FF
     - +10.8 ps
     - +8.8 ps
     - +10.7 ps
   * - clock skew
     - 29.4 ps
     - 32.7 ps
     - 29.5 ps
   * - port skew
     - 15.5 ps
     - 20.7 ps
     - 19.4 ps
   * - clock slew
     - 33.0 ps
     - 31.0 ps
     - 32.6 ps
   * - workload on the final netlist
     - fails
     - fails
     - passes
   * - static drop, VDD
     -
     -
     - 3.49%

Diagnosis
---------

The slew misses are 15 scan enable pins of the ``up`` unit and the check on
one leaf of the scan enable tree, 0.65 ps over the 320 ps limit at SS. The
flow's slew repair leaves that net alone, since ``scan_en`` is held by case
analysis in both modes, so the fix belongs to the scan stage, which builds
the tree (fewer enables on a leaf or a stronger leaf buffer).

Only 155 of 774,904 supply pins drop more than 3%, all within a few microns
of (217, 62) um, where the rows end at the west face of column 4's south SRAM
(up SRAM 2) and its hold buffers and write registers crowd. Every other 20 um
square stays under 2.8%. The SRAM power that the sign-off counts is Liberty's
own plus the 6 mW and 1 mW that the configuration adds to each macro, so the
SRAMs stand at 89.3 mW where the specification takes 55 mW. The grid near
that pin face, and whether the SRAM power is counted twice, were passed on.

The exception without a reason lies in a constraints line changed while this
run was checked, and was passed on.

Decks
-----

The decks then ran on the same GDS with
``signoff run signoff/sgm_engine.toml --only drc,lvs -j 6``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 347 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
   PASS  drc          3 of 3 items passed, 1751 s
           note: the deck ran on 137 of the die's 684 windows; --seed draws others
           note: 55033 markers lie in 13 rules that stock blocks break too, and are not judged

What was not checked
--------------------

DRC saw 137 of the 684 windows of the die. The SRAMs are black boxes in both
decks, since the kit has no layout for them. The equivalence of the final
netlist with the RTL was not checked, and the function group of the sign-off
was not run here.
