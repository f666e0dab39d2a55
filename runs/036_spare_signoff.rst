036 release 1.2: second whole sign-off
======================================

The layout of run 035's changes (two routing passes, branches on M4 and M5,
a V1 obstruction about each anchor's via, at most three clusters a leaf;
working build of commit 5152299) ran ``signoff run
signoff/sgm_engine_spare.toml --record -j 8`` once, in 30 min, and ended in
SIGNOFF FAIL with 30 checks passed.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 829 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  goals        18 of 18 items passed, 0 s
   ERROR faults       0 of 1 items passed, 4 s
         error spare_input_open: the fault's build failed, which is no catch (...): [ERROR STA-1640]
         cannot read build/eco/eco.spef: No such file or directory (os error 2)
   figures: setup_slack_ns=0.10779 hold_slack_ns=0.010019 power_mw=127.14
            release_1_1_nets_rerouted=41

Both of run 035's misses were gone: no clock pin over 60 ps of slew, and no
V1 marker. A separate ``--only clocks,slack`` run on the layout without the
V1 obstruction had passed ``clocks`` as well.

The fault's copy failed to build. The copy is taken from the working tree
when the check runs, and there the spare stage was already being changed to
time release 1.1's paths for the leaf choice (below), which reads release
1.1's extraction, while the fault's ``needs`` listed the database alone. It now lists
``build/eco/eco.spef`` too.

``make spare-paths`` on the sign-off's extraction and ``make
spare-paths-compare`` against release 1.1's groups then found two groups
more than 2 ps from release 1.1's:

.. code-block:: text

   applied_set      setup SS          342.9      339.3     -3.6  over the bound
   res_outputs      setup SS          211.7      203.9     -7.8  over the bound

The output registers' leaf ``clknet_leaf_144_clk`` had taken three clusters,
``spare_east_04`` among them 35 um away, and launched the ``res_`` outputs
later. The spare stage now times release 1.1 on its extraction and keeps the
leaves of the start and end registers of each group's worst path free of
spares, and a leaf of port registers takes one cluster within 5 um at most.
The east bay's clusters then reach leaves up to 90.5 um away. ``applied_set``
is the crossing from the ``applied`` registers of ``hclk`` into ``clk``, whose
leaf ``clknet_leaf_1_hclk`` takes both ``hclk`` clusters; it is not a port
group, and it stays a listed difference (run 037).
