018 fast grade, first layout with the base flow
===============================================

Commit c43736a. ``make fast-place`` and then ``make fast-gds FLOW_THREADS=8``
applied ``eco/id_register.patch`` to a copy of the sources in
``build/fast/src``, synthesized the copy at 673.4 ps from
``constraints/sgm_engine_fast.sdc``, and laid it out with the flow of release
1.0 unchanged, in the same outline and pin table, with the bays sized by the
same rule. No grade patch was
applied. The layout went through the sign-off's timing checks alone
(``--only parasitics,slack,clocks,electrical``), and ``flow/path_groups.tcl``
timed the groups on the sign-off's extraction.

Synthesis gave 46,069 cells and 32,821.8 um2 (release 1.0: 44,420 and
32,643.5), 11.5% of them SLVT. The standard cells grew by 2.4%, and the
floorplan stood at 53.61% of the core, under the floorplan check's 54.5%. The
bays, sized from the units' areas, moved by less than 1 um.

.. list-table::
   :header-rows: 1

   * - stage
     - setup under the aim (ps)
     - horizontal loop (ps)
     - cells
     - SLVT
   * - place
     - −38.9 (plain 0.0)
     - −38.9
     - 52,898
     - 19.6%
   * - cts
     - +2.3
     - +8.9
     - 57,671
     - 29.7%
   * - route
     - +23.3, hold at FF −2.3
     - +43.1
     - 62,479
     - 38.5%
   * - eco
     - +23.0, hold at FF +1.9
     - +43.1
     - 63,209
     - 38.0%

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.6734 setup_slack_ns=0.058095 hold_slack_ns=0.006751

On the sign-off's extraction the horizontal loop has +117.4 ps at SS (flow:
+43.1 ps under the aim), the sum unit's paths are not the worst, and the worst
path is the ``px_valid`` input through three hold buffers at +58.1 ps. The plan's
budget at 673.4 ps, which moved the release 1.0 paths by 168.3 ps, expected
−60 and −59 ps for the sum unit and the loop. Synthesis at the grade's period
and repair closed both without an RTL change, so no grade patch was written.

The layout misses the 32% SLVT limit: repair swapped cells to SLVT at every
stage after synthesis, 2,617 scan flops among them, and ended at 38.0% of
63,209 cells. The flow's setup under the aim read 35.1 ps worse than the
sign-off, and the loop 74.3 ps, so much of that swapping bought margin that
the sign-off does not need. A pass of ``repair_timing -recover_power 100
-match_cell_footprint`` on the routed database changed no cell. Run 019 holds
the threshold voltages in repair instead.
