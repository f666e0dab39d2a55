Runs
====

``runs.csv`` has one row for each layout run that decided something, and each
row has a record of the same number here. The figures are the flow's own, at
the last stage that the run reached. Setup and the horizontal loop are the
worst setup slack at SS under the router's aim at sign-off, and hold is the
worst hold slack over SS and FF, both signed, on extracted wires once the run
is routed. Overflow is the global route's excess over the reduced track
capacity, and the markers are those that detailed routing left. Cell area
includes the taps and leaves out the SRAMs and fill. An empty field was not
measured in that run. Sign-off figures are given in the records.

``layout.png`` is the picture of the final stage that ``flow/image.tcl``
draws at 0.2 um a pixel, copied by ``make layout-picture`` from the build of
the run that the README names. ``eco_region.png`` shows the north edge beside
the AHB slave after the release 1.1 ECO, with the ECO's cells in green and its
repair buffers in yellow, drawn by ``eco/image.tcl`` (``make eco-picture``).
From run 015 on, the rows of ECO runs give the ECO database's figures.
``fast_layout.png`` is the final stage's picture of the fast grade, copied by
``make fast-picture``, and from run 018 on the rows of the grade's runs give
its figures, with the horizontal loop's sign-off figure in each record beside
the flow's.

The router's aim and the sign-off
---------------------------------

Every layout stage times its paths under the router's aim at sign-off, so the
flow's setup figures are not the sign-off's. The aim adds 4% to every late
data delay, on top of the constraints' 5% derate, and lets the wires that
switch beside a net delay its late edges and hasten its early ones, as the
router estimates that coupling. The sign-off times the constraints alone on
its own extraction. On release 1.0 the aim reads setup 79 to 92 ps worse
than the sign-off, and on the fast grade 31 to 35 ps worse, with the
horizontal loop 71 to 74 ps worse. Its figures steer repair with a
margin, and only the sign-off's figures are compared with the specification.

.. list-table::
   :header-rows: 1

   * - run
     - flow, under the aim (ps)
     - sign-off (ps)
   * - 011, worst setup at SS
     - +26.2
     - +112.4
   * - 011, horizontal loop at SS
     - +26.2
     - +112.4
   * - 013, worst setup at SS
     - +16.4
     - +108.0
   * - 013, horizontal loop at SS
     - +30.8
     - +109.7
   * - 018 (fast grade), worst setup at SS
     - +23.0
     - +58.1
   * - 018 (fast grade), horizontal loop at SS
     - +43.1
     - +117.4
   * - 019 and 020 (fast grade), worst setup at SS
     - +2.9
     - +34.0
   * - 019 and 020 (fast grade), horizontal loop at SS
     - +7.3
     - +78.0

The sign-off's figure for the horizontal loop comes from ``make paths``, which
times the final DEF in the sign-off's timer with the sign-off's own
extraction and constraints, and gives the sign-off's worst slack exactly.

Worst paths
-----------

From run 013 on, each record carries the excerpt that ``make paths`` writes at
the end of ``make signoff``: the worst setup path at SS of each group and the
worst hold path at FF, with start, end, slack and largest stages. Groups whose
setup slack at SS is under 5% of their period are flagged there, with what
limits them and the next fix.
