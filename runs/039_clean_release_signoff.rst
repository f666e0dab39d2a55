039 clean sign-off of all five, with --release: release 1.2 (results partly read)
================================================================================

A fresh clone of commit 4ac7bb2 with an empty ``build/`` ran ``make signoff
FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` once, with an empty
``HOME``, and ended with exit status 0 after about 3 h 17 min. It built and
signed off release 1.0, the ECO of release 1.1, the fast grade's second
release, the compact derivative and release 1.2's spares, each sign-off with
the release bars, and ran the project's checks on each.

What was read from it before the machine that ran it was replaced:

.. code-block:: text

   SIGNOFF PASS sgm_engine: 31 passed
   SIGNOFF PASS sgm_engine_eco: 32 passed
   SIGNOFF PASS sgm_engine_fast: 31 passed
   SIGNOFF PASS sgm_engine_compact: 31 passed
   SIGNOFF PASS sgm_engine_spare: 32 passed (release true)
   make signoff: exit status 0
   md5 build/flow/final/sgm_engine.def  988167427d20eb93240c25f4c0a0f600  (release 1.0, equal to run 032)
   md5 build/eco/final/sgm_engine.def   2d8e948a351ce0f9fdbe1e5f2411db4a  (release 1.1, equal to run 032)

What was not read: the checksums of the grade's, the derivative's and release
1.2's final DEFs, the peak memory, and the lines of the project's checks and
of ``flow/verdict.py`` (the exit status 0 says that each of them passed, since
``make signoff`` stops on the first that fails, but their figures were not
read). The log and the build folder went with the machine, so this record
holds no more than the lines above. Run 040 repeats the release run from the
same commit, to show the remaining checksums and figures.
