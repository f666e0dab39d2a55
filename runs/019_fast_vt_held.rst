019 fast grade, threshold voltages held in repair
=================================================

Two trials in scratch copies of commit c43736a started from run 018's
synthesized netlist, with repair told to keep each cell's threshold voltage
(``set_opt_config -keep_sizing_vt 1`` and ``repair_timing -skip_vt_swap``):

.. list-table::
   :header-rows: 1

   * - held from
     - SLVT at placement
     - SLVT final
     - setup under the aim, final (ps)
     - horizontal loop, flow (ps)
   * - run 018, never
     - 19.6%
     - 38.0%
     - +23.0
     - +43.1
   * - the floorplan
     - 18.6%
     - 15.7%
     - −46.0
     - −31.4
   * - the clock tree
     - 19.6%
     - 16.9%
     - +2.9
     - +7.3

Holding them from the floorplan on left placement without the swaps that it
needs, and the layout missed by 46 ps under the aim. Holding them from the
clock tree on keeps placement's choice and closes. Commit d7e260e puts that
into the flow as ``hold_threshold_voltages`` in the tree, route and ECO
stages, for the fast grade only. ``make fast-gds FLOW_THREADS=8`` on that
commit rebuilt the second trial's final DEF byte for byte. Detailed routing
left setup at −0.9 ps under the aim, and the flow's ECO stage on the routed
database repaired it to +2.9 ps, rerouting 51 nets, with hold at FF +2.3 ps
before and after.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.6734 setup_slack_ns=0.03402 hold_slack_ns=0.009494

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - run 019
   * - SLVT share of the cells
     - 38.0%
     - 16.9%
   * - cells after routing
     - 63,209
     - 65,813
   * - utilization
     - 58.33%
     - 58.48%
   * - setup at SS, sign-off
     - +58.1 ps
     - +34.0 ps
   * - horizontal loop at SS, sign-off (flow under the aim)
     - +117.4 ps (+43.1)
     - +78.0 ps (+7.3)
   * - hold, sign-off
     - +6.8 ps
     - +9.5 ps
   * - global route overflow after repair, router markers
     - not kept, 0
     - 5 tracks on 4 gcell edges, 0

The worst path at SS is still a ``px_prior`` input, through five hold
buffers (``BUFx3`` and ``BUFx4``, 26 to 41 ps each at SS), at +34.0 ps. The
``res_`` outputs have +88.9 ps and the SRAM inputs +129.7 ps.
