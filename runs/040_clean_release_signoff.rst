040 clean sign-off of all five, with --release: repeat of run 039 (cut off)
==========================================================================

A fresh clone of commit 4ac7bb2 with an empty ``build/`` and an empty
``HOME`` ran ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release``, to read what run 039's lost log held. It started
at 14:18 and was ended by the end of the working session after the compact
derivative's sign-off, so release 1.2's level did not finish in it. What it
showed up to then:

.. code-block:: text

   SIGNOFF PASS sgm_engine: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS sgm_engine_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS sgm_engine_fast: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS sgm_engine_compact: 31 passed; not applicable: frozen, antenna, levels
   faults   sgm_engine 4 of 4 (352 s), sgm_engine_eco 2 of 2 (202 s)
   record   sgm_engine 21 of 21, sgm_engine_eco 21 of 21
   project  scan shift and four-state reset of release 1.0 passed, their broken
            copies failed (SCAN FAIL: 2 chains, RESET FAIL: 1 mismatches)

Final DEFs, against run 032:

.. list-table::
   :header-rows: 1

   * - layout
     - md5 of ``final/sgm_engine.def``
     - equal to run 032
   * - release 1.0
     - 988167427d20eb93240c25f4c0a0f600
     - yes
   * - release 1.1 (ECO)
     - 2d8e948a351ce0f9fdbe1e5f2411db4a
     - yes
   * - fast grade, second release
     - 9c59aa65603fe324bd39c82b69ae9e2d
     - yes
   * - compact derivative
     - 0e38e27087fcc91848cf590eab5a078a
     - yes

Not reached: release 1.2's build, sign-off and
project checks, ``flow/verdict.py`` and the peak memory. Release 1.2's
release run rests on run 039's verdict lines alone.
