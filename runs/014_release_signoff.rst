014 release 1.0, whole sign-off with the release bars
=====================================================

A fresh clone of commit 86a5afc, the release commit of 1.0, with an
empty ``build/`` ran ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` once, in 1 h 11 min and at most 12.7 GB, and ended
with exit status 0. Against run 013 the commit adds only documents and the
records of run 013, ``runs/signoff.csv`` among them. The layout came out
identical to run 013's (the same final DEF), and so did the worst paths.

.. code-block:: text

   PASS  lock rebuilt design size structure bench coverage crossings equiv
         placement gatesim grid macros lvs mutants electrical parasitics
         slack corners rtl power ir exceptions constrained clocks sdc
         routing drc goals faults
   PASS  record       21 of 21 items passed
   N/A   frozen antenna levels
   SIGNOFF PASS sgm_engine: 31 passed; not applicable: frozen, antenna, levels
   figures: setup_slack_ns=0.10804 hold_slack_ns=0.01002 power_mw=126.82
            die_area_um2=64668 throughput_mpixel_s=198.01

``report.json`` gives ``release: true`` and no check left out. The faults
check caught all four project faults (754 s). The scan shift, four-state reset,
target and hand-off checks passed, and their damaged inputs failed as they
must. The figures are those of run 013 in every place.
