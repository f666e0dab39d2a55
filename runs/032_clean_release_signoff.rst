032 clean sign-off of all four, with --release: the compact derivative
======================================================================

A fresh clone of commit dfee183 with an empty ``build/`` ran ``make signoff
FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` once, with an empty
``HOME``, in 2 h 21 min 48 s and at most 16.6 GB, and ended with exit status
0. It built and signed off release 1.0, the ECO of release 1.1, the fast
grade's second release and the compact derivative, each sign-off with the
release bars, and ran the project's checks on each. The derivative's own run,
``signoff run signoff/sgm_engine_compact.toml --release``, took about
28 minutes of it and reports release true with nothing open. The clone held
no changed file afterwards, so every committed view was rebuilt equal.

.. code-block:: text

   SIGNOFF PASS sgm_engine: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS sgm_engine_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS sgm_engine_fast: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS sgm_engine_compact: 31 passed; not applicable: frozen, antenna, levels
   record   sgm_engine 21 of 21, sgm_engine_eco 21 of 21, sgm_engine_fast 22 of 22, sgm_engine_compact 22 of 22
   faults   sgm_engine 4 of 4, sgm_engine_eco 2 of 2, sgm_engine_fast 3 of 3 (2,014 s), sgm_engine_compact 1 of 1 (830 s)
   compact  upper_right_bay_straps: fail drop/VDD: 3.9549 % (at most 3), 27.7 mV at clkbuf_4_4_0_clk (190.89, 78.57)
   compact  figures: die_area_um2=52838 power_mw=128.54 setup_slack_ns=0.11053 hold_slack_ns=0.00608
            throughput_mpixel_s=198.01 ir_drop_with_chip_pct=2.2705

The project's checks passed on all four: scan shift through the 17 chains
and the four-state reset on each final netlist, with their broken copies
failing, the targets (the derivative's with the horizontal loop at
+125.8 ps on the sign-off's extraction, SLVT 22.2%, port registers 13.8 and
11.6 ps), the floorplan checks of the grade and of the derivative with the
derivative's check seen failing on its perturbed copy, and the worst paths by
group of each.

Final DEFs
----------

.. list-table::
   :header-rows: 1

   * - layout
     - md5 of ``final/sgm_engine.def``
     - equal to
   * - release 1.0
     - 988167427d20eb93240c25f4c0a0f600
     - runs 016, 022 and 027
   * - release 1.1 (ECO)
     - 2d8e948a351ce0f9fdbe1e5f2411db4a
     - runs 016, 022 and 027
   * - fast grade, second release
     - 9c59aa65603fe324bd39c82b69ae9e2d
     - runs 024, 026 and 027
   * - compact derivative
     - 0e38e27087fcc91848cf590eab5a078a
     - run 030's working build
