008 whole sign-off with the configuration mended, recorded
==========================================================

The layout of run 007 was signed off again at commit 93fbbb7, whose
configuration names the unused AHB bits one by one and keeps only the record
as pending, with ``signoff run signoff/sgm_engine.toml -j 8 --record``. The
layout and its figures are those of run 007.

.. code-block:: text

   PASS  lock design size structure bench coverage crossings equiv placement
         gatesim lvs grid rtl electrical parasitics corners slack power macros
         ir exceptions constrained clocks sdc mutants routing drc goals
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row sgm_engine:record: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sgm_engine (not signed off): 28 passed; failed: record

Every check but the record passed. The record failed only because its pending
row was still listed while the run wrote ``runs/signoff.csv``. The file is now
committed and the row removed, and no whole run has been made since, so the
block is not yet signed off.
