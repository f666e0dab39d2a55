010 two-site SRAM pairs, test controls free for slew repair, whole sign-off
===========================================================================

A fresh clone of commit 521a4f7 with an empty ``build/`` ran ``make signoff
FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` once (49 min 55 s,
at most 12.6 GB). Against run 009 the layout has:

* the back-to-back SRAM columns two sites (122 nm) apart instead of one, so
  the macros' M4 obstructions, which are wide metal, keep their 72 nm;
* slew and load repaired with ``scan_en`` and ``test_mode`` free of their
  case analysis, at placement, after the global route and in the ECO stage;
* an ECO stage between routing and fill (``flow/eco.tcl``), which found
  nothing to mend on this layout;
* one Liberty file a cell family at FF, as the sign-off reads them.

Two trials came first, outside the repository's build. The two-site gap
alone left one setup miss of −14.2 ps against the router's aim on the reset
stage's fan-out, which the first form of the ECO stage took to +18.2 ps. A
whole sign-off of that layout (clean clone of commit c6cd6af, stopped once
the result was known) failed electrical: 19 loads of one BUFx2 in the
``scan_en`` tree at 322.8 ps against the 320 ps limit, a net that the flow
had never seen a slew on, since the functional case analysis makes it a
constant. That led to the repair with the controls free.

Flow figures
------------

.. code-block:: text

   worst_slack_ps 26.2
   horizontal_loop_slack_ps 26.2
   hold_wns_slow_ps 20.5
   hold_wns_fast_ps 4.4
   max_slew_violations 0
   max_capacitance_violations 0
   cell_area_um2 9758.1
   utilization_pct 57.08
   cells 59087
   slvt_share_pct 11.8
   router_markers 0
   clk_skew_slow_ps 28.9
   clk_port_register_offset_slow_ps 7.5
   eco_rerouted_nets 0

Sign-off
--------

.. code-block:: text

   PASS  lock design size structure bench coverage placement crossings equiv
         lvs electrical parasitics slack corners grid rtl power macros
         exceptions constrained clocks sdc ir mutants routing drc goals
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=workload: fails from seed1, seed2: %Error:
             fakeram_256x64.sv:32: ... minima store read of word 89, which was
             never written
           (the same in every run of the synthesized netlist, and in
            final/test=workload from seed3, all at time 0)
   N/A   record (--record wrote runs/signoff.csv)
   SIGNOFF FAIL sgm_engine (not signed off): 27 passed; failed: gatesim
   figures: setup_slack_ns=0.11244 hold_slack_ns=0.011353 power_mw=126.21
            ir_drop_pct=1.872 clock_skew_ns=0.028023 port_skew_ns=0.007611
            drc_violations=0 router_violations=0 control_mutants_percent=95

The project's scan shift then printed SCAN PASS with every bit of the 17
chains right, but the simulator exited with an error from the same check,
and ``make signoff`` stopped there.

Diagnosis
---------

The minima store read check of the bench was armed from time 0. The
sign-off's gate-level runs start from random and all-ones register states,
and the scan shift bench drives the SRAM's control registers with scan data,
so the SRAM read unwritten words before any reset. The check is now armed by
the bench when it releases the power-up reset, and the netlist benches leave
it clear (commit f2ef2f3). Every other check passed on this layout, which
the next run repeats.
