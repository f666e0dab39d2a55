023 fast grade, supply grid trials
==================================

Two scratch copies of commit ddf15b3 with the grade's M5 and M6 straps
changed in ``flow/power.tcl`` were laid out again from the first release's
pin database (run 019) with eight threads, and the sign-off ran
``--only slack,clocks,ir`` on each. ``make fast-targets`` timed the groups on
each trial's extraction. Both trials put M6 under every M8 strap of its own
net and three times between, 0.576 um wide at a pitch of 5.4 um, and M5 at a
pitch of 2.7 um (:doc:`../doc/floorplan`, "Power grid of the fast grade"),
with the M2 to M5 stacks held to three cuts across a strap. Trial B had
0.216 um M5 straps and trial C kept 0.12 um.

.. list-table::
   :header-rows: 1

   * - figure
     - first release (run 020)
     - trial B, M5 0.216 um
     - trial C, M5 0.12 um
   * - static drop, ``VDD``
     - 2.83% (19.8 mV)
     - 1.01% (7.08 mV)
     - 1.01% (7.05 mV)
   * - setup at SS, sign-off
     - +34.0 ps
     - +32.4 ps (``px_prior[5]``)
     - +7.2 ps (``px_left[18]``)
   * - hold at FF, sign-off
     - +9.5 ps
     - +7.0 ps
     - +9.1 ps
   * - horizontal loop at SS, sign-off extraction / flow under the aim
     - +78.0 / +7.3 ps
     - +34.0 / −37.4 ps
     - +63.1 / −5.8 ps
   * - setup under the aim, final / TNS
     - +2.9 ps / 0
     - −42.0 ps / −14,281.5 ps
     - −25.2 ps / −2,232.2 ps
   * - global route overflow
     - 5 tracks on 4 edges
     - 12 tracks on 12 edges
     - 1 track on 1 edge
   * - SLVT, cells routed
     - 16.9%, 65,813
     - 18.0%, 66,268
     - 18.4%, 65,602

The drop of both trials is 1.01%, so the M5 width does not set it. With
0.216 um straps the stack's limit of three cuts took a 1 × 3 array from M3 to
M4 and a single wide cut from M4 to M5, whose pads block more M3 and M4 than
the base's, and global routing ended 12 tracks over, the horizontal loop
44 ps worse than in trial C. Trial C was taken, with the cut limit dropped,
since at 0.12 um it gives the base's arrays anyway (1 × 3, 1 × 2, 1 × 2).

Trial C's worst path at sign-off is ``px_left[18]`` through seven hold
buffers (206 ps at SS). Timed on the sign-off's extraction with
``flow/path_groups.tcl``'s setup, every ``px_`` input had 31 to 34 ps of
hold at FF and 7 to 17 ps of setup at SS. The flow under the aim read the
same input at 24.1 ps of hold at FF and −15.6 ps of setup at SS. The pads
were placed at the clock tree stage, before routing, and the routed wires
added delay of their own, so they hold more than hold needs. Run 024 gives
that padding back.

By layer along its worst branch, trial C's drop is 2.57 mV on M7, 1.44 mV
on M8 and its vias, 1.30 mV on M6, 0.89 mV on the rails and 0.82 mV in the
M2 to M5 stack (``flow/ir_layers.py``), against 4.06, 1.53, 5.15, 5.31 and
1.84 mV in run 020, with 2.94 mV in run 020's M5 to M6 vias.
