016 releases 1.0 and 1.1 from a clean checkout
==============================================

A fresh clone of commit df11e79 with an empty ``build/`` and an empty home
folder ran ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8`` once, in 1 h 58 min
and at most 14.5 GB, and ended with exit status 0. The run rebuilt release
1.0 from synthesis to GDS and its hand-off views and signed it off, ran the
project's checks on it, then built the ECO of release 1.1 on the routed 1.0
database, its views, its sign-off and the project's checks on it. Both final
DEFs equal those of the working build of runs 015 and 017, byte for byte, and
so do the seven views in ``views-1.1/``.

A first attempt, from commit 7fda102, ran beside run 017 and lost its 1.0
sign-off to the machine's memory after 6 minutes (``Killed``, status 137);
it was stopped and this run started once run 017 was near its end.

Sign-off
--------

.. code-block:: text

   release 1.0, signoff run signoff/sgm_engine.toml
   PASS  lock rebuilt size design structure bench coverage placement
         crossings equiv grid gatesim lvs rtl macros electrical parasitics
         slack corners power ir exceptions constrained clocks sdc mutants
         routing drc goals faults record
   N/A   frozen antenna levels
   SIGNOFF PASS sgm_engine: 31 passed; not applicable: frozen, antenna, levels
   figures: setup_slack_ns=0.10804 hold_slack_ns=0.01002 power_mw=126.82
            die_area_um2=64668 cell_area_um2=9645.8 synth_cells=44410

   release 1.1, signoff run signoff/sgm_engine_eco.toml
   PASS  lock rebuilt size structure bench design equiv coverage frozen
         placement gatesim crossings parasitics electrical slack corners
         grid lvs power macros rtl mutants ir exceptions constrained clocks
         sdc routing drc goals faults record
   N/A   antenna levels
   SIGNOFF PASS sgm_engine_eco: 32 passed; not applicable: antenna, levels
   figures: setup_slack_ns=0.10804 hold_slack_ns=0.01002 power_mw=126.82
            die_area_um2=64668 cell_area_um2=9650.7 synth_cells=44355

Release 1.0 caught its four faults and release 1.1 its two. Both records
passed 21 of 21 against ``runs/signoff.csv``, and both ``rebuilt`` checks 7 of
7. The figures equal run 013's for release 1.0 and run 015's for release 1.1.

Project checks
--------------

.. code-block:: text

   1.0 scan shift   17 chains, 14196 scan flops; SCAN PASS; damaged copy: SCAN FAIL: 2 chains
   1.0 reset        RESET PASS; damaged copy: RESET FAIL: 1 mismatches
   1.0 targets      SLVT 14.8%, horizontal loop +30.8 ps (flow); TARGETS PASS
   1.0 hand-off     both SDC files read without a warning; 224 pins as flow/pins.csv gives;
                    the bad pin table and the unmatched SDC fail, as they must
   1.1 scan shift   SCAN PASS; damaged copy: SCAN FAIL: 2 chains
   1.1 reset        RESET PASS; damaged copy: RESET FAIL: 1 mismatches
   1.1 targets      cells 60450; TARGETS PASS
   1.1 hand-off     both SDC files read without a warning; 224 pins as flow/pins.csv gives

Worst paths
-----------

``runs/016_worst_paths.rst`` is the excerpt of release 1.0, now with the hold
of the AHB groups at FF: inputs +18.3 ps and outputs +60.7 ps. The excerpt of
release 1.1 equals ``runs/015_worst_paths.rst``.
