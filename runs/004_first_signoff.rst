004 first routed layout and its timing and layout sign-off
==========================================================

``make gds`` rebuilt the design from synthesis with the RTL of the working
tree at the time (44,484 cells after synthesis) and took it through the clock
tree, routing, fill and the GDS merge. The timing and layout groups of the
sign-off then ran on ``final/sgm_engine.def`` with
``signoff run signoff/sgm_engine.toml --only timing,layout -j 6``.

Flow figures
------------

The routed summary, on extracted wires under the router's aim:

.. code-block:: text

   worst_slack_ps 25.5
   tns_ps 0.0
   horizontal_loop_slack_ps 32.6
   hold_wns_slow_ps 21.2
   hold_wns_fast_ps 3.7
   cell_area_um2 9810.2
   utilization_pct 57.17
   cells 60148
   router_markers 8

The eight markers are those of run 003, between the abutting SRAMs. The global
route left one gcell edge two tracks over its reduced capacity, at (212.0,
87.2) um, the mouth of column 4's stack gap, with free tracks beside it.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   FAIL  placement    3 of 4 items passed
           fail legal: check_placement: placed in rows (48): TAP_TAPCELL_ROW_316_6211, ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 60 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
   ERROR power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
           MISMATCH at 1777.883 ns: edge 2112: got ... change=1f cv=0, expected seq 258 ... change=14 cv=0
   ERROR ir           0 of 1 items passed
   SIGNOFF FAIL sgm_engine (not signed off): 10 passed; failed: placement, power, ir, electrical

The grid, macros, parasitics, corners, sdc, constrained and exceptions checks
passed, and the router's checker found no marker (the obstructions between
SRAMs are not judged there). Sign-off read setup at SS +104.3 ps, hold at FF
+10.8 ps, SS +28.4 ps and TT +17.5 ps, clock skew 29.4 ps, port skew 15.5 ps
and a clock slew of 33.0 ps.

Diagnosis and fixes
-------------------

The placement check fails on 48 taps that stand in the placement blockages
between stacked SRAMs. They come from the floorplan, which places taps after
it makes the blockages, and the fix was passed on.

The electrical check wants a buffer at each switching port. Placement under
the router's aim leaves ports without one where the constraints give their
outside, so the clock tree script now buffers every input and output port
before the tree is built.

The workload fails on the final netlist in its change results from pixel 258
on, with the right latency (420 cycles) and cadence. The RTL bench had passed
the same workload shortly before on an RTL that may differ from the one that
was synthesized, and the cost unit and horizontal path were changed again
while this run was routed. A simulation of the synthesized netlist with the
kit's RVT cell models, renamed for the other thresholds, failed in another way
(no result at the due edge), which points at that set-up rather than at the
netlist. The fault was not narrowed down in this run (see run 005). Power and IR drop
have no figure until the workload passes on a netlist.

The hold repair on the global routes padded 180 ends that met hold but missed
its 5 ps margin, with 2,593 buffers and 1,158 resized cells. Since sign-off
read hold at FF 7 ps better than the flow (+10.8 against +3.7 ps), that repair
now runs without a margin.

What was not checked
--------------------

DRC and LVS were not run. The equivalence of the synthesized and final
netlists with the RTL was not checked in this run.
