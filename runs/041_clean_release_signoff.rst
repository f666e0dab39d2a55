041 clean sign-off of all five, with --release: release 1.2's clean build
=========================================================================

A fresh clone of commit 4ac7bb2 with an empty ``build/`` and an empty
``HOME`` ran ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` from 23:30, to read the figures that runs 039 and
040 lost or did not reach. By 04:30 it had built all five layouts, signed off
four of them and run release 1.2's build, hand-off and project tests.
Release 1.2's own sign-off was still running when this record was written,
and its verdict is not part of it.

.. code-block:: text

   SIGNOFF PASS sgm_engine: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS sgm_engine_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS sgm_engine_fast: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS sgm_engine_compact: 31 passed; not applicable: frozen, antenna, levels
   faults   sgm_engine 4 of 4 (518 s), sgm_engine_eco 2 of 2 (352 s),
            sgm_engine_fast 3 of 3 (3470 s)
   record   sgm_engine 21 of 21, sgm_engine_eco 21 of 21, sgm_engine_fast 22 of 22
   pin check passed: the 224 pins of build/spare/final/sgm_engine.def stand as flow/pins.csv gives
   FAIL: 1 cells farther than 30 um from a spare cluster, the farthest _1000_ at 40.000 um   (spare-coverage-test, bad case, expected)

Final DEFs:

.. list-table::
   :header-rows: 1

   * - layout
     - md5 of ``final/sgm_engine.def``
     - equal to
   * - release 1.0
     - 988167427d20eb93240c25f4c0a0f600
     - run 032
   * - release 1.1 (ECO)
     - 2d8e948a351ce0f9fdbe1e5f2411db4a
     - run 032
   * - fast grade, second release
     - 9c59aa65603fe324bd39c82b69ae9e2d
     - run 032
   * - compact derivative
     - 0e38e27087fcc91848cf590eab5a078a
     - run 032
   * - release 1.2
     - 8655865803d6c559dada73a073df8768
     - the working build of run 038

Release 1.2's layout is therefore rebuilt from committed files to the same
final DEF as the one that run 038 signed off. Not read in this run: release
1.2's sign-off verdict (run 039's verdict line stands for it), the run's exit
status and peak memory, and ``flow/verdict.py``. The grade's faults check took
58 min here against 33 min in run 027. CI ran beside it for 11 minutes, which
does not account for all of it, and the cause was not looked into.
