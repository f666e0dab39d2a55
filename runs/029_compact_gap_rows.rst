029 compact derivative: rows cut at the stack gaps
==================================================

Commit f82de09 cuts each row across a stack gap at the gap blockages before
tapcell, so that every piece in a bay has end caps and taps. ``make
compact-gds compact-handoff compact-views`` (eight threads), then ``signoff
run signoff/sgm_engine_compact.toml --record``, stopped after ``ir``, since
global routing had missed its bound.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  slack        36 of 36 items passed, 249 s
   PASS  ir           2 of 2 items passed, 673 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9

Every check that ran passed. The drop was 0.84% (5.89 mV) on ``VDD`` and
0.78% (5.46 mV) on ``VSS``.

Global routing ended 28 tracks over on 28 gcell edges after its repair, over
the bound of 5 tracks on 4 edges, with the fullest gcells at (240.5, 103.7) um
at 119% and 3.3% of the die over 100%. The overflowing edges lay in three
places: between the facing pin faces of column A's and column B's south SRAMs
in the upper-left bay (x 59 to 70 um, y 58 to 67 um and at the gap), on
column C's pin face and through its stack gap, where the results of the
``up``, upper-left and horizontal units cross to the sum unit (x 145 to
156 um, y 67 to 86 um), and between the facing faces of column D's and
column E's north SRAMs (x 227 to 240 um, y 94 to 114 um). Release 1.0 has the
same facing pairs in bays of 15.39 um, where this floorplan gave the
upper-left and upper-right bays the least width of 14 um because their cells
were few.

.. list-table::
   :header-rows: 1

   * - figure (flow, under the aim)
     - run 028
     - run 029
   * - worst setup slack, routed
     - +14.3 ps
     - +5.0 ps
   * - horizontal loop, routed
     - +25.6 ps
     - +18.4 ps
   * - hold at FF, routed
     - +5.1 ps
     - +5.1 ps
   * - global route, tracks over
     - 12 on 12 gcell edges
     - 28 on 28 gcell edges

``flow/column_crossings.tcl`` read this layout's crossings on the routed DEF
with the flow's extraction: the group bus to the upper-left, ``up`` and
upper-right units at +390.2, +381.7 and +350.4 ps, the results of the ``up``,
horizontal and upper-left units into the sum unit at +130.6, +139.0 and
+247.4 ps, and the winners into the check unit at +156.6 ps, with 3.8 to
39.1 ps of wire delay on each worst path. ``flow/column_metal.py`` read M6
signal wire over 10.3%, 12.1%, 18.1%, 7.1% and 16.6% of the tracks over
columns A to E, with 21.5% under the straps.

Run 030 gives the two bays with facing pin faces release 1.0's 15.39 um.
