028 compact derivative: first layout
====================================

``make compact-gds compact-handoff`` on commit 37ee635 (eight threads): the
derivative's own synthesis of release 1.1 (44,365 cells, 32,643.8 um², the
same netlist as the ECO's reference synthesis), a die of 292.086 x 180.90 um
at 65.00%, five macro columns, the fast grade's second grid, and release
1.0's flow from placement on. Then ``signoff run
signoff/sgm_engine_compact.toml``, stopped once two checks had failed.

Three floorplan faults came out before the first whole layout, each at the
first placement.

* The upper-left, upper-right and east bays, held at the least width and
  rounded to 13.986 and 14.040 um, had no rows. Tapcell drops a row piece
  that is not wider than its least width by more than an end cap, and the
  least width given was 13.946 um. Placement packed their cells elsewhere and
  missed by 947.8 ps under the router's aim. The least width is now four
  sites under 14 um.
* The minima store, centred in a 40 um centre bay as in release 1.0, left row
  pieces of 9.7 um on either side, which tapcell drops as well (834 um² of
  rows lost). The store now stands against column B's halo, pins east.
* With both fixed, placement ended at −149.4 ps under the aim (0.0 ps
  without it), on paths from the ``up`` unit into the sum and winner unit,
  which the placer had put 93% into the upper-right bay beside the check
  unit. A trial put that unit into an inclusive region over the centre bay.
  Global placement took it as a fence for every other cell: the centre bay
  held only that unit (8.9% full), the others were pushed into the other
  bays (58% to 61%), placement missed by 742.1 ps and global routing
  overflowed by 20,150 tracks on 13,127 gcell edges. The region was
  dropped, and the outline was frozen at the numbers of this run.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - routed (flow, under the aim)
   * - worst setup slack
     - −149.4 ps
     - +14.3 ps (``u_upper_right`` smoothing adders)
   * - horizontal loop
     - +9.9 ps
     - +25.6 ps
   * - hold at FF
     - 
     - +5.1 ps
   * - utilization, cells
     - 68.50%, 50,832
     - 70.63%, 62,292
   * - SLVT share
     - 12.2%
     - 17.1%

Bays at placement (``flow/bay_report.py``): west 39.5%, upper-left 45.1%,
centre 47.3%, upper-right with D's slot 47.6%, east 13.3%. Global routing
ended 12 tracks over on 12 gcell edges after its repair, with free tracks
left, and the fullest gcells at (241.7, 103.7) um on column E's pin face,
at 121%, with 3.0% of the die over 100%. Detailed routing left no marker.

The sign-off failed two checks, both on the same cause.

.. code-block:: text

   FAIL  placement    3 of 4 items passed, 36 s
           fail taps: 62.316 um (at most 30), from rebuffer1451 at (64.53, 91.53) to a tap; 494 cells are too far
   FAIL  lvs          6 of 7 items passed, 267 s
           fail wells: 11 n-wells reach no tap (fill every row): 68.499,88.83 um, 68.499,89.91 um, ...

The rows at the height of the stack gaps ran across the whole core, and the
taps that fell under the gap blockages were removed with them, so the
pieces of those rows in the upper-left bay had none. Run 029 cuts those rows
at the blockages before tapcell. ``slack``, ``electrical``, ``clocks``,
``routing``, ``ir`` and the logic checks had passed before the run was
stopped.
