034 release 1.2: the full set of spares placed and routed
=========================================================

The stage placed all 59 clusters (915 cells) on release 1.1's routed
database before fill, at eight threads; each attempt below took under two
minutes from release 1.1's database to GDS. Figures are the flow's, under the
router's aim, against release 1.1's final summary (setup +16.4 ps, loop
+30.8 ps, hold at FF +4.0 ps, clk skew 27.9 ps at SS).

.. list-table::
   :header-rows: 1

   * - attempt
     - placement
     - routing of the leaves
     - result
   * - A
     - the placer's legalizer, cells of release 1.1 locked
     - whole leaf on M2 to M5
     - ``DRT-0073``: no access point for ``spare_centre_21_tie_high/H``
   * - B
     - own search of free sites clear of M1 wires and vias
     - whole leaf
     - ``DRT-0073`` on ``spare_centre_21_mux/B1``, ``B2`` and ``oa21/B``
   * - C
     - B, and at most one M2 wire across
     - whole leaf
     - router left 2 markers; check of the whole layout 45, 13 shorts
       (tie nets to held M2 wires, a spare flop's own M2 to ``u_cost._00735_``)
   * - D
     - C, and no M2 wire across cells with M2 shapes
     - whole leaf
     - clean; hold at FF +0.0 ps, skew 36.4 ps; ``clknet_leaf_167_clk``
       lost its M6 and M7 wires
   * - E
     - D
     - leaf kept, branch routed
     - clean; setup +16.3 ps, loop +30.5 ps, hold at FF +4.0 ps

Attempts A to C failed on the wires of release 1.1 over empty sites: the
router runs M1 and M2 there, and a spare placed under them has no M2 track to
its pins or shorts to them, the more so for ``SDFHx1``, ``ICGx1`` and
``XOR2x1``, which have M2 shapes of their own. D rerouted each leaf that
gained spare sinks whole on M2 to M5. The path of worst hold at FF then ended
on ``u_upper_right.hold_cost[100]$_DFF_P_``, whose leaf
``clknet_leaf_167_clk`` gained two flops 2.2 and 6.0 um away yet arrived 4 ps
later: its release 1.1 wiring ran on M4 to M7, and the new one on M2 to M5.
Rerouting the leaves would also have changed M6 and M7, which the frozen table
holds. In E each such leaf keeps its wires, and its spare pins and its
nearest register pin are routed as a branch of their own in the scratch
database, whose paths join the leaf's.

E was first read back from a spliced DEF. The abstract written from that
database listed ``VDD`` and ``VSS`` first, since the DEF reader made the
supply pins first, so the paths are now encoded into the placed database
instead, and ``views-1.2/sgm_engine.lef`` equals release 1.1's byte for byte.

The first recorded sign-off of E then stopped on ``placement``:

.. code-block:: text

   FAIL  placement    3 of 4 items passed, 142 s
         fail legal: check_placement: placed in rows (2): spare_upper_right_03_flop_0, spare_upper_right_03_flop_1

Both flops stood at x 303.7 um in the stack gap of column 6, where the rows
run on under a placement blockage. The run was stopped, the free-site search
now keeps off placement blockages as well, and ``signoff run --only
placement`` passed on the new layout (4 of 4). Run 035 is the recorded
sign-off of that layout.
