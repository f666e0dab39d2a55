Design review
=============

The plan was reviewed in rounds by reading it against the requirements.
Each row gives the failing case that was found, its severity, the change made
to the plan or the reason for none, and the bench run or layout run that
covers it. Bench runs are named by their ``+test=`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The prior descriptor arrives with its own column, so a 32-entry prior
       window aligned with the pixel computes change Δ + 16 in lane Δ.
       Delaying the whole pixel by 16 slots would cost 96 cycles of latency.
     - serious
     - The change groups run 16 slots behind the disparity groups, on the
       left descriptor, prior flags and configuration delayed by 16 slots.
       SRAM 2 and the change half of the minima store follow the change
       side's own column.
     - ``change_range``
   * - R2
     - A right-view table indexed by column mixes entries of two rows after a
       row gap, or when the width is not a multiple of 64.
     - serious
     - The right-view table and the right disparity history are kept on the
       free-running slot grid. Updates to columns left of column 0 are
       suppressed, and a left pixel with *x* − *D*\ :sub:`L` < 0 fails.
     - ``row_gaps``, ``widths``
   * - R3
     - A configuration copy at a stripe start reaches the previous stripe's
       pixels still in flight.
     - serious
     - The copy goes into a staged set that travels with the stripe's pixels
       by kind, so every unit uses the values of the pixel's own stripe.
     - ``stripe_config``
   * - R4
     - A toggle request across a reset of one domain copies reset values, or
       depends on the parity of earlier requests.
     - serious
     - The request is a four-phase level handshake. A compute reset marks a
       reload, and a synchronized ``hresetn`` blocks the copy.
     - ``reset_compute``, ``reset_fabric``
   * - R5
     - A reset synchronizer loses the first access or pixel after a reset.
     - serious
     - Both resets are released synchronously by the chip. ``hresetn`` acts
       on the ``hclk`` registers directly, and ``rst_n`` passes a four-stage
       pipeline with the first accepting edge stated in the interface
       specification.
     - ``reset_compute``, ``reset_fabric``
   * - R6
     - At 24 lanes a group is 192 bits and the plan's SRAM word mapping mixed
       disparities with changes.
     - moderate
     - SRAM *k* holds hypotheses 32\ *k* to 32\ *k* + 31. At 24 lanes a slot has
       three disparity groups and two change groups, none mixed.
     - every run at ``LANES=24`` (``make test LANES=24``), trial synthesis
   * - R7
     - The cell estimate of the unit table was misadded.
     - moderate
     - The table was corrected, and the choice of ``LANES`` rests on the
       trial synthesis at both values.
     - trial synthesis, recorded in the specification
   * - R8
     - A serial stage A of the horizontal loop is about 645 ps of logic at SS
       in LVT, over the period in RVT.
     - moderate
     - *C* + *a* − *m* and *C* + P2 are formed side by side and the smaller is
       kept, so *m* passes one subtract and one compare.
     - placed timing at SS, loop slack in every run record
   * - R9
     - The east output budget seemed to leave too little for the clock tree.
     - none
     - Port budgets count from the mean clock arrival, so the insertion delay
       cancels. No change.
     - timing and clocks checks of the first routed sign-off run

Lesser points taken into the plan: *m* is held in its own register for the
whole pixel, ``px_prior_disp`` is used by the temporal test, delay matching
between bays is counted in the cell figures, only control registers have a
reset, minimum port delays are 0, and both resets are pulsed after
``test_mode`` falls. The change recursion uses the minimum of its own 32 costs.
The grid is not re-phased after it is set, and an off-grid pixel sets a sticky
error. The block is the only level, so its IR-drop limit is the whole 3%.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The cost of a hypothesis whose right or prior column lies outside the
       row was undefined. It took whatever the window held (the previous row,
       idle port data or power-up state), so identical images gave results
       that depended on row gaps and history.
     - serious
     - Every such hypothesis has the fixed cost 24, for disparities and
       changes at both row ends.
     - ``change_range``, ``row_gaps``, ``widths``
   * - S2
     - A second apply, or a shadow write, while a copy was pending could lose
       a set, leave the pending bit stuck, or be sampled mid-change.
     - serious
     - An apply copies the shadow set into a separate applied set, which only
       an accepted apply changes. An apply while ``PENDING`` is 1 is dropped
       and sets ``APPLY_DROPPED``. Shadow writes never reach a copy in
       progress.
     - ``ahb``, ``stripe_config``
   * - S3
     - The reload after ``rst_n`` alone copied shadow values that were never
       applied, or were changing.
     - serious
     - The reload copies the applied set. ``PENDING`` includes the reload,
       so no apply is accepted until it is done.
     - ``reset_compute``
   * - S4
     - ``hresetn`` cleared the shadow registers before its synchronized copy
       could block a copy on the compute side.
     - serious
     - The shadow set, the applied set and the request are cleared at the
       fourth ``hclk`` edge that samples ``hresetn`` low, after the compute
       side has seen the reset. The timing argument is in the crossing notes.
     - ``reset_fabric``; the race itself needs the timing argument, since a
       zero-delay bench cannot show it

Hand-off round
--------------

The routed block was read as an integration team reads a hand-off, against the
requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The floorplan derived the die from the measured cell area on every
       run, so any synthesis after freeze moved the outline, the macro
       columns and the pins, where the requirements fix the outline at RTL
       freeze.
     - serious
     - The die and core of the freeze are numbers in the floorplan script,
       which stops on a netlist that would fill more than 54.5% of the core.
       The floorplan check holds the die and core to them.
     - ``flow-check-test`` in CI (a die one row taller fails), run 013
   * - H2
     - The SRAM arcs had 10% of derate at every corner, where the kit's own
       flops are 1.49 times slower at SS and 0.71 times as fast at FF as at
       TT, so a read path or a hold path around the macros could pass in
       sign-off and fail in silicon.
     - serious
     - The arcs are derated late by 1.56 at SS and early by 0.677 at FF, from
       the ratios that ``flow/corner_ratios.py`` measures. The worst paths
       out of and into the macros are reported at SS and FF with every
       routed run.
     - run 013: SRAM read capture +399.5 ps and the SRAM inputs
       +217.0 ps at SS, hold +100.6 and +30.6 ps at FF
   * - H3
     - The run records gave figures but no path, so nothing showed what
       limits the block.
     - moderate
     - ``make paths`` times the worst path of each group on the sign-off's
       extraction at the end of every ``make signoff``, and the records
       carry its excerpt.
     - run 013
   * - H4
     - The left-right test added one to a 6-bit disparity in 6 bits, so
       *D*\ :sub:`L` = 63 passed against *D*\ :sub:`R` = 0, and 0 against 63.
     - serious
     - The comparison takes seven bits. The RTL changed after freeze for
       this reason.
     - ``left_right_ends``, which fails on the old RTL at exactly the 15
       results concerned

Release 1.1 round
-----------------

The plan for release 1.1 was read against the requirements, the AHB slave's
RTL, :doc:`interface` and the 1.0 sign-off configuration before the ECO was
written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - An ECO configuration that names the patched copy's design file still
       has its files resolved from where the sign-off runs. From the
       project's root it reads the 1.0 RTL and bench, so ``rtl`` sees ERROR
       at 0x01C where the ECO netlist answers OKAY with 0x5347_0101, and
       ``gatesim`` runs a bench that expects ERROR there. Run from the copy,
       ``lock`` fails on the patched slave.
     - serious
     - The ECO has its own design file, ``eco/design.json``, whose RTL,
       bench, cases, model and specification paths name ``build/eco/src``
       from the project's root, and its sign-off runs from the root.
     - the ECO's whole sign-off in runs 015 and 016, with ``rtl``,
       ``equiv``, ``bench`` and ``gatesim`` on the patched sources
   * - E2
     - The block code 0x5347 sets bits 30 and 28, which then follow a read
       of ``ID``. The 1.0 allowance lists ``ahb_hrdata[31:27]`` as constant,
       so the structure check fails on listed names that match nothing, and
       its reason becomes false.
     - moderate
     - The ECO configuration lists only bits 31, 29 and 27, with a reason
       that holds with ``ID``.
     - the ECO's ``structure`` check in runs 015 and 016
   * - E3
     - The ECO's Liberty views gain arcs on ``ahb_hrdata[30]`` and ``[28]``.
       Copied into ``views/``, they fail the base's ``rebuilt`` check, and
       left out, the 1.1 hand-off has two untimed outputs.
     - moderate
     - The views of release 1.1 are committed in ``views-1.1/`` and held by
       the ECO's own ``[[rebuilt]]`` entries, and ``views/`` stays release
       1.0's.
     - ``rebuilt``, 7 of 7 for each release in run 016
   * - E4
     - With a tie cell only for each bit that reads 1, release 1.2 (minor 2)
       needs an input on bit 1 that does not exist, so a gate must be added
       and a metal-only ECO fails ``[frozen]`` base_layers.
     - moderate
     - Every bit of ``ID[15:0]`` has its own AND-OR input driven by a tie
       cell of its value, with a spare tie cell of each value beside them.
     - the ECO netlist (16 ``eco_id_read_*`` AND-OR cells, 16 ties and 2
       spares), and :doc:`integration`, which says how a later release
       number is set by metal alone

Lesser points of the same round were taken in as follows. :doc:`interface`
states both releases, since the bench is written from it. The ECO's faults
build the ECO database, not the 1.0 layout. The ECO's record has rows of its
own in ``runs/signoff.csv``.

Fast grade round
----------------

The plan for the fast grade was read against the requirements, the grade's
limits and the release 1.0 records, and its budgets were worked again at
673.4 ps before the first script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With every crossing at its bound of one ``clk`` period, the last apply
       that can change the applied set reaches the ``clk`` registers 8.85 ns
       after the reload starts, and the last sample after an eight-cycle
       ``rst_n`` comes at 8.08 ns. The first stripe after the reset can run
       with a torn set. The bench has no crossing delay and cannot show it.
     - serious
     - The grade requires ``rst_n`` low for at least ten ``clk`` cycles
       (6.73 ns), which gives 9.43 ns and 0.58 ns of margin.
     - the timing argument of :doc:`crossings`, section "Fast grade", and the
       reset length in :doc:`integration`, section "Fast grade"; the bench runs
       at the grade's period with resets of ten and twelve cycles (run 020),
       but has no crossing delay and cannot show the torn set
   * - F2
     - The grade draws more power than release 1.1, so a chip built to the
       1.1 integration notes, which leave 1.10% of IR drop to the chip,
       exceeds 3% in all. The limits also kept the SRAM power of 1.188 GHz.
     - serious
     - The grade's limits take 7.5 and 1.25 mW for the SRAMs, and the grade's
       integration notes give the chip's share from the grade's own drop.
     - the grade's ``ir`` check in run 020, and :doc:`integration`, section
       "Fast grade"
   * - F3
     - The target script holds the horizontal loop's slack as the flow writes
       it under the router's aim, which reads the loop about 80 ps worse than
       the sign-off. A fix sized to the sign-off's figure leaves the script
       failing.
     - serious
     - For the grade, ``make fast-targets`` takes the loop's slack from the
       worst paths timed on the sign-off's extraction and prints the flow's
       figure beside it.
     - ``make fast-targets`` in run 020, the loop's two figures in runs 018 to
       020, and ``targets-test``, which sees the option fail on a missed loop
   * - F4
     - The stream has no back-pressure and its ports are synchronous to
       ``clk``, so the grade delivers its rate only if the chip's clock and
       the warp block and post-filter move to 673.4 ps.
     - moderate
     - The integration notes state the chip's ``clk``, the neighbours'
       period and budgets, the pixel interval within a row, the reset length,
       the IR share and the latency in time.
     - :doc:`integration`, section "Fast grade"

Lesser points of the same round were taken in as follows. The hold buffers on
the ``px_`` inputs take 2.1 to 2.7 times as long at SS as at FF, and only
padding beyond what hold needs could be given back. The grade's worst path at
SS is such an input and meets setup, so the padding stands. The floorplan
check keeps its 54.5% tolerance, since the grade's floorplan stands at 53.61%.
The bench runs at the grade's period. ``ID`` reads the same in release 1.1 and
the grade, so software cannot tell the grades apart by it.

Fast grade, second release round
--------------------------------

The plan for the grade's second release was read against the requirements,
the grade's locked limits, the first release's run records, grid script and
integration notes, and the drop and track budgets were worked again before
the first script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Release 1.1's notes give the chip 1.10% at 126.8 mW. The grade draws
       161.9 mW, so a chip grid built to those notes drops up to 1.40%, and a
       block drop of 1.90% would still sum to 3.30%. A uniform half pitch on
       M5 (1.76%, run 021) misses as well.
     - serious
     - The block's drop is at most 3% − 1.10% × *P* / 126.8 mW on the worse
       rail, 1.60% (11.2 mV) at 161.9 mW, held on the measured power.
     - the goal below in runs 026 and 027 (2.42%), and the chip's share in
       :doc:`integration`, section "Fast grade"
   * - G2
     - The grade's configuration includes the locked limits, which set
       ``ir_drop_pct`` to 3. Setting it again in the grade's own file stops
       every run of the grade with an error.
     - serious
     - The grade's file holds the sum as a goal, ``ir_drop_pct + 1.10 *
       power_mw / 126.8`` at most 3.0.
     - ``goals`` in the grade's sign-off (runs 026 and 027) and the grade's
       ``lock`` and ``design`` in CI, which read the configuration; the
       sign-off takes no fault on ``goals``, so the grid's fault
       ``centre_bay_straps`` is caught by ``ir`` (run 025)
   * - G3
     - Straps kept sparse over the macro columns leave run 021's worst spot,
       a repair buffer in the fifth column's open slot, at the old pitch,
       where its rail part grows about four times.
     - serious
     - The dense M5 follows the rows, the open slots and the pin-face
       strips, and each layer's share is read from the current map before a
       region is kept sparse.
     - the per-layer table in :doc:`floorplan`, section "Power grid of the
       fast grade"; the dense M5 covers the whole core, and the worst cells
       of run 026 lie in the centre bay's rows
   * - G4
     - The first release met setup under the router's aim only after its
       ECO stage, and no lever is left with RTL, constraints, macros, bays
       and threshold voltages fixed, so a grid that costs routing cannot meet
       setup under the aim.
     - serious
     - Closure is judged on the sign-off's timing, with the grid budgeted
       14 ps of setup (at least +20 ps at SS) and 18 ps of the horizontal loop
       (at least +60 ps), the flow's figures recorded beside them.
     - runs 023, 024 and 026 (setup +20.9 ps, loop +64.3 ps on the sign-off's
       extraction, −4.6 ps under the aim), and ``make fast-targets``
   * - G5
     - M8 and M9 are the block's supply pins in the abstract and in the
       integration notes' strap table, and the ``ir`` check feeds every M9
       pin as ideal, so a denser M9 lowers the figure only by feeds that a
       chip built to the 21.6 um table does not give.
     - serious
     - M8, M9 and the vias from M7 up stay as they are, and the grid
       changes on M1 to M7 only.
     - ``views-fast/sgm_engine.lef`` equal to the first release's byte for
       byte, and the M8, M9 and M7 to M9 via shapes of the final DEFs
       compared in run 026

Compact derivative round
------------------------

The plan for the compact derivative was read against the requirements, the
derivative's locked limits as drafted and release 1.1's documents and run
records, and the bay, area and drop budgets were worked again before the first
script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Five columns leave 104 um of bays. With three bays at the 14 um that
       taps need, the west bay has 18.6 um and the centre bay 43.6 um for
       5,357 of the 7,181 um² of synthesized cells, so with release 1.0's
       growth of 1.21 times to placement the centre bay, less the minima
       store, stands at 67% and the west bay at 59%, where the flow places at
       0.6 density. Column C is full, so D's open slot reaches only the
       upper-right bay.
     - serious
     - Each bay is sized for one density at placement, none over 60%, with
       the minima store's footprint taken from the centre bay and D's slot
       given to the upper-right bay. The check unit stands east of columns C
       and D in the upper-right bay and D's slot.
     - the bay table of :doc:`floorplan`, section "Compact derivative"
       (planned 40% to 53%, placed 41% to 50%, run 030), the congestion read
       at global route in runs 028 to 030, and the bays found too narrow to
       route between facing SRAM faces in run 029
   * - C2
     - The draft goal ``ir_drop_pct + 1.10 * power_mw / 126.8`` takes the
       chip's share of release 1.1's footprint. The derivative draws about
       release 1.1's current from 18% less area through 14 M9 straps of each
       net against 17, so a chip grid built to release 1.1's notes drops
       about 1.35%, and a block drop of 1.85% passes the draft goal at 2.95%
       while the real sum is 3.19%.
     - serious
     - The locked goal is ``ir_drop_pct + 1.10 * (power_mw / 126.8) *
       (64668 / die_area_um2)`` at most 3.0.
     - ``goals`` in the derivative's sign-off (2.27%, run 030), and the
       chip's share on both rails in :doc:`integration`, section "Compact
       derivative"; the sign-off takes no fault on ``goals``, so the grid's
       fault ``upper_right_bay_straps`` is caught by ``ir``
   * - C3
     - A goal on ``die_area_um2`` alone lets a die of 300.0 x 176.58 um
       (52,974 um²) pass, which is wider than the slot and too short for the
       abutment.
     - serious
     - The locked limits hold ``die_height_um`` at 180.90 um,
       ``die_width_um`` at most 293.0 um and ``die_area_um2`` at most 53,000.
     - ``goals`` in the derivative's sign-off (292.086 x 180.90 um,
       52,838 um², run 030), and the derivative's outline in
       ``flow/check_floorplan.py --grade compact``, seen failing on a die one
       row taller (``make compact-flow-check-test``)

Lesser points of the same round were taken in as follows. The project's
floorplan check takes the derivative's aspect (1.5 to 1.75) and utilization
(65% within 1.5 points at the floorplan) with ``--grade compact`` and keeps
release 1.1's figures for the other levels. The room that the denser bays
may spend is the flow's under the router's aim, so each routed record gives
the flow's figures beside the sign-off's. Global routing keeps the fast
grade's first release (5 tracks on 4 gcell edges) as its bound.

Release 1.2 round
-----------------

The plan for release 1.2 was read against the requirements, release 1.1's
sign-off configuration and the project's own checks, and the spare cells were
followed through the sign-off's checks, the later metal-only change and the
release run before the first script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - About 58 clusters give about 116 ``SDFHx1`` and 29 clock gates with
       ``CLK`` tied low. The timer reports every register clock pin without a
       clock, constant or not, so ``constrained`` fails in both modes on about
       145 unclocked pins.
     - serious
     - Each spare flop and clock gate takes its clock from the nearest
       ungated leaf of its own clock. ``[frozen]`` excepts the added sinks
       with a reason, and the goals bound the rerouted nets by the leaves that
       gain one.
     - the one-cluster trial through ``constrained``, ``frozen``,
       ``structure``, ``equiv``, ``rtl`` and ``gatesim`` (run 033, all
       passed), and ``constrained`` in release 1.2's sign-off (run 038)
   * - S2
     - The project's scan check reports each instance with an ``SI`` pin that
       the chain report lacks. The spares' ``SI`` is tied low and the chain
       table is release 1.1's, so the check reports about 116 scan flops in no
       chain and stops ``make signoff``.
     - serious
     - ``flow/scan_shift.py --spares`` reads the spare-cell table, leaves
       those cells out of the chains and checks that the ``D``, ``SI`` and
       ``SE`` of each spare flop and the ``ENA`` and ``SE`` of each spare
       clock gate are on a net driven by a tie-low cell.
     - ``make spare-netlist-checks``: 17 chains and 915 spare cells pass, and
       the copy with ``spare_centre_01_flop_0``'s ``SI`` left open fails
       (``scan-spare-open``, run 038)
   * - S3
     - Any pending row turns the verdict into SIGNOFF OPEN, which exits 0, so
       ``make signoff`` would end with status 0 while release 1.2 is not
       signed off. An item that fails under a pending row cannot catch a fault
       either.
     - serious
     - Release 1.2 is signed off only on SIGNOFF PASS. ``make signoff`` keeps
       each level's output and ``flow/verdict.py`` fails on any last line but
       SIGNOFF PASS. The fault is caught by ``structure``, which has no
       pending row.
     - ``make verdict-test`` (passes ``tests/cases/verdict/pass.out``, fails
       ``open.out``), the release run, and the fault ``spare_input_open``
       caught by ``structure`` (run 038)
   * - S4
     - Clock gates stay in the tree as leaves, and around the AHB slave the
       nearest leaf is likely one of ``clk`` rather than of ``hclk``'s
       155-flop tree. A spare flop there wired into a register bit would make
       an unsynchronized crossing, and on a gated leaf it stops whenever the
       gate is shut.
     - serious
     - A leaf qualifies only if its way back to its port passes buffers
       alone; a cluster takes ``hclk`` where most registers within 10 um are
       on ``hclk``. No leaf takes more than three clusters, after four on one
       leaf took the spares' clock slew to 61.2 ps at TT (run 035); a leaf of
       port registers takes one within 5 um, and the leaves of each group's
       worst path none (run 036); a cluster more than 40 um from its leaf
       takes the clock through a buffer of its own (run 037). The floorplan
       document gives each connection's length, and the spare-cell table
       names each spare's clock, traced from the final DEF.
     - ``crossings`` and ``clocks`` in release 1.2's sign-off (run 038), the
       table of :doc:`floorplan`, section "Spare cells of release 1.2", and
       ``spare/spare_table.py``, which fails on a clock traced to a gate
   * - S5
     - The draft froze only V7 to M9 and set no goal on ``nets_rerouted``.
       Reaching about 30 spare inputs a cluster in a routed database can rip
       up and reroute nearby nets on M2 to M4 unseen.
     - moderate
     - The spares are routed in a scratch database in which every other wire
       is held, each leaf keeps its wires and gains a branch, and
       ``[frozen]`` holds V5 to M9. The sign-off counts new nets as rerouted,
       so the goals hold ``nets_rerouted`` at 172 and ``nets_rerouted - 130``
       (less the 118 tie nets and the 12 nets of the clock buffers), the nets
       of release 1.1, at 42, the leaves that gain a spare sink.
     - ``frozen`` and ``goals`` in release 1.2's sign-off (run 038)

Lesser points of the same round were taken in as follows. About 40 clusters
would cover every cell within 30 um; the grid has 54 and five more over the
likeliest places of a change. The utilization grows by 0.2 points, leakage by
well under 1% of the power, and the SLVT share, taps and tie loads hold.
