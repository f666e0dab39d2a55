Releases
========

Each release is named by its commit, since the repository keeps no tags.
The latest release comes first.

Release 1.2
-----------

Release 1.2 is release 1.1 with 915 spare cells in 59 clusters, placed, tied
and clocked in release 1.1's routed database by a scripted stage, so that a
later change can be made in the metal layers alone. Function, register map
(``ID`` reads 0x5347_0101), constraints, pins, abstract, scan chains and
timing are release 1.1's. The release commit is 4ac7bb2. Run 038 signed it
off on the working build of the same layout (SIGNOFF PASS, 31 checks, the
fault ``spare_input_open`` caught), and run 039, one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of 4ac7bb2, is its release
run: it rebuilt and signed off releases 1.0, 1.1 and 1.2, the fast grade's
second release and the compact derivative (SIGNOFF PASS on all five, release
true, exit status 0), with releases 1.0 and 1.1 rebuilt to run 032's final
DEFs. The rest of its figures were lost with its machine before they were
read (``runs/039_clean_release_signoff.rst``). Run 040 repeated it and was cut
off after the derivative's sign-off (four levels SIGNOFF PASS), with all four earlier DEFs equal to run
032's (``runs/040_clean_release_signoff.rst``). Run 041 rebuilt all five
layouts from a clean checkout of 4ac7bb2 and found release 1.2's final DEF
equal to the one that run 038 signed off
(``runs/041_clean_release_signoff.rst``).

Contents
~~~~~~~~

``spare/`` holds the stage (``place_spares.tcl``, ``route_spares.tcl``,
``route_paths.py``, ``finish_spares.tcl``), the spare-cell table
(``spare_table.py``), the coverage check (``spare_coverage.py``) and the
picture (``image.tcl``). ``signoff/sgm_engine_spare.toml`` includes release
1.1's locked limits and design file, and holds the ``[frozen]`` table against
release 1.1's database before fill, the goals and the fault. The views are in
``views-1.2/``, with the spare-cell table ``sgm_engine_spares.csv``. The
project's scan check takes the table (``flow/scan_shift.py --spares``), and
``make signoff`` reads each level's verdict line (``flow/verdict.py``) and
compares release 1.2's path groups with release 1.1's
(``flow/compare_paths.py``). Releases 1.0, 1.1, the fast grade and the
derivative are unchanged.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - specification or goal
     - release 1.2 (run 038)
   * - cells moved, removed, resized; cells added
     - 0; the plan's 927 (915 spares, 12 clock buffers)
     - 0, 0, 0; 927
   * - nets rerouted
     - 172, of them 42 leaves of release 1.1
     - 172, 42
   * - frozen against release 1.1
     - ports, pins, pin order, outline, clock tree, placement, logic, V5 to M9
     - unchanged but the spares
   * - setup at SS, hold at FF and SS
     - within 2 ps of +108.0, +10.0 and +28.8 ps
     - +107.8, +10.0, +28.8 ps
   * - horizontal loop; port groups
     - within 2 ps of release 1.1's
     - +109.7 ps; each within 1.0 ps
   * - power; static drop
     - within 1% of 126.8 mW; at most 3%
     - 127.18 mW; 1.90%
   * - every cell within 30 um of a cluster
     - at most 30 um
     - 27.4 um
   * - router markers, DRC, LVS
     - none, pass
     - 0, pass, pass
   * - fault of the release
     - caught
     - ``spare_input_open``, caught by ``structure``

Open weaknesses
~~~~~~~~~~~~~~~

The crossing from the ``applied`` registers of ``hclk`` into ``clk`` lost
3.6 ps of its 342.9 ps, since both ``hclk`` clusters hang on the leaf of those
registers; the comparison reports it and does not judge it. Twelve clusters
stand more than 40 um from the nearest usable leaf, up to 89.8 um in the east
bay, and take their clock through a buffer of their own. The spare flops are
in no scan chain and are not tested by scan. The router keeps the kit's V1
corner rule at the branches' anchors only through the obstruction that the
stage places, and the kit's DRC deck samples 137 of the die's 684 windows.

Compact derivative of release 1.1
---------------------------------

The compact derivative ``sgm_engine_compact`` is release 1.1 laid out again
from synthesis in a die of 292.086 x 180.90 um (52,838 um²) at 65% starting
utilization, with five macro columns and its own north pin table, for a slot
as high as release 1.1's and at most 293.0 um wide. Function, register map,
constraints, clocks, port budgets and latency are release 1.1's. The release
commit is dfee183. Run 032, one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of that commit, rebuilt and signed off release 1.0, the ECO of
release 1.1, the fast grade's second release and the derivative, each with
``--release`` and nothing open, and the project's checks passed on all four.
The final DEFs of releases 1.0, 1.1 and the fast grade equal those of run
027, and the derivative's equals that of run 030 (run 032 gives the
checksums).

Contents
~~~~~~~~

``flow/floorplan_compact.tcl`` holds the derivative's outline, columns and
bays, ``compact/pins.csv`` its pin table (written by ``flow/compact_pins.py``
from ``flow/pins.csv``), and ``flow/power.tcl`` gives it the fast grade's
second grid. ``signoff/sgm_engine_compact.toml`` includes the locked limits
and holds the fault ``upper_right_bay_straps``. The views are in
``views-compact/``. The settings are keyed to ``FLOW_GRADE=compact``, so
releases 1.0, 1.1 and the fast grade rebuild to the final DEFs of run 027.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - specification or goal
     - compact derivative (runs 030 and 032)
   * - die
     - 180.90 um high, at most 293.0 um wide and 53,000 um²
     - 292.086 x 180.90 um, 52,838 um²
   * - setup slack at SS, hold slack at FF
     - at least 0
     - +110.5 ps, +6.1 ps
   * - horizontal loop at SS, sign-off's extraction
     - at least 0
     - +125.8 ps
   * - static drop ``VDD`` / ``VSS``
     - at most 3%
     - 0.91% / 0.64%
   * - drop with the chip's share, worse rail
     - at most 3.0%
     - 2.27%
   * - global route overflow, router markers
     - at most 5 tracks on 4 gcell edges, none
     - 2 tracks on 2 gcell edges, none
   * - SLVT share, cells routed
     - at most 32%
     - 22.2%, 59,119
   * - project fault
     - caught
     - 1 of 1 (runs 031 and 032)

Fast grade of release 1.1, second release
-----------------------------------------

The grade's second release changes the supply grid on M5 and M6, so that the
block's static drop and that of a chip grid built to release 1.1's notes stay
within 3% together at the grade's current, and takes one hold pad off each of
29 ``px_`` inputs in the ECO stage. Everything else at the boundary is the
first release's. The release commit is 30e5aa6. Run 027, one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of that commit, rebuilt and
signed off release 1.0, the ECO of release 1.1 and the grade, each with
``--release`` and nothing open, and the project's checks passed on all three.
The final DEFs of releases 1.0 and 1.1 equal those of runs 016 and 022, and
the grade's equals that of runs 024 and 026 (run 027 gives the checksums).

Contents
~~~~~~~~

Against the first release (df1aede), ``flow/power.tcl`` lays the grade's M5
straps at a pitch of 2.7 um and its M6 straps under and between the M8
straps (:doc:`floorplan`, "Power grid of the fast grade"), ``flow/eco.tcl``
gives back ``px_`` hold pads that routing made surplus (:doc:`specification`,
"Second release of the fast grade"), and ``signoff/sgm_engine_fast.toml``
gains the goal on the drop with the chip's share and the fault
``centre_bay_straps``. Both flow changes are keyed to the grade, so releases
1.0 and 1.1 rebuild to the same final DEFs. The views in ``views-fast/`` are
the second release's. The first release stays buildable from its own commit.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - specification or goal
     - first release (run 020)
     - second release (runs 026 and 027)
   * - static drop ``VDD`` / ``VSS``
     - at most 3%
     - 2.83% / 2.08%
     - 1.01% / 0.82%
   * - drop with the chip's share, worse rail
     - at most 3.0%
     - 4.23%
     - 2.42%
   * - setup slack at SS, hold slack at FF
     - at least 0; the grid's budget at least +20 ps of setup
     - +34.0 ps, +9.5 ps
     - +20.9 ps, +9.2 ps
   * - horizontal loop at SS, sign-off's extraction
     - at least 0; the grid's budget at least +60 ps
     - +78.0 ps
     - +64.3 ps
   * - global route overflow, router markers
     - none as the aim, at most the first release's
     - 5 tracks on 4 gcell edges, 0
     - 1 track on 1 gcell edge, 0
   * - SLVT share, cells routed
     - at most 32%
     - 16.9%, 65,813
     - 18.3%, 65,865
   * - faults of the grade
     - each caught
     - 2 of 2
     - 3 of 3, the grid fault caught by ``ir`` (run 027)

Fast grade of release 1.1, first release
----------------------------------------

The fast grade is release 1.1 laid out again from synthesis for ``clk`` at
1.485 GHz (673.4 ps), which gives 247.5 Mpixel/s, in the outline and with the
pins, function, register map and latency of release 1.1. The release commit
is df1aede. Run 022, one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of that commit, rebuilt and signed off release 1.0, the ECO of
release 1.1 and the grade, each with ``--release``, and the project's checks
passed on all three. The final DEFs of releases 1.0 and 1.1 equal those of
commit df11e79 (run 022 gives the checksums), and the grade's final DEF
equals that of the working build of runs 019 and 020.

Contents
~~~~~~~~

The grade holds everything of release 1.1, unchanged, and adds
``constraints/sgm_engine_fast.sdc`` (the grade's period, reading the
constraints of releases 1.0 and 1.1), ``fast/design.json`` and
``signoff/sgm_engine_fast.toml`` (its design file and sign-off configuration,
with the locked ``signoff/sgm_engine_fast.limits.toml``), one fault of its own
in ``tests/faults/`` and the views in ``views-fast/``. The flow scripts gained
one setting for the grade, which holds each cell's threshold voltage in repair
from the clock tree on. The grade has no RTL patch of its own, so its RTL,
model, bench and cases are release 1.1's, in the patched copy that ``make
fast-source`` writes to ``build/fast/src``.

Views
~~~~~

``make fast-handoff`` writes the grade's views into ``build/fast/handoff`` and
``make fast-views`` copies the small ones into ``views-fast/``, held by the
grade's own ``rebuilt`` check. The abstract and pin table read as release
1.1's, the chain table differs in the lengths of chains 6 and 7, and the
Liberty views and SDC carry the grade's period and delays. :doc:`integration`
gives what the chip must change to take the grade.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - specification or goal
     - fast grade (runs 020 and 022)
   * - setup slack at SS, hold slack at FF
     - at least 0 at 673.4 ps
     - +34.0 ps, +9.5 ps
   * - horizontal loop at SS, sign-off's extraction
     - at least 0
     - +78.0 ps (+7.3 ps in the flow)
   * - throughput, latency
     - at least 247 Mpixel/s, 420 cycles
     - 247.5 Mpixel/s, 420 cycles (282.8 ns)
   * - SLVT share, port registers
     - at most 32%, within 30 ps
     - 16.9%, 10.5 ps
   * - cells routed
     - about 52,000 as placed
     - 65,813
   * - static IR drop, power on the workload
     - at most 3%, reported
     - 2.83%, 161.9 mW (estimates)
   * - faults of the grade
     - each caught
     - 2 of 2

Open points of the grade: the chip's grid may drop only 0.17% on ``VDD``
beside the macro's 2.83%, and the ten-cycle minimum of ``rst_n`` rests on the
timing argument of :doc:`crossings`, which the bench cannot show.

Release 1.1
-----------

Release 1.1 is release 1.0 with the read-only register ``ID`` at 0x01C, which
reads 0x5347_0101, added by a functional ECO on the routed 1.0 database. The
release commit is df11e79. Run 016, one ``make signoff`` from a clean
checkout of that commit, rebuilt release 1.0 and signed it off, then built
the ECO and signed it off, and the project's checks passed on both. Run 017,
the ECO's sign-off with ``--release`` on the ECO database of run 015, ended in
SIGNOFF PASS with all 32 applicable checks passed and nothing open. The
sources of the ECO at df11e79 equal those of run 017's checkout (eb09de4),
which differs only in documents and the worst-path report, and run 016
rebuilt the same 1.0 and ECO databases as the working build, DEF for DEF.

Contents
~~~~~~~~

Release 1.1 holds everything of release 1.0, unchanged, and adds
``eco/id_register.patch`` (the RTL, model, bench and case changes),
``eco/id_register.tcl`` (the ECO on the routed 1.0 database),
``eco/design.json`` and ``signoff/sgm_engine_eco.toml`` (its design file and
sign-off configuration), two faults in ``tests/faults/`` and the views in
``views-1.1/``. The RTL, model, bench and cases of release 1.1 exist only as
the patched copy in ``build/eco/src``, which ``make eco-source`` writes.

Views
~~~~~

``make eco-handoff`` writes the views of release 1.1 into
``build/eco/handoff``, as ``make handoff`` does for release 1.0, and ``make
eco-views`` copies the LEF abstract, the Liberty views at SS and FF, the SDC
of both modes, the pin order and the scan chains into ``views-1.1/``. The
ECO's ``rebuilt`` check holds them equal to the ones just built. Only the
Liberty views differ from release 1.0's, by the arcs of ``ahb_hrdata[30]``
and ``[28]`` (:doc:`integration`).

Figures
~~~~~~~

Every figure of the block that the ECO does not touch is release 1.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - specification or goal
     - release 1.1 (runs 015 and 016)
   * - setup slack at SS, hold slack at FF
     - at least 0
     - +108.0 ps, +10.0 ps
   * - AHB inputs and outputs, setup at SS
     - at least 0
     - +764.6 ps, +640.2 ps (1.0: +795.4, +691.7)
   * - AHB inputs and outputs, hold at FF
     - at least 0
     - +16.2 ps, +61.1 ps (1.0: +18.3, +60.7)
   * - cells added, moved, removed, resized
     - at most 80, 0, 0
     - 62, 0, 0, 0
   * - nets rerouted
     - recorded
     - 121
   * - ports, pins, pin order, outline, clock tree, V7 to M9
     - unchanged from release 1.0
     - unchanged
   * - cells routed
     - about 52,000 as placed
     - 60,450
   * - static IR drop, power on the workload
     - at most 3%, reported
     - 1.90%, 126.8 mW (estimates)
   * - ECO faults
     - each caught
     - 2 of 2

Open weaknesses
~~~~~~~~~~~~~~~

Those of release 1.0 stand. The patched bench compares only the byte lanes of
a narrow read of ``ID``, never asserts ``hresetn`` during a data phase at
0x01C, and reads ``ID`` in the first cycle after ``hresetn`` only because of
the reset lengths of its cases.

Release 1.0
-----------

Release 1.0 of ``sgm_engine`` is the block at 16 hypothesis lanes, laid out
in the outline frozen at RTL freeze (357.48 x 180.90 um) and signed off at
1.188 GHz at SS with OCV, with hold at SS and FF. The release commit is
86a5afc. Releases are named by their commits, because the repository keeps no
tags.
Run 014, one ``make signoff`` with ``--release`` from a clean checkout of that
commit, ended in SIGNOFF PASS with all 31 applicable checks passed and
nothing open.

Contents
~~~~~~~~

The release holds the RTL with its reference model and testbench, the
constraints of both modes, the synthesis and layout scripts, the sign-off
configuration and locked limits, the documents in ``doc/`` and the run
records in ``runs/``. The RTL differs from the freeze at 98fd45a only in the
left-right comparison of ``rtl/sgm_check.sv``, which now takes seven bits
(:doc:`design_review`, H4).

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - where
     - how it is built
   * - LEF abstract
     - ``views/sgm_engine.lef``
     - committed, ``make views``
   * - Liberty at SS and FF
     - ``views/sgm_engine_SS.lib``, ``views/sgm_engine_FF.lib``
     - committed, ``make views``
   * - SDC of the functional and scan shift modes
     - ``views/sgm_engine_func.sdc``, ``views/sgm_engine_shift.sdc``
     - committed, ``make views``
   * - pin order
     - ``views/sgm_engine_pins.csv``
     - committed, ``make views``
   * - scan chains
     - ``views/sgm_engine_scan_chains.csv``
     - committed, ``make views``
   * - GDS, netlist, SPEF, scan flop order
     - ``build/flow/handoff/``
     - ``make handoff``, not committed

``make handoff`` runs the flow from synthesis where needed, and the flow
repeats its layout exactly from the same sources, so the views built from a
checkout of the release commit equal the committed ones. The sign-off's
``rebuilt`` check holds them so. :doc:`integration` gives how the chip places,
supplies, clocks and tests the macro.

Figures
~~~~~~~

Every figure below is the sign-off's, from run 013, one ``make signoff`` from a
clean checkout of commit 903c630, which also wrote ``runs/signoff.csv``. The
release commit adds to 903c630 only documents and the records of that run.
Run 014 repeated the whole ``make signoff`` from a clean checkout of the
release commit with ``--release``, rebuilt the same layout and gave the same
figures (``runs/014_release_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.0 (run 013)
   * - setup slack, ``clk`` at 841.7 ps, SS
     - at least 0
     - +108.0 ps
   * - hold slack at FF and at SS
     - at least 0
     - +10.0 ps, +28.8 ps
   * - horizontal loop at SS
     - recorded
     - +109.7 ps
   * - throughput
     - at least 166 Mpixel/s
     - 198.0 Mpixel/s
   * - latency and its spread
     - constant, at most 448 cycles
     - 420 cycles, 0
   * - die
     - at most 64,700 um² (357.48 x 180.90 um)
     - 64,668 um²
   * - cells
     - about 52,000 as placed
     - 49,992 placed, 60,386 routed
   * - SLVT share
     - at most 32%
     - 14.8%
   * - port registers from the mean ``clk`` arrival
     - at most 30 ps
     - 17.9 ps
   * - static IR drop
     - at most 3%
     - 1.90% (estimate)
   * - power on the sustained workload, TT
     - reported
     - 126.8 mW (estimate)
   * - DRC, LVS, equivalence, crossings
     - pass
     - pass
   * - line and branch coverage
     - 90%
     - 100%, 99.3%
   * - mutants, all and control
     - 85%, 70%
     - 100%, 95%
   * - project faults
     - each caught
     - 4 of 4

Open weaknesses
~~~~~~~~~~~~~~~

None of these fails the sign-off. They are listed in the README as well.

- The rtl check rests on 20,000 random cycles for 80 of 45,116 compare
  points, and equiv and rtl compare with ``scan_en`` at 0 only.
- One control mutant survives, the reset of ``disp_announce``, which the
  eight-cycle minimum reset hides. This is reasoning, not a proof.
- SRAM timing and power come from typical views only, scaled to the corners
  by the kit's own cells, and the sign-off adds the specified macro power on
  top of the SRAM Liberty power, so SRAM paths, power and IR drop are
  estimates.
- The locked ``cells`` limit is 104,000, where the requirements give about
  52,000 as placed.
- The kit's DRC deck samples 137 of the die's 684 windows.
- The bench cannot place a result due at edges R0+1 to R0+4, and the
  ``hresetn`` race rests on the timing argument in :doc:`crossings`.
- Verilator mis-simulates the routed netlist with the kit's cell models, so
  the netlist checks run in the four-state simulator.
- The flow's timing reads one extraction for both corners, and the
  hand-off SDC carries the SRAM derates of SS and FF together.
- The ``scan_en`` group of the worst-path report frees the enable from its
  case analysis and gives it the shift budget of the scan inputs, which the
  constraints do not state.
