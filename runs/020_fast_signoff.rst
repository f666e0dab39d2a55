020 fast grade, whole sign-off, recorded
========================================

The working build of commit d7e260e (run 019's layout) ran ``make
fast-views``, which wrote the grade's hand-off views from the final database
into ``views-fast/``, and then the grade's whole sign-off, ``signoff run
signoff/sgm_engine_fast.toml --record``, once on eight jobs with the
configuration, faults and views of commit 18f434c. It took 57 minutes and at
most 13.5 GB, and wrote the grade's rows of ``runs/signoff.csv``. ``make
fast-flow-check fast-netlist-checks fast-targets`` then ran the project's
checks on the same build.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt lock size design structure bench placement crossings equiv
         coverage grid lvs rtl electrical parasitics slack corners power
         macros gatesim ir exceptions constrained clocks sdc routing mutants
         drc goals faults
   N/A   frozen antenna levels record (--record wrote the file)
   SIGNOFF PASS sgm_engine_fast: 30 passed; not applicable: frozen, antenna, levels, record
   ir       drop/VDD 2.8284 % (at most 3), 19.8 mV at clkbuf_leaf_63_clk (216.216, 80.19)
            drop/VSS 2.083 % (at most 3), 14.6 mV at clkbuf_leaf_63_clk (216.216, 79.92)
   clocks   port_skew/func/SS/clk 0.010347 ns (at most 0.03367), mean 0.2279; 0 of 127 port
            registers over
   faults   horizontal_minimum_late: caught by bench: test=workload: MISMATCH at 437.089 ns
            fast_period_relaxed: caught by sdc: period/func: clk: 0.8417 ns (at most 0.6734)
   goals    throughput_mpixel_s 247.5 (at least 247), bench_latency_cycles 420 (at most 448),
            die_area_um2 64668 (at most 64700)
   figures: period_ns=0.6734 setup_slack_ns=0.03402 hold_slack_ns=0.009494 power_mw=161.93
            synth_cells=46059 cell_area_um2=10403 wire_length_um=5.6879e+05
            throughput_mpixel_s=247.5

The bench, gatesim, rtl, coverage and mutants checks ran on the patched
sources in ``build/fast/src`` at ``+period_ns=0.6734``. The same control
mutant survives as in releases 1.0 and 1.1, the reset of ``disp_announce``.
The faults check planted both faults in copies and saw each caught, in 29
of the 57 minutes, most of it two runs of the ``sdc`` check. The sdc check's
note that the design file's flow list named ``constraints/sgm_engine.sdc``
beside the grade's own file led to commit a91f75c, whose design file names the
grade's file alone.

Project checks
--------------

.. code-block:: text

   floorplan check passed: utilization 56.15%, SLVT 19.6% of cells, chains of 877 to 879 and 155 flops
   17 chains match the report and hold all 14196 scan flops; 0 bits wrong in every chain
   reset: checked 603 clk edges from edge 184 and 203 hclk edges from edge 63 (the broken copy fails)
   INFO horizontal_loop_slack_flow_ps 7.3 (flow, router's aim)
   PASS slvt_share_pct 16.9 (max 32)
   PASS horizontal_loop_slack_ps 78 (min 0), from the worst paths on the sign-off's extraction
   PASS clk_port_register_offset_slow_ps 8, clk_port_register_offset_fast_ps 8 (max 30)
   TARGETS PASS

The worst paths by group are in ``020_worst_paths.rst``. Every setup group
keeps at least 5% of its period. The worst setup path is a ``px_prior``
input through five hold buffers at +34.0 ps, the horizontal loop has
+78.0 ps (+7.3 ps in the flow under the router's aim), and the worst hold is
+9.5 ps at FF on a scan input of the upper-right path unit (``u_upper_right.r1_partial[2]``).

IR drop
-------

The drop passes at 3% with the SRAM power scaled to 7.5 and 1.25 mW, but at
2.83% on ``VDD`` it leaves the chip 0.17%. Binned over 30 um, the drop forms
a bowl of 12 to 16 mV over the bays and columns away from the die's edges,
with a local peak of 19.8 mV within 4 um of the clock leaf buffer
``clkbuf_leaf_63_clk`` at the east edge of the centre bay, between two M5
straps 5.4 um apart. A trial with the M5 straps at 2.7 um for the grade is recorded in run
021.
