009 whole sign-off from a clean checkout, in one piece
======================================================

A fresh clone of commit 5262646 with an empty ``build/`` ran
``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8`` once: synthesis, every layout
stage, the GDS merge, the hand-off views, ``signoff run
signoff/sgm_engine.toml`` in full, then ``make netlist-checks targets
targets-test``. It took 49 min 42 s of wall time and at most 12.7 GB of
memory on 15 cores, and ended with exit status 0.

The layout came out identical to run 007's (the flow repeats exactly at a
fixed thread count): same summaries at every stage, the same two router
markers on M4 between back-to-back SRAMs.

Sign-off
--------

.. code-block:: text

   PASS  lock design size structure bench coverage crossings equiv gatesim
         placement grid lvs electrical parasitics slack corners rtl power
         macros ir exceptions constrained clocks sdc mutants routing drc
         goals record
   N/A   frozen rebuilt antenna levels faults
   SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.11469 hold_slack_ns=0.011486 power_mw=126.47
            ir_drop_pct=2.066 clock_skew_ns=0.031472 port_skew_ns=0.016536
            throughput_mpixel_s=198.01 die_area_um2=64668 drc_violations=0
            lines_percent=100 branches_percent=99.34 mutants_percent=100
            control_mutants_percent=85

Notes that the command printed and that stay open as weaknesses: the rtl
check rests on 20,000 random cycles for 80 of 45,116 compare points; equiv
and rtl compare with ``scan_en = 0`` only; SRAM timing and power come from
typical views only; three control mutants survived (doc/verification.rst
gives the reasoning, and the minima store check of the bench, added after
this run, catches two of them).

Project checks
--------------

.. code-block:: text

   scan shift    17 chains match the report and hold all 14196 scan flops; SCAN PASS
                 damaged copy (two scan inputs swapped): SCAN FAIL, 2 chains
   reset         checked 603 clk edges and 203 hclk edges; RESET PASS
                 damaged copy (res_valid without its reset): RESET FAIL
   targets       SLVT 12.2%, horizontal loop +38.9 ps, port registers 16.6 ps (SS)
                 and 10.1 ps (FF) from the mean clk arrival; TARGETS PASS
                 missed summary: fails, as it must

This is the first whole run that meets every check of the sign-off, and it
signs off the layout of run 007 at commit 5262646.
