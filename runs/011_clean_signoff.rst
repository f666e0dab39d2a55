011 whole sign-off of the two-site layout, recorded
===================================================

A fresh clone of commit f2ef2f3 with an empty ``build/`` ran ``make signoff
FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` once, in 51 min 59 s
and at most 12.6 GB, and ended with exit status 0. Against run 010 only the
bench changed: the minima store read check is armed when the bench releases
the power-up reset. The layout came out identical to run 010's (same
summaries at every stage), so the flow figures are those of run 010.

The run wrote ``runs/signoff.csv`` from its figures, since setup, hold,
power, cell area and wire length moved from run 009 (by up to 1%).

Sign-off
--------

.. code-block:: text

   PASS  lock design size structure bench coverage placement crossings equiv
         gatesim lvs electrical parasitics slack corners grid rtl power
         macros exceptions constrained clocks sdc ir mutants routing drc goals
   N/A   frozen rebuilt antenna levels faults record (--record wrote the file)
   SIGNOFF PASS sgm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.11244 hold_slack_ns=0.011353 power_mw=126.21
            ir_drop_pct=1.872 clock_skew_ns=0.028023 port_skew_ns=0.007611
            throughput_mpixel_s=198.01 die_area_um2=64668 drc_violations=0
            router_violations=0 lines_percent=100 branches_percent=99.34
            mutants_percent=100 control_mutants_percent=95

Against run 009: setup at SS +112.4 ps (was +114.7), hold at FF +11.4 ps
(was +11.5) and at SS +28.8 ps (was +30.1), IR drop 1.87% (was 2.07%),
clock skew 28.0 ps (was 31.5), port registers 7.6 ps from the mean arrival
(was 16.5), power 126.2 mW (was 126.5), and one control mutant survives
instead of three.

Project checks
--------------

.. code-block:: text

   scan shift    17 chains match the report and hold all 14196 scan flops; SCAN PASS
                 damaged copy: SCAN FAIL, as it must
   reset         checked 603 clk edges and 203 hclk edges; RESET PASS
                 damaged copy: RESET FAIL, as it must
   targets       SLVT 11.8%, horizontal loop +26.2 ps, port registers 7.5 ps (SS)
                 and 6.4 ps (FF) from the mean clk arrival; TARGETS PASS
                 missed summary: fails, as it must

Notes that the command printed and that stay open as weaknesses: the rtl
check rests on 20,000 random cycles for 80 of 45,116 compare points; equiv
and rtl compare with ``scan_en = 0`` only; SRAM timing and power come from
typical views only, so power and IR drop are estimates.
