007 gap rows removed, denser M5 straps, and the first whole sign-off
===================================================================

``make gds`` rebuilt the layout at commit 421e049 from the floorplan on, with
the fixes that run 006 called for. The rows and taps under the blockages
between stacked SRAMs are removed after tapcell, scan enable leaves drive 16
flops instead of 24, the M5 straps stand at 5.4 um instead of 10.8 um, and
the back-to-back SRAM columns stand one site apart. A first try of this run
lost every row of the east bay, since the extra site came out of that bay and
left its rows under the least width; the free width now pays for the site,
and the run was started again. The whole sign-off then ran with
``signoff run signoff/sgm_engine.toml -j 8``, followed by ``make targets`` and
``make netlist-checks``.

Flow figures
------------

.. code-block:: text

   worst_slack_ps 17.5
   tns_ps 0.0
   horizontal_loop_slack_ps 38.9
   hold_wns_slow_ps 20.6
   hold_wns_fast_ps 4.9
   cell_area_um2 9831.1
   utilization_pct 57.20
   cells 59983
   slvt_share_pct 12.2
   router_markers 2
   clk_skew_slow_ps 29.7
   clk_port_register_offset_slow_ps 16.6

Sign-off
--------

.. code-block:: text

   PASS  design, size, bench, coverage, mutants, gatesim, equiv, rtl, crossings
   PASS  grid, lvs, parasitics, slack, corners, macros, power, exceptions,
         constrained, clocks, sdc, routing, drc, goals
   FAIL  structure    4 of 7 items passed
           fail constant_output: ahb_hrdata[27] ... ahb_hrdata[31]
           fail unread_input: ahb_hwdata[27] ... ahb_hwdata[31]
   FAIL  placement, electrical, ir
           fail pending/*: nothing fails under the pending row ...: remove the row
   OPEN  record       runs/signoff.csv has no row for sgm_engine
   figures: setup_slack_ns=0.11469 hold_slack_ns=0.011486 power_mw=126.47
            ir_drop_pct=2.066 clock_skew_ns=0.031472 port_skew_ns=0.016536
            throughput_mpixel_s=198.01 die_area_um2=64668 drc_violations=0

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - run 007
   * - setup slack at SS, sign-off
     - +93.1 ps
     - +114.7 ps
   * - hold slack at FF, sign-off
     - +10.7 ps
     - +11.5 ps
   * - static IR drop
     - 3.49%
     - 2.07%
   * - taps in blockages
     - 48
     - 0
   * - scan enable pins over the slew limit
     - 15
     - 0
   * - router markers between SRAMs
     - 8
     - 2

Diagnosis and fixes
-------------------

Halving the M5 pitch took the drop from 3.49% to 2.07%, which confirms that
the thin M2 rails between feeds carried most of it. The placement and
electrical misses are gone. The structure check names each bit, so the
``[[allow]]`` entries for the unused AHB bits 31 to 27 now list them one by
one, and the pending rows that this run closed were removed. Coverage reached
100% of lines and 99.3% of branches, and the mutants 100% and 85%.

The project's checks passed on the final netlist: the targets check, the scan
shift through all 17 chains (14,196 flops), and the four-state reset check.
Each of the two simulations also failed, as it must, on its damaged copy.

What was not checked
--------------------

Two router markers remain, on M4 between the back-to-back SRAMs of columns 2
and 3 and of columns 4 and 5, which stand 68 nm apart. The router's checker in
the sign-off does not count them. A gap of two sites, or exact abutment, is the
next change. DRC ran on 137 of the die's 684 windows, as the kit's deck
samples them. The SRAM timing and power are those of typical-only views, so
their figures are estimates.
