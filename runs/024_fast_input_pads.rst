024 fast grade, input pads given back in the ECO stage
======================================================

Trial C of run 023, in the same scratch copy, with one rule added to the ECO
stage for the grade: a pad buffer on a ``px_`` input goes where the input
misses setup at SS under the router's aim and its hold at FF under the aim
keeps 10 ps once that buffer's delay at FF is taken off, the buffer of least
delay first (``trim_input_padding`` in ``flow/eco.tcl``). Only the ECO stage
and those after it ran again. The sign-off ran ``--only slack,clocks,ir``.

.. code-block:: text

   eco_setup_before_ps -30.1
   eco_input_pads_removed 29
   eco_rerouted_nets 1944
   wns_ps -21.2
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - trial C (run 023)
     - with the rule
   * - setup at SS, sign-off
     - +7.2 ps (``px_left[18]``)
     - +20.9 ps (``px_left[5]``)
   * - hold at FF / SS, sign-off
     - +9.1 / +19.5 ps
     - +9.2 / +19.7 ps
   * - horizontal loop at SS, sign-off extraction / flow under the aim
     - +63.1 / −5.8 ps
     - +64.3 / −4.6 ps
   * - into the SRAMs at SS, sign-off extraction
     - +72.7 ps
     - +77.4 ps
   * - static drop, ``VDD`` / ``VSS``
     - 1.01%
     - 1.01% / 0.82%
   * - setup under the aim, final
     - −25.2 ps
     - −21.2 ps (``u_up.d2_select[5]`` to ``sx_smoothed[107]``)

Each of 29 inputs lost one buffer, and the worst ``px_`` input still carries
seven, since its setup under the aim turned positive after one. Setup at SS
is now inside the grid's budget of at least +20 ps. The flow stays 21 ps
under the aim on the ``up`` path's smoothing adders, which the sign-off reads
+64 ps better (loop group). The layout was taken as the second release; the
working build of ``make fast-gds`` rebuilt the same final DEF
(9c59aa65603fe324bd39c82b69ae9e2d).
