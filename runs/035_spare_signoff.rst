035 release 1.2: first whole sign-off
=====================================

Attempt E of run 034 with the spares kept off placement blockages (commit
d911ba5, working build of ``make spare spare-views FLOW_THREADS=8``) ran
``signoff run signoff/sgm_engine_spare.toml --record -j 8`` once, in 35 min.
It ended in SIGNOFF FAIL with 29 checks passed and two failed.

.. code-block:: text

   PASS  rebuilt lock size bench structure design coverage equiv placement
         frozen grid gatesim crossings lvs parasitics electrical slack power
         corners rtl mutants macros constrained exceptions sdc ir routing
         goals faults
   FAIL  clocks       14 of 16 items passed, 772 s
         fail slew/func/TT: 61.224 ps (at most 60), spare_slot_2_3_01_flop_0/CLK; 2 of 14314 pins over
   FAIL  drc          3 of 4 items passed, 1017 s
         fail rule/V1.S.2: 3 of 'Min. corner-to-corner spacing between two V1 instances—both with a
         5 nm M2 end-cap : 23nm' at (201.30, 106.05) in sgm_engine, (270.96, 63.93) in sgm_engine,
         (166.20, 92.55) in sgm_engine; stock blocks have none
   PASS  frozen       16 of 16 items passed, 196 s
         note: clock_tree: frozen.except allows 148 changes
         note: logic: frozen.except allows 118 changes
   PASS  goals        18 of 18 items passed, 0 s
   PASS  faults       1 of 1 items passed, 166 s
   figures: setup_slack_ns=0.10804 hold_slack_ns=0.01002 power_mw=127.12 cells_added=915
            cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=170
            release_1_1_nets_rerouted=52 ir_drop_pct=1.90

Everything that the spares could move stayed at release 1.1's figures:
setup +108.0 ps and hold +10.0 ps at FF and +28.8 ps at SS, port registers
17.6 ps from the mean arrival (17.9), power 127.12 mW against 126.82 (+0.24%,
leakage 1.41 mW of it), static drop 1.90%. The fault ``spare_input_open`` (the
first NAND of every cluster with input B open) was caught by ``structure``.
``--record`` wrote release 1.2's rows into ``runs/signoff.csv`` from this
failing run; run 037 wrote them again.

Both misses came from the leaf branches.

- ``clknet_leaf_35_clk`` had taken four clusters, three of them 31 to 41 um
  away, all on M2 and M3, and its spares' clock pins reached 61.2 ps of slew
  at TT, 1.2 ps over the sign-off's limit. No other clock pin was over.
- Each V1 marker lies on a branch's anchor, the leaf's register pin that the
  branch starts from. The router put the branch's V1 on that pin 9 nm
  diagonally from the leaf's own V1, which it took as another net's shape,
  and kept edge spacing only. A scratch count over the whole layout found 9
  such pairs, all at anchors, where the deck's 137 sampled windows saw 3;
  release 1.1's layout has none.

The stage then changed in three ways:

- no leaf takes more than three clusters, and a cluster's clocked cells take
  one leaf, the pairs being taken shortest first (two a leaf pushed the
  longest connection to 90 um, three keeps it at 65 um, as before);
- the ties and the branches are routed in two scratch passes, the branches on
  M4 and M5 alone outside their pins;
- the branch pass puts a V1 obstruction 60 nm wider than each of the leaf's
  vias on its anchor pin, so that the branch's V1 keeps clear of it. The
  scratch count finds no pair on the new layout.
