033 release 1.2: one spare cluster through the logic checks
===========================================================

Before the count and mix were fixed, the spare stage placed only the first
cluster of its plan (``make spare-layout SPARE_DIR=build/spare_trial
SPARE_CLUSTERS=1``, commit c371b7f): ``spare_west_01``, 16 cells with a clock
gate, in the south of the west bay. Its two flops and clock gate went on
``clknet_leaf_25_clk``, 65 um away, the nearest ungated leaf. At this
commit the stage still rerouted the leaf whole, which run 034 changed. The
trial database was checked with ``signoff run signoff/sgm_engine_spare.toml
-D layout=spare_trial --only constrained,frozen,structure,equiv,rtl,gatesim,
goals,crossings,clocks -j 8`` (11 min).

.. code-block:: text

   PASS  structure    7 of 7 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 126 s
         pass registers: 14196 of 14196 registers' next states proved equal to the synthesised netlist
   PASS  frozen       16 of 16 items passed, 155 s
         note: clock_tree: frozen.except allows 3 changes
         note: logic: frozen.except allows 2 changes
   PASS  crossings    5 of 5 items passed, 222 s
   PASS  gatesim      24 of 24 items passed, 227 s
   PASS  rtl          7 of 7 items passed, 334 s
   PASS  constrained  19 of 19 items passed, 582 s
   PASS  clocks       16 of 16 items passed, 582 s
   FAIL  goals        5 of 11 items passed, 0 s
         fail cells_added/min: 16 (at least 915)
   figures: cells_added=16 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

What each check made of the spare cells:

- ``structure`` found no undriven pin, no constant output and no unread
  input beyond release 1.1's listed ones: tied inputs and outputs that drive
  nothing are not findings, so the spare form needs no ``[[allow]]``.
- ``equiv`` and ``rtl`` compare the same 14,196 registers as release 1.1:
  the spare flops drive nothing and are not compare points.
- ``frozen`` with ``except = ["spare_*"]`` took the three added clock sinks
  and the two flops as excepted changes, and V5 to M9 unchanged.
- ``constrained`` and ``clocks`` passed: every spare clock pin is clocked.
- ``goals`` failed as the trial must, on 16 cells against the plan's 915,
  and on the bench's figures, which ``--only`` left out. ``nets_rerouted``
  was 3, the two new tie nets and the leaf: the sign-off counts new nets as
  rerouted, so the goal on release 1.1's nets became ``nets_rerouted - 118``.

No spare form was refused, so the mix stayed as planned.
