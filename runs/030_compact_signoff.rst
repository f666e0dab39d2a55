030 compact derivative: facing bays at 15.39 um, recorded sign-off
==================================================================

Commit cc68d7e gives the upper-left and upper-right bays, where SRAM faces
look at each other, release 1.0's 15.39 um (runs 029). ``make compact-gds
compact-handoff compact-views compact-flow-check compact-flow-check-test``
(eight threads), then the derivative's whole sign-off with ``--record``
(27 min 39 s, at most 12.2 GB), ``make compact-targets`` (the worst paths on
the sign-off's extraction) and ``make compact-netlist-checks``.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          ...
   PASS  goals        9 of 9 items passed, 0 s
   FAIL  faults       0 of 1 items passed, 816 s
           fail upper_right_bay_straps: no item of ir went from pass to fail
   figures: ... die_area_um2=52838 ... power_mw=128.54 period_ns=0.8417 setup_slack_ns=0.11053 hold_slack_ns=0.00608 ... ir_drop_with_chip_pct=2.2705
   SIGNOFF FAIL sgm_engine_compact (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Every check of the layout passed, and the only miss was the derivative's
fault. Thinning three of every four M5 strap pairs over the upper-right bay
and D's slot raised the drop to 2.54% on ``VDD`` and 2.33% on ``VSS``, still
under the 3% that ``ir`` holds, because the derivative's denser grid around
that bay (M6 every 5.4 um) carries the current sideways. The fault is sized
again in run 031.

.. list-table::
   :header-rows: 1

   * - group, worst path at SS (sign-off extraction)
     - release 1.1
     - compact derivative
   * - all paths
     - +108.0 ps
     - +110.5 ps (``u_up`` smoothing adders)
   * - horizontal loop
     - +109.7 ps
     - +125.8 ps (flow under the aim +42.9 ps, release 1.1 +30.8 ps)
   * - ``px_`` inputs
     - +141.7 ps
     - +207.0 ps
   * - ``res_`` outputs
     - +211.7 ps
     - +218.7 ps
   * - into the SRAMs
     - +217.0 ps
     - +237.9 ps
   * - SRAM read capture (estimate)
     - +399.5 ps
     - +374.2 ps
   * - hold at FF / SS
     - +10.0 / +28.8 ps
     - +6.1 / +12.9 ps

The flow read the layout at +14.2 ps under the router's aim after routing
(+26.2 ps for release 1.0), the loop at +42.9 ps and hold at FF at +0.2 ps.
The ECO stage found nothing to mend. The sign-off reads setup 96 ps better
than the flow, as for release 1.0.

Global routing ended 2 tracks over on 2 gcell edges after its repair, with
free tracks left, one on M6 at (187.0, 76.4) um over column C and one on M7
at (233.1, 111.7) um in the upper-right bay. The fullest gcells lie at
(153.9, 59.3) um on column C's south pin face, at 122%, with 3.6% of the die
over 100%. Detailed routing left no marker.

Bays at placement (``make compact-crossings``): west 41.1%, upper-left
48.7%, centre 50.1%, upper-right with D's slot 48.4%, east 13.0%. The sum
unit stands 95% in the upper-right bay. Crossings and metal over each column
are in :doc:`../doc/floorplan`, section "Compact derivative". The worst-path
excerpt is ``030_worst_paths.rst``, the layout picture ``compact_layout.png``
and the drop map ``compact_ir_vdd.png``.

The drop by layer (``flow/ir_layers.py`` on this run's ``ir/`` maps), along
the branch of largest current from the worst cell, ``clkbuf_leaf_165_clk`` at
(226.2, 176.9) um on the north edge of the upper-right bay:

.. list-table::
   :header-rows: 1

   * - layers
     - ``VDD`` (mV)
   * - M1 and M2 rails
     - 1.09
   * - M2 to M5 via stack
     - 0.33
   * - M5 strap
     - 1.40
   * - M5 to M6 vias
     - 0.01
   * - M6 strap
     - 0.27
   * - M6 to M7 vias
     - 0.05
   * - M7 strap
     - 1.79
   * - M8 and the vias from M7 up
     - 1.47
   * - walk
     - 6.40
   * - sign-off, worst cell
     - 6.34

The ``VSS`` walk from ``u_up.change_previous[220]`` in D's slot (4.48 mV)
passes through an SRAM's M4 bars and sums to 8.69 mV, so it is not used.

The project's checks passed: ``make compact-flow-check`` (utilization 68.44%
at placement, chains of 877 to 880 flops and 155, SLVT 10.4% at placement),
``make compact-flow-check-test``, ``make compact-netlist-checks`` (``SCAN
PASS``, ``RESET PASS``, both damaged copies fail) and ``make
compact-targets`` (``TARGETS PASS``, loop +125.8 ps on the sign-off's
extraction, SLVT 22.2%, port registers 13.8 and 11.6 ps from the mean
``clk`` arrival at SS and FF).
