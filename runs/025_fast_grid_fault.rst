025 fast grade, a fault of the second release's grid
===================================================

The second release needs a fault of its own, and the plan was one that the
goal ``ir_drop_with_chip_pct`` catches. A copy of run 024's final DEF was thinned
over the centre bay, between macro columns 3 and 4, and the sign-off ran
``--only grid,ir,goals`` or ``--only ir`` on a scratch copy of the project
whose build held that DEF.

.. list-table::
   :header-rows: 1

   * - M5 straps over the centre bay
     - ``grid``
     - static drop ``VDD`` / ``VSS``
     - with the chip's share, worse rail
   * - all taken out, those over the minima store cut above it
     - fails: 1,000 shapes cut off on each net
     - not measured (the net is not in one piece)
     -
   * - three of every four pairs taken out, with their vias and M3 patches
     - passes
     - 3.21% / 3.30%
     - 4.7%
   * - two of every three pairs taken out
     - not run
     - 1.94% / 2.34%
     - 3.74%

The bay's rows end 2.16 um short of the macro columns, so their rails reach
no strap outside the bay, and with every strap gone they float. The first
try also left pdngen's M3 patches on the via stacks (``SHAPE DRCFILL``),
which the grid check then found cut off, so the fault script takes those out
with the vias. With three of four pairs gone, the drop exceeds the locked 3% and ``ir``
fails before the goal is needed. With two of three gone, the rails are fed
every 8.1 um, ``ir`` passes and the goal fails by 0.74%, which is the case
that the goal exists for, and the grade's configuration first listed that
copy as the fault ``centre_bay_straps`` with ``fails = "goals"``. The faults
check of run 026 refused it:

.. code-block:: text

   ERROR faults       2 of 3 items passed, 2628 s
           error centre_bay_straps: fails = 'goals' is not a check that can catch a fault; see 'signoff help checks'

The sign-off takes no fault on ``goals``, so no fault can show the goal
failing alone. ``tests/faults/centre_bay_straps.py`` now keeps one pair in
four, and the entry names ``fails = "ir"``, which the copy fails at 3.21% on
``VDD`` and 3.30% on ``VSS`` (above). The goal itself is held by ``goals`` on
the real layout in every whole sign-off. The worst cells of the thinned
copies were hold buffers at (216.2, 61.3) um, on the west face of column 4.
