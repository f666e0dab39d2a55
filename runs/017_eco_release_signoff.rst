017 release 1.1, the ECO's sign-off with the release bars
=========================================================

On the working build of run 015, with the checkout at commit eb09de4, the
ECO's configuration ran once with the release bars, ``signoff run
signoff/sgm_engine_eco.toml --release -j 7``, in 54 minutes and at most
14.3 GB. Against run 015 the checkout adds only documents, the step list of
``tools/README.rst`` and the ECO's rows of ``runs/signoff.csv``, and the ECO
database, views and patched sources are those of run 015.

.. code-block:: text

   PASS  lock rebuilt size structure bench design equiv coverage placement
         frozen crossings grid gatesim lvs electrical parasitics slack
         corners mutants macros power rtl routing exceptions constrained
         clocks sdc ir drc goals faults record
   N/A   antenna levels
   SIGNOFF PASS sgm_engine_eco: 32 passed; not applicable: antenna, levels
   report.json: verdict PASS, release true, nothing not run
   record   21 of 21 figures within 2% of runs/signoff.csv
   faults   2 of 2 caught
   figures: setup_slack_ns=0.10804 hold_slack_ns=0.01002 power_mw=126.82
            die_area_um2=64668 cell_area_um2=9650.7 synth_cells=44355

With ``--release`` nothing may be open, and the project keeps no pending
list. The figures equal run 015's.

A first attempt at run 016 ran beside this run and was stopped by the
machine's memory: two whole sign-offs on eight jobs each need more than its
47 GB, and the kernel killed the sign-off of release 1.0 in that attempt (exit
status 137). Run 016 was started again once this run was near its end.
