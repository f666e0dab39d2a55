013 closure at the frozen outline, recorded
===========================================

A fresh clone of commit 903c630 with an empty ``build/`` ran ``make signoff
FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` once, in 1 h 14 min
and at most 12.6 GB, and ended with exit status 0. Against run 011 the run
has the outline written as fixed numbers, the SRAM arcs derated by the kit's
corner ratios (late 1.56 at SS, early 0.677 at FF, where both were 10%), the
pins placed from ``flow/pins.csv``, the seven-bit left-right comparison and
its bench run ``left_right_ends``, four project faults, the hand-off views
held by the ``rebuilt`` check, and the worst paths by group. The layout was
built from synthesis again, since the SRAM derate and the RTL change moved
the netlist (44,410 cells against 44,285), and it equals the layout of the
working build of the same sources, DEF for DEF.

Before the RTL change, the same layout flow with the new derate alone went
through the sign-off's timing group (``--only timing``): setup +99.8 ps at SS
and hold +11.7 ps at FF, with all eight timing checks passed.

Sign-off
--------

.. code-block:: text

   PASS  lock rebuilt design size structure bench coverage crossings equiv
         gatesim grid placement macros lvs mutants power electrical
         parasitics slack corners rtl ir exceptions constrained clocks sdc
         routing drc goals faults
   N/A   frozen antenna levels record (--record wrote the file)
   SIGNOFF PASS sgm_engine: 30 passed; not applicable: frozen, antenna, levels, record
   figures: setup_slack_ns=0.10804 hold_slack_ns=0.01002 power_mw=126.82
            die_area_um2=64668 cell_area_um2=9645.8 synth_cells=44410
            wire_length_um=5.6713e+05 throughput_mpixel_s=198.01

The goals passed with ``die_area_um2`` at most 64,700 (64,668). The faults
check planted all four faults and saw each caught, in 13 minutes. The
``rebuilt`` check found the seven committed views equal to those built.

Against run 011: setup at SS +108.0 ps (was +112.4), hold at FF +10.0 ps
(was +11.4) and at SS +28.8 ps (same), IR drop 1.90% (was 1.87%), clock skew
29.7 ps (was 28.0), port registers 17.9 ps from the mean arrival (was 7.6,
limit 30), power 126.8 mW (was 126.2), cells 60,386 routed and 49,992 placed
before the tree (were 59,087 and 49,507), SLVT 14.8% (was 11.8%).

Project checks
--------------

.. code-block:: text

   scan shift    SCAN PASS; damaged copy: SCAN FAIL: 2 chains, as it must
   reset         checked 603 clk edges and 203 hclk edges; RESET PASS
                 damaged copy: RESET FAIL: 1 mismatches, as it must
   targets       SLVT 14.8%, horizontal loop +30.8 ps (flow, under the aim),
                 port registers 16.8 ps (SS) and 11.4 ps (FF) from the mean
                 clk arrival; TARGETS PASS; missed summary fails, as it must
   hand-off      both SDC files read on the hand-off netlist without a
                 warning; the 224 pins stand as flow/pins.csv gives; the bad
                 pin table and the unmatched SDC fail, as they must

Worst paths
-----------

``runs/013_worst_paths.rst`` is the excerpt that ``make paths`` wrote on the
sign-off's extraction. Its worst setup and hold equal the sign-off's own.

.. list-table::
   :header-rows: 1

   * - group
     - slack (ps)
     - what limits it
   * - all paths, setup at SS
     - +108.0
     - a 10-bit sum in ``u_sum_wta``, a chain of full adders
   * - horizontal loop, setup at SS
     - +109.7
     - stage A's compare and select, AO and OA cells; the flow reads +30.8
       under the router's aim
   * - SRAM read capture, setup at SS
     - +399.5
     - the macro's read data at 340 ps (218 ps x 1.56)
   * - into the SRAMs, setup at SS
     - +217.0
     - write data through a rebuffer and hold buffers
   * - ``px_`` inputs, setup at SS
     - +141.7
     - hold buffers behind the input buffer
   * - ``res_`` outputs, setup at SS
     - +211.7
     - the output register's clock-to-output and its port buffer
   * - ``ahb_`` inputs and outputs, setup at SS
     - +795.4, +691.7
     - the register decode
   * - bounded crossings, setup at SS
     - +342.9 to +682.9
     - the applied set into the stripe budget logic
   * - ``scan_en`` tree, setup at SS in shift
     - +6158.2
     - the enable's buffer tree
   * - all paths, hold at FF
     - +10.0
     - a scan shift path between chain neighbours
   * - SRAM read capture and inputs, hold at FF
     - +100.6, +30.6
     - read data at 148 ps; a write enable behind one hold buffer

No setup group is under 5% of its period (42.1 ps on ``clk``, 125 ps on
``hclk``), so none needs a fix for margin. The tightest, the sum and the
horizontal loop at about 108 ps, would next take a faster adder than the
full-adder chain in the sum, and SLVT cells in stage A of the loop, which the
SLVT share (14.8% of 32%) allows.

Notes that the command printed and that stay open as weaknesses: the rtl
check rests on 20,000 random cycles for 80 of 45,116 compare points; equiv
and rtl compare with ``scan_en = 0`` only; SRAM timing and power come from
typical views only, so power and IR drop are estimates; the deck ran on 137
of the die's 684 windows.
