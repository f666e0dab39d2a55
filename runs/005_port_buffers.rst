005 port buffers and hold without margin on the global routes
=============================================================

``make gds`` rebuilt the design from synthesis with the RTL of commit 98fd45a,
which carries the fixes to the cost unit and the horizontal path (44,295 cells
after synthesis). The run carried the two fixes of run 004: every input and output
port gets a buffer before the clock tree, and the hold repair on the global
routes runs without margin. The timing and layout groups of the sign-off then
ran as in run 004.

Flow figures
------------

.. code-block:: text

   worst_slack_ps 27.6
   tns_ps 0.0
   horizontal_loop_slack_ps 44.0
   hold_wns_slow_ps 17.9
   hold_wns_fast_ps 4.0
   cell_area_um2 9864.7
   utilization_pct 57.25
   cells 59744
   router_markers 8

The global route ended without overflow. The port buffers added 142 input and
62 output buffers. The hold repair on the global routes found one end 0.8 ps
short and still added 2,063 buffers, so dropping the margin did not stop the
padding of ends that meet hold narrowly.

Sign-off
--------

.. code-block:: text

   FAIL  placement    3 of 4 items passed
           fail legal: check_placement: placed in rows (48): TAP_TAPCELL_ROW_316_4947, ...
   ERROR power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
           MISMATCH at 2096.159 ns: edge 2490: got ... disp=08 dv=1 ..., expected seq 321 ... disp=08 dv=0 ...
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst hold15138/Y 0.3277 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed

Sign-off read setup at SS +113.5 ps, hold at FF +8.8 ps, SS +23.6 ps and TT
+13.6 ps, clock skew 32.7 ps, port skew 20.7 ps and a clock slew of 31.0 ps.
The port buffer item now passes.

Diagnosis and fixes
-------------------

The RTL bench passed the same workload on the same RTL and cases (10,240
results, no mismatch), so the fault lay in the layout. Tracing each SRAM's
clock back to ``clk`` showed that the buffer of ``u_upper_left.u_sram1`` hung
from a branch behind the clock gate ``u_upper_left.u_disp_gate``: the leaf
nearest that SRAM had a buffer for its parent, but a gate above that. The
SRAM then missed every cycle in which the gate was shut. The clock tree script
now takes only leaves whose branch reaches ``clk`` through buffers alone. Run
004's database was overwritten before it could be traced, so its failure is
likely, not proven, to have the same cause.

The slew misses are hold buffers (``BUFx2``) on write data that the three
SRAMs of the upper-left unit share, so that one buffer drives pins up to
92 um apart. The routing script now repairs slew and load on the global
routes before it repairs timing.

The placement fault is the floorplan's, as in run 004.

What was not checked
--------------------

DRC and LVS were not run. Power and IR drop have no figure while the workload
fails on the final netlist. The equivalence of the final netlist with the RTL
was not checked, which would have found the gated SRAM clock before sign-off.
