026 fast grade, second release: recorded sign-off
=================================================

``make fast-gds fast-handoff fast-views fast-picture`` rebuilt the grade in
the working tree with the grid and ECO rule of commit f221088 (the flow
scripts then uncommitted, equal to that commit), eight threads, and its final
DEF equals that of run 024 (9c59aa65603fe324bd39c82b69ae9e2d). The whole
sign-off of the grade then ran with ``--record`` (1 h 9 min, at most
12.8 GB), followed by ``make fast-flow-check fast-netlist-checks
fast-targets``. In the same working tree ``make gds eco`` rebuilt releases
1.0 and 1.1 after the stamps changed: their final DEFs are still
988167427d20eb93240c25f4c0a0f600 and 2d8e948a351ce0f9fdbe1e5f2411db4a.

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed, 0 s
   ERROR faults       2 of 3 items passed, 2628 s
           error centre_bay_straps: fails = 'goals' is not a check that can catch a fault; see 'signoff help checks'
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=162.06 ... setup_slack_ns=0.020893 hold_slack_ns=0.009163 ... ir_drop_with_chip_pct=2.4198
   SIGNOFF FAIL sgm_engine_fast (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Every check but ``faults`` passed. The faults check caught the grade's two
faults of the first release and refused the grid's new fault, which named
``goals``. Run 025 moved that fault to ``ir``, and run 027 runs it.

.. list-table::
   :header-rows: 1

   * - figure
     - first release (run 020)
     - second release
   * - static drop ``VDD`` / ``VSS``
     - 2.83% (19.8 mV) / 2.08%
     - 1.01% (7.1 mV) / 0.82% (5.7 mV)
   * - power; drop with the chip's share
     - 161.9 mW; 4.23%
     - 162.1 mW; 2.42%
   * - setup at SS, sign-off (worst path)
     - +34.0 ps (``px_prior[5]``, five hold buffers)
     - +20.9 ps (``px_left[5]``, seven hold buffers)
   * - hold at FF / SS
     - +9.5 / +26.1 ps
     - +9.2 / +19.7 ps
   * - horizontal loop at SS, sign-off extraction / flow under the aim
     - +78.0 / +7.3 ps
     - +64.3 / −4.6 ps
   * - into the SRAMs, ``res_`` outputs, SRAM read at SS
     - +129.7, +88.9, +227.4 ps
     - +77.4, +94.8, +232.5 ps
   * - mean ``clk`` arrival SS / FF, port registers from the mean
     - 227.9 / 140.2 ps, 10.5 ps
     - 233.1 / 143.9 ps, 15.4 ps
   * - cells routed, cell area, SLVT
     - 65,813, 10,402.9 um², 16.9%
     - 65,865, 10,339.0 um², 18.3%
   * - wire length (M3, M4, M5, M6)
     - 568,788 um (127,578, 117,300, 94,941, 100,964)
     - 566,270 um (123,973, 117,731, 88,237, 97,794)
   * - global route overflow, router markers, DRC
     - 5 tracks on 4 edges, 0, pass
     - 1 track on 1 edge, 0, pass

By path, the grid costs the ``into the SRAMs`` group most: its worst path,
``u_upper_left.hold_cost[70]`` to the write data of ``u_sram2``, runs along
column 2's pin face, where the stacks of the denser M5 take M3 and M4 tracks,
and lost 52 ps to +77.4 ps. The horizontal loop lost 13.7 ps, with
``lane_delay`` to ``a_value`` still its worst path, and the worst path of all
is still a ``px_`` input, 13.1 ps lower after the ECO stage gave back one pad.
The ``res_`` outputs and the SRAM reads gained a few picoseconds. The excerpt
is ``026_worst_paths.rst``.

The congestion read: the fullest gcells moved from (226, 84) um to
(220, 75) um on the west face of column 4 and read 119% of what detailed
routing fills (first release: 115%), with 0.9% of the die over 100% (0.3%).
Global routing ends 1 track over on 1 gcell edge, against 5 on 4.

The drop by layer (``flow/ir_layers.py`` on this run's ``ir/`` maps) is in
:doc:`../doc/floorplan`, "Power grid of the fast grade". The worst cell moved
from ``clkbuf_leaf_63_clk`` at (216.2, 80.2) um to ``hold38977`` at
(213.1, 61.3) um, both at the west face of column 4, and the largest part left
is M7 (2.57 mV), which keeps release 1.1's straps. ``fast_ir_vdd.png`` draws
both releases' ``VDD`` maps on one scale.

Supply pins: ``views-fast/sgm_engine.lef`` is byte for byte the first
release's, and the M8 and M9 straps and the M7 to M8 and M8 to M9 vias of the
final DEF are line for line the first release's (663 lines of the supply
nets compared). The M7 straps keep their positions and width, and their ends
moved (``VDD`` now from y = 6.56 to 175.05 um against 2.91 to 176.00 um),
since pdngen trims a strap beyond its last crossing with M6. The scan chain
table and the pin table are the first release's, and each timing view still
has 432 arcs.

The project's checks passed: ``make fast-flow-check`` (utilization 56.19% at
placement, chains of 877 to 879 flops and 155), ``make fast-netlist-checks``
(``SCAN PASS``, ``RESET PASS``, and both damaged copies fail) and ``make
fast-targets`` (``TARGETS PASS``, loop +64.3 ps, SLVT 18.3%). Power recovery
was not tried: clock buffers and repair buffers drew 6.6 and 7.7 mW in run
020, and at about 0.015% of the goal a milliwatt (0.0087% on the chip's part,
about 0.006% on the block's drop), all of it would move the sum by 0.21%,
against a margin of 0.58%.
