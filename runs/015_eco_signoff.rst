015 release 1.1, the ID register ECO, recorded
==============================================

The working build of commit ebd2774 holds the routed 1.0 database of run 013's
sources. ``make eco FLOW_THREADS=8`` applied ``eco/id_register.patch`` to a
copy of the sources, synthesized the copy as the equivalence reference, ran
``eco/id_register.tcl`` on the routed 1.0 database before fill, then the
base's fill stage and the GDS merge. ``make eco-handoff`` and ``make
eco-views`` wrote the views of release 1.1. The ECO's whole sign-off,
``signoff run signoff/sgm_engine_eco.toml --record``, then ran once on eight
jobs in 49 minutes and at most 14.2 GB, and wrote the ECO's rows of
``runs/signoff.csv``.

The first ECO run gave the new cells and nets the same names, which Yosys
refuses in the sign-off's netlist reader (``Cannot add cell
`\eco_id_data_read_next' because a signal with the same name was already
created``), so rtl, structure, crossings and equiv could not run. The nets now
end in ``_net``.

Sign-off
--------

.. code-block:: text

   PASS  lock rebuilt size structure bench design equiv coverage placement
         frozen crossings grid gatesim lvs electrical parasitics slack
         corners mutants macros power rtl routing exceptions constrained
         clocks sdc ir drc goals faults
   N/A   antenna levels record (--record wrote the file)
   SIGNOFF PASS sgm_engine_eco: 31 passed; not applicable: antenna, levels, record
   frozen   ports, pins, pin_order, outline, clock_tree, placement: 0 changes
            layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
            cells_added=62 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=121
   goals    cells_added 62 (at most 80), cells_moved 0 (at most 0), cells_removed 0 (at most 0)
   equiv    14196 of 14196 registers' next states and 50 of 50 outputs proved equal to the
            synthesised netlist
   faults   eco_id_wrong_word: caught by bench: test=reset_fabric: read of 01c (size 2) gave
            00000000, the register holds 53470101
            eco_id_bit_tied_low: caught by equiv: 1 of 50 outputs differ from the synthesised
            netlist: ahb_hrdata[0]
   figures: setup_slack_ns=0.10804 hold_slack_ns=0.01002 power_mw=126.82 die_area_um2=64668
            cell_area_um2=9650.7 synth_cells=44355 wire_length_um=5.6731e+05

The structure check passed with ``ahb_hrdata[31]``, ``[29]`` and ``[27]``
listed as constant and no listed name left unmatched. The mutants check drew
its mutants from the patched RTL, and the same control mutant survives as in
release 1.0 (the reset of ``disp_announce``). The bench, gatesim, rtl and
coverage checks ran on the patched sources in ``build/eco/src``.

The ECO
-------

The estimate written into the goals before the first ECO run was 58 cells of
decode, read data, ties and spares, and up to 22 buffers from repair. The ECO
script counts 64 new instances: the 58 planned and six ``BUFx2`` to
``BUFx5`` buffers. Repair put them on six base nets that the new cells load
and whose drivers it may not resize, three outputs of AHB port buffers and
three internal nets, where the slew came too near its limit. The
sign-off counts 62 added cells, which leaves out the two spare ties with no
connection. No base cell was moved, removed or resized.

.. list-table::
   :header-rows: 1

   * - cells added
     - count
   * - decode of 0x01C and next states: ``AND4x1``, ``AND3x1``, ``OR4x1`` (2),
       ``OR3x1``, ``OA21x2``, ``NAND2x1`` (2), ``NOR2x1`` (2), ``OR2x2`` (4),
       ``AND2x2`` (2)
     - 16
   * - read select: ``OR4x1``, ``INVx3``
     - 2
   * - block code bits 25, 24, 22, 18, 17, 16: ``OR2x2``
     - 6
   * - release bits 15 to 0: ``AO21x1``
     - 16
   * - ties of the release bits: ``TIEHIx1`` (bits 8 and 0), ``TIELOx1`` (14)
     - 16
   * - spare ties: ``TIEHIx1``, ``TIELOx1``
     - 2
   * - repair buffers
     - 6

The new cells sit in the top rows beside the AHB slave and the read data's
port buffers, between x = 156.9 and 189.5 um (``runs/eco_region.png``, drawn by
``make eco-picture``: new cells green, repair buffers yellow). The ECO
rerouted 118 nets by its own count, the new nets and the nets whose pins
changed, and the sign-off counts 121 rerouted. The router left no marker.

.. list-table::
   :header-rows: 1

   * - AHB paths
     - release 1.0
     - release 1.1
   * - inputs, setup at SS (sign-off extraction, ``make paths``)
     - +795.4 ps
     - +764.6 ps
   * - outputs, setup at SS (sign-off extraction, ``make paths``)
     - +691.7 ps
     - +640.2 ps
   * - inputs, hold at FF (sign-off extraction, ``make paths``)
     - +18.3 ps
     - +16.2 ps
   * - outputs, hold at FF (sign-off extraction, ``make paths``)
     - +60.7 ps
     - +61.1 ps
   * - inputs and outputs, hold at FF (the ECO stage's own timing)
     - +7.2 ps, +43.5 ps
     - +7.4 ps, +44.0 ps
   * - whole block, setup at SS and hold at FF (sign-off)
     - +108.0 ps, +10.0 ps
     - +108.0 ps, +10.0 ps

The 1.0 figures for setup are run 013's (``runs/013_worst_paths.rst``), those
for hold run 016's, whose report has the AHB hold groups
(``runs/016_worst_paths.rst``), and the 1.1 figures are in
``runs/015_worst_paths.rst``. The worst setup paths of both AHB groups are
the 1.0 logic, slowed slightly by the added loads. The worst AHB input hold
path of release 1.1 runs from ``ahb_hwrite`` through the new next-state OR of
``data_read``, 2.1 ps shorter than the 1.0 path through a hold buffer into
``data_write``.

From the synthesized netlist to GDS the 1.0 layout takes 6 min 34 s on eight
threads. From the routed 1.0 database to GDS the ECO takes 78 s: 27 s for the
ECO stage, 20 s for fill, 17 s for the picture and 14 s for the GDS merge.
Synthesis of the patched copy, needed only as the equivalence reference, adds
1 min.

Project checks
--------------

.. code-block:: text

   scan shift    17 chains match the report and hold all 14196 scan flops; SCAN PASS
                 damaged copy: SCAN FAIL: 2 chains, as it must
   reset         RESET PASS; damaged copy: RESET FAIL: 1 mismatches, as it must
   targets       cells 60450; TARGETS PASS
   hand-off      both SDC files read on the ECO's hand-off netlist without a warning;
                 the pins stand as flow/pins.csv gives

The views of release 1.1 are committed in ``views-1.1/``. Against ``views/``,
the abstract, both SDC files, the pin table and the chain table are equal,
and the Liberty views add the arcs of ``ahb_hrdata[30]`` and ``[28]``.

Not run here: the ECO from a clean checkout, which run 016 did.
