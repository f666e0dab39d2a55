027 clean sign-off of all three, with --release: the grade's second release
==========================================================================

A fresh clone of commit 30e5aa6 with an empty ``build/`` ran ``make signoff
FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` once, with an empty
``HOME``, in 1 h 49 min and at most 16.8 GB, and ended with exit status 0. It
built and signed off release 1.0, the ECO of release 1.1 and the fast grade's
second release, each sign-off with the release bars, and ran the project's
checks on each. The grade's own run, ``signoff run
signoff/sgm_engine_fast.toml --release``, took 50 minutes of it and reports
release true with nothing open.

.. code-block:: text

   SIGNOFF PASS sgm_engine: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS sgm_engine_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS sgm_engine_fast: 31 passed; not applicable: frozen, antenna, levels
   record   sgm_engine 21 of 21, sgm_engine_eco 21 of 21, sgm_engine_fast 22 of 22
   faults   sgm_engine 4 of 4, sgm_engine_eco 2 of 2, sgm_engine_fast 3 of 3 (1,993 s)
   fast     centre_bay_straps: caught by ir:drop/VDD: 3.2113 % (at most 3), 22.5 mV at hold25588 (216.189, 61.29)
   fast     figures: setup_slack_ns=0.020893 hold_slack_ns=0.009163 power_mw=162.06
            ir_drop_with_chip_pct=2.4198 throughput_mpixel_s=247.5 cell_area_um2=10339

The grade's faults check took 33 minutes against 29 in run 020, the grid's
fault adding one ``ir`` run on a clean copy and one on the faulty copy beside
the others. The project's checks passed on all three: scan shift through the
17 chains and the four-state reset on each final netlist, with their broken
copies failing, the targets (the grade's with the horizontal loop at
+64.3 ps on the sign-off's extraction and −4.6 ps in the flow, SLVT 18.3%,
port registers 12.9 ps), the grade's floorplan check and the worst paths by
group of each.

Final DEFs
----------

.. list-table::
   :header-rows: 1

   * - layout
     - md5 of ``final/sgm_engine.def``
     - compared with
   * - release 1.0, ``build/flow``
     - 988167427d20eb93240c25f4c0a0f600
     - runs 016 and 022: equal
   * - release 1.1, ``build/eco``
     - 2d8e948a351ce0f9fdbe1e5f2411db4a
     - runs 016 and 022: equal
   * - fast grade, second release, ``build/fast``
     - 9c59aa65603fe324bd39c82b69ae9e2d
     - runs 024 and 026: equal

The grade's sign-off gives the figures of run 026 exactly, and its faults
check now passes, so the README's tables of the grade stand with this run as
their release run. The release commit of the grade's second release is
30e5aa6. The first release stays df1aede.
