012 whole sign-off of the final tree, record checked
====================================================

A fresh clone of commit 9eedd80 (the run 011 tree with its records,
``runs/signoff.csv`` and documents) with an empty ``build/`` ran ``make
signoff FLOW_THREADS=8 SIGNOFF_JOBS=8``, without ``--record``, once: 52 min
5 s, at most 12.6 GB, exit status 0. The flow summaries and the sign-off
figures are identical to run 011's.

.. code-block:: text

   PASS  lock design size structure bench coverage placement crossings equiv
         gatesim lvs electrical parasitics slack corners grid rtl power
         macros exceptions constrained clocks sdc ir mutants routing drc goals
   PASS  record       21 of 21 items passed
   N/A   frozen rebuilt antenna levels faults
   SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan shift, four-state reset and target checks passed again, and their
damaged-input runs failed as they must.
