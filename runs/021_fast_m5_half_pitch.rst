021 fast grade, M5 straps at half their pitch (trial)
=====================================================

Run 020 left the chip 0.17% of IR drop on ``VDD``. Its drop formed a bowl of
12 to 16 mV away from the die's edges and peaked at 19.8 mV within 4 um of a
clock leaf buffer, between two M5 straps. The M5 straps are the lowest of the
grid and feed the M2 rails every 5.4 um, so the rails' own drop between them
grows with the square of that pitch. A scratch copy of commit a91f75c gave
the grade's M5 straps a pitch of 2.7 um, the other layers unchanged, and laid
the grade out again from run 019's floorplan database with eight threads.
The sign-off ran ``--only ir,slack`` on it, and ``flow/path_groups.tcl``
timed the groups at SS on its extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - run 020, M5 at 5.4 um
     - trial, M5 at 2.7 um
   * - static IR drop, ``VDD``
     - 2.83% (19.8 mV)
     - 1.76% (12.3 mV)
   * - static IR drop, ``VSS``
     - 2.08% (14.6 mV)
     - 1.38% (9.7 mV)
   * - left to the chip's grid, ``VDD``
     - 0.17%
     - 1.24%
   * - setup at SS, sign-off
     - +34.0 ps
     - +22.4 ps
   * - hold, sign-off
     - +9.5 ps
     - +8.3 ps
   * - setup under the aim, final; horizontal loop in the flow
     - +2.9 ps; +7.3 ps
     - −19.3 ps; −5.1 ps
   * - SLVT, cells routed, utilization
     - 16.9%, 65,813, 58.48%
     - 18.6%, 66,304, 58.52%
   * - global route overflow, router markers
     - 0, 0
     - 3 tracks, 0

The peak moved from the clock leaf buffer to a repair buffer near
(254.7, 86.7) um, and the bowl fell to 9 to 12 mV. The denser straps took M5
tracks from the signals and cost the layout 11.7 ps of setup at sign-off,
which it still meets. The flow under the router's aim misses by 19.3 ps, so
the ECO stage was left with a setup miss that it did not close. On the
sign-off's extraction the horizontal loop has +70.6 ps at SS (flow: −5.1 ps
under the aim).

The trial was not taken into the grade. The release run of the grade (run
022) had already started from commit df1aede with the grid of run 020, and
taking the trial in would have needed a new recorded sign-off and a second
clean run with ``--release``, about four hours more. The denser M5 grid for
the grade, with the flow's setup margin restored, is the next change.
