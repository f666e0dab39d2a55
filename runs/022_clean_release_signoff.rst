022 clean sign-off of all three, with --release
===============================================

A fresh clone of commit df1aede with an empty ``build/`` ran ``make signoff
FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` once, with an empty
``HOME``, in 2 h 31 min and at most 13.9 GB, and ended with exit status 0. It
built release 1.0 from synthesis to GDS and its views and signed it off, ran
the project's checks on it, built the ECO of release 1.1 on the routed 1.0
database and signed it off, ran the project's checks on it, then built the
fast grade from synthesis to GDS and its views, signed it off and ran the
project's checks on it. Each sign-off ran with the release bars, so nothing
could stay open and the record check was judged against ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS sgm_engine: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS sgm_engine_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS sgm_engine_fast: 31 passed; not applicable: frozen, antenna, levels
   record   21 of 21 items passed, in each of the three
   faults   sgm_engine 4 of 4, sgm_engine_eco 2 of 2, sgm_engine_fast 2 of 2
   fast     figures: period_ns=0.6734 setup_slack_ns=0.03402 hold_slack_ns=0.009494
            power_mw=161.93 ir_drop_pct=2.8284 throughput_mpixel_s=247.5 synth_cells=46059
            placed_cells=65813 port_skew_ns=0.010464 mutants 100% and 95% (control)
            lines 100%, branches 99.3%

The project's checks passed on all three: scan shift through the 17 chains
and the four-state reset on each final netlist, with their broken copies
failing, the targets (the grade's with the horizontal loop at +78.0 ps on the
sign-off's extraction and +7.3 ps in the flow, SLVT 16.9%, port registers
8.0 ps), the grade's floorplan check (56.15% at placement), and the worst
paths by group of each.

Final DEFs
----------

.. list-table::
   :header-rows: 1

   * - layout
     - md5 of ``final/sgm_engine.def``
     - compared with
   * - release 1.0, ``build/flow``
     - 988167427d20eb93240c25f4c0a0f600
     - a build of commit df11e79 in a clean clone: equal
   * - release 1.1, ``build/eco``
     - 2d8e948a351ce0f9fdbe1e5f2411db4a
     - the same build of df11e79: equal
   * - fast grade, ``build/fast``
     - 4045ee79051dfdbfa1bbe4a16bcd9322
     - the working build of runs 019 and 020: equal

The flow scripts, constraints and make rules gained the grade's settings
since df11e79, and releases 1.0 and 1.1 still rebuild to the same final DEFs
and sign off with nothing open. The grade's sign-off gives the figures of run
020 exactly, so the README's table of the grade stands.
