Pontoise-SGM specification
==========================

Pontoise-SGM is the semi-global stereo and scene-flow matching engine of the
stereo camera processor. It is one flat ASAP7 block, ``sgm_engine``, that turns
a stream of census-coded stereo pixels into a disparity and a disparity change
for every pixel, at a constant latency of 420 cycles of a 1.188 GHz clock. The
processor carries two engines, one for each stereo pair. This document is the
plan of the block: its units, pipeline, memories, clocks, resets, test
structure, floorplan and budgets. What is seen at the ports and registers is
specified in :doc:`interface`, and the floorplan is derived in
:doc:`floorplan`.

Rate
----

A 1920 x 1080 frame at 60 frames/s reaches the engine as ten stripes of 256
columns that overlap by 64 columns. The engine must therefore take

.. math::

   10 \times 256 \times 1080 \times 60 = 165.9\ \text{Mpixel/s}.

The compute clock ``clk`` runs at 1.188 GHz (841.7 ps), eight times the
148.5 MHz pixel clock of 1080p60. Each pixel has 96 hypotheses (64
disparities and 32 disparity changes), which ``LANES`` hypothesis lanes
process in groups. At 16 lanes a pixel takes six cycles, one slot, which gives
198 Mpixel/s, 19% above the need. The margin covers the gaps between rows and
stripes.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level, top module, sign-off configuration
     - ``sgm_engine``, ``signoff/sgm_engine.toml``
   * - compute clock and reset
     - ``clk`` (841.7 ps), ``rst_n``
   * - fabric clock and reset
     - ``hclk`` (2.5 ns), ``hresetn``
   * - modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
   * - port prefixes
     - ``px_`` west stream, ``res_`` east results, ``ahb_`` AHB-Lite,
       ``scan_`` and ``test_mode`` test
   * - SRAMs
     - ``fakeram7_256x256`` (nine), ``fakeram_256x64`` (one)

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - module
     - instance
     - function
   * - ``sgm_stream_in``
     - ``u_stream_in``
     - input registers, slot grid, acceptance, column and row counters,
       stripe configuration, 16-slot delay of the change side, announce bus
   * - ``sgm_cost``
     - ``u_cost``
     - right window of 64 descriptors, prior window of 32, ``LANES`` Hamming
       lanes, edge cost, group bus
   * - ``sgm_path_horizontal``
     - ``u_path_horizontal``
     - left-path recursion with the previous pixel's 96 costs in flops
   * - ``sgm_path_vertical``
     - ``u_upper_left``, ``u_up``, ``u_upper_right``
     - recursion on the previous row, three 256x256 SRAMs each
   * - ``sgm_minima_store``
     - ``u_minima_store``
     - the 256x64 SRAM with six path minima per column, and three-column
       windows of each kind
   * - ``sgm_sum_wta``
     - ``u_sum_wta``
     - 10-bit sums of the four paths, disparity and change winners
   * - ``sgm_check``
     - ``u_check``
     - right-view minima table, right disparity history, left result delay,
       left-right and temporal tests
   * - ``sgm_ahb_regs``
     - ``u_ahb_regs``
     - AHB-Lite slave, shadow and applied sets, apply handshake on ``hclk``
   * - ``sgm_config_sync``
     - ``u_config_sync``
     - compute half of the handshake, copy and reload, status levels
   * - ``sgm_sram_256x256``, ``sgm_sram_256x64``, ``sgm_clock_gate``,
       ``sgm_sync``
     -
     - wrappers of the SRAMs, the integrated clock gate and the two-flop
       synchronizer

Slot schedule
-------------

Time is cut into slots of six cycles, and each slot carries at most one
pixel. The cost unit puts one group of ``LANES`` hypotheses on the group bus
in each cycle, and all four path units take the same group.

.. list-table::
   :header-rows: 1

   * - cycle of the slot
     - 16 lanes
     - 24 lanes
   * - 0
     - disparities 0 to 15 of pixel *x*
     - disparities 0 to 23 of pixel *x*
   * - 1
     - disparities 16 to 31
     - disparities 24 to 47
   * - 2
     - disparities 32 to 47
     - disparities 48 to 63, lanes 16 to 23 idle
   * - 3
     - disparities 48 to 63
     - changes −16 to −1 of the change-side pixel, lanes 16 to 23 idle
   * - 4
     - changes −16 to −1 of the change-side pixel
     - changes 0 to +15, lanes 16 to 23 idle
   * - 5
     - changes 0 to +15
     - none

A change cost of pixel *x* needs the prior descriptors of columns *x* − 15 to
*x* + 16, and column *x* + 16 arrives 16 slots after the pixel. The change side
therefore runs 16 slots behind the disparity side, on the left descriptor,
row flags, prior disparity, prior valid bit and configuration of the pixel,
all delayed by 16 slots on the free-running grid. The left-right test waits
64 slots anyway, so the lag costs no latency. No group mixes the two kinds, at
either lane count.

Each kind has an announce bus that names the pixel six cycles before its first
group, so that the vertical units can read their SRAMs in time. Path costs
leave every path unit exactly four cycles after their group, which lets the
sum unit add the four paths of a group in one cycle.

Horizontal loop
---------------

Every disparity group of pixel *x* + 1 needs *m*, the least of the 64
disparity path costs of pixel *x*. At 16 lanes the first group of pixel
*x* + 1 comes three cycles after the last group of pixel *x*, so the loop is
cut into exactly three stages.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - A
     - the group's own
     - *C* + *a* − *m* and *C* + P2 are formed side by side and the smaller is
       kept, saturated to 8 bits; *a* = min(*L'*\ (*d*), *L'*\ (*d* ± 1) + P1)
       was formed a cycle earlier
   * - B
     - +1
     - least over the lanes, down to two partial minima
   * - C
     - +2
     - the partial minima merged with the running minimum of the pixel

Only *m* arrives late, and it passes one subtract and one compare in stage A.
*m* has its own register, loaded from stage C at the pixel's last group and
held for the whole of the next pixel, because the running minimum of that
pixel restarts while its groups still need *m*. The previous pixel's costs
are kept in a delay line, so each lane reads its neighbours at fixed places
with no multiplexer. The change hypotheses use the least of their own 32
costs and have a five-cycle loop. At 24 lanes stage B takes two cycles and the
loop four.

Latency
-------

The latency is fixed at 420 cycles, from the edge that samples a pixel to the
edge at which a receiver samples its result. The output registers load at
edge *k* + 419 for a pixel sampled at edge *k*.

.. list-table::
   :header-rows: 1

   * - step
     - edge after *k*
   * - input registers
     - 0
   * - announce bus
     - 1
   * - first disparity group on the group bus, after two register stages for
       the crossings of the macro columns
     - 7
   * - path costs of a group
     - group + 4
   * - sums of a group
     - group + 6
   * - disparity winner, change winner of the pixel 16 slots earlier
     - 20, 22
   * - left-right test, 64 slots after the pixel, with the change result merged
       at slot 17
     - 64 slots later
   * - output registers, through the result line of 66 slots
     - 419

The left-right test reads *D*\ :sub:`R`\ (*x* − *D*\ :sub:`L`). The entry of
right column *c* is final once left column *c* + 63 has added its sum for
*d* = 63, that is 63 slots after column *c*. The right-view table and the right
disparity history are shift registers of 64 entries that move by one place
every slot on the free-running grid, which is the plan's indexing by slot
count modulo 64 without the write multiplexers. Disparity *d* of the current
pixel always updates place *d* of the table, and the check of pixel *x*, made
64 slots after it, selects place *D*\ :sub:`L` of the history. Gaps between
rows and widths that are not a multiple of 64 therefore keep every entry
apart.

Memories
--------

Each vertical path unit keeps the previous row's 96 path costs of every column
in three ``fakeram7_256x256``, 32 costs of 8 bits in each word. SRAM 0 holds
disparities 0 to 31, SRAM 1 disparities 32 to 63 and SRAM 2 the changes, at
either lane count. The ``fakeram_256x64`` of the minima store holds, for each
column, the disparity and change minima of the three vertical paths, six
bytes of the 64-bit word.

.. list-table::
   :header-rows: 1

   * - hazard
     - rule
   * - single port
     - each SRAM makes at most one access a cycle; its read and write of a
       slot fall in different cycles
   * - read data
     - ``rd_out`` is used only in the cycle after a read, and is registered
   * - upper-left path
     - the read of column *x* − 1 for pixel *x* is scheduled before the write
       of this row's column *x* − 1 in the same slot
   * - change lag
     - SRAM 2 and the change half of the minima store are addressed by the
       change side's own column; the store writes a column's word once its
       change minima are known and holds the disparity minima of the last 16
       columns in flops until then
   * - row 0, edge columns
     - previous costs and minima are taken as zero, without reading
   * - width
     - a row of at least 32 columns gives the minima store time to write a
       column before the next row reads it
   * - hold at macro inputs
     - the macros need 50 ps of hold; their clock pins join the register tree
       after it is built

The SRAM models of the kit are typical only (0.7 V, 25 °C), so their arcs
are scaled to each corner by the kit's own cells. ``flow/corner_ratios.py``
reads the RVT Liberty files at an input slew of 40 ps and a load of 5.76 fF,
the middle of the TT tables.

.. list-table::
   :header-rows: 1

   * - arc
     - TT (ps)
     - SS / TT
     - FF / TT
   * - ``SDFHx1`` clock to ``QN``, rise and fall
     - 84.9, 84.0
     - 1.467, 1.485
     - 0.713, 0.713
   * - ``DFFHQNx1`` clock to ``QN``, rise and fall
     - 83.4, 82.0
     - 1.468, 1.483
     - 0.713, 0.714
   * - ``BUFx4`` rise and fall
     - 39.4, 42.5
     - 1.332, 1.359
     - 0.773, 0.771

The largest SS ratio, 1.485, and the smallest FF ratio, 0.713, bound the SRAM
arcs. At SS their late derate is 1.485 x 1.05 = 1.56, which puts the read data
of a ``fakeram7_256x256`` 340 ps after its clock where the view gives 218 ps.
At FF their early derate is 0.713 x 0.95 = 0.677. The other side of each corner
keeps 10%, as at TT. The sign-off names the corner to the constraints as
``SIGNOFF_CORNER``, and the flow as ``flow_corner`` in each session. A flow
session that loads both corners takes the late figure of SS and the early
figure of FF together. Every figure that depends on SRAM timing is still an
estimate.

Configuration, clocks and resets
--------------------------------

The AHB-Lite slave on ``hclk`` writes a shadow set. An apply copies it into an
applied set on ``hclk`` and raises a request, a level that crosses to ``clk``
through a two-flop synchronizer. The compute side copies the applied set at
the next stripe start, whole, and acknowledges through a second synchronizer.
The applied set crosses without synchronizers, because the handshake holds it
still whenever the compute side can take it. Each unit loads the fields it
needs when the stripe's first pixel of the matching kind reaches it, so pixels
of the previous stripe in flight keep their values. The crossings and the
timing argument of the reload are in :doc:`crossings`, and what software sees
is in :doc:`interface`.

``rst_n`` reaches the compute registers through a four-stage pipeline, so the
first pixel after a reset is sampled at edge *R* + 5. ``hresetn`` acts on the
``hclk`` registers directly, and clears the configuration four cycles late so
that the compute side sees the reset first. Only control registers have a
reset. Datapath registers whose contents are qualified by a valid bit that is
reset have none.

Test
----

Every flop on ``clk`` becomes an ``SDFHx1`` after the floorplan and is stitched
by placement into 16 chains of about 840 flops. The 155 flops on ``hclk`` form
chain 16. No chain ends on a synchronizer's first stage. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind ``sgm_clock_gate``, with ``SE`` driven by
``scan_en``, and gate the register groups that load at most once a slot: the
descriptor windows, the change lag, the check's history and result line, and
the SRAM read registers. In mode ``shift`` both clocks run at 10 ns with
``scan_en`` and ``test_mode`` at 1.

Floorplan
---------

The floorplan follows the data flow from west to east, in bays between six
columns of macros: the west bay with the stream input and cost unit, the
upper-left bay, the centre bay with the up path, horizontal path, sum and
winners, check, minima store and configuration, the upper-right bay and the
east bay with the output registers. Each macro column faces the bay of its
path unit. :doc:`floorplan` derives the outline, columns, bays, pins and power
grid.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - setup uncertainty
     - 25 ps on ``clk``, 75 ps on ``hclk``
   * - hold uncertainty
     - 8 ps
   * - OCV
     - 5% early and late on cells and nets
   * - SRAM arcs
     - late 1.56 at SS and early 0.677 at FF, 10% on the other side of each
       corner, from the kit's TT views (see Memories)
   * - ``px_`` input delay
     - 380 ps maximum, 0 minimum
   * - ``res_`` output delay
     - 420 ps maximum, 0 minimum
   * - ``ahb_`` delays
     - 1.25 ns each way
   * - crossings between ``clk`` and ``hclk``
     - at most one ``clk`` period, with no hold check
   * - corners
     - setup at SS (0.63 V, 100 °C), hold at SS and FF
   * - SLVT
     - at most 32% of cells

Port delays count from the mean clock arrival at the registers, which the
chip balances to its own, so the tree's insertion delay cancels. The port
registers are kept within 30 ps of that mean. No false or multicycle path is
set within ``clk``.

Size and lane count
-------------------

The lane count was chosen from a trial synthesis at both values, with SS
libraries and all registers kept.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells after synthesis
     - registers
     - area (um², macros included)
     - cells as placed
   * - 16
     - 43,800
     - 13,545
     - 32,436
     - 50,281
   * - 24
     - 54,106
     - 15,255
     - 33,882
     - not placed

Placement adds the scan flops, the repair buffers and the scan enable tree.
At 16 lanes the placed design has 50,281 cells without taps, the nearer of the
two to the planned 52,000, so ``LANES`` is 16. At 24 lanes synthesis alone
already gives 54,106 cells, and placement would add about 6,000 more. The
units' shares at 16 lanes are about 5,800 cells for each vertical path, 5,700
for the horizontal path, 7,500 for the cost unit, 6,800 for the check, 2,600
for the sum and winners, 2,300 for the stream input, 1,300 for the minima
store and 860 for the configuration. The check is over the plan's estimate of
4,500 because of its 66-slot result line.

RTL freeze and outline
----------------------

The RTL is frozen at commit 98fd45a, after all eleven bench runs passed at 16
and 24 lanes, coverage reached its bars and the mutants were caught, and the
routed layout met setup at SS and hold at FF. A later change of the RTL needs
a reason from a report, a review or a failing test. The outline follows from
the frozen netlist at 53% starting utilization, as :doc:`floorplan` derives
it, and is fixed from then on. ``flow/floorplan.tcl`` holds the die and core
below as numbers and stops on a netlist that would fill more than 54.5% of
the core, and the floorplan check fails on any other die or core.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 357.48 x 180.90 um, 64,668 um²
   * - core
     - 353.16 x 176.58 um, 62,361 um²
   * - aspect ratio
     - 2.0, long side west to east
   * - starting utilization
     - 53%, cells 7,181 um² and macros 25,839 um²

Release 1.1
-----------

Release 1.1 adds the read-only register ``ID`` at 0x01C, the one free word of
the register map, which release 1.0 answered with ERROR. ``ID`` reads
0x5347_0101: the block code 0x5347 in [31:16], the major release in [15:8] and
the minor release in [7:0]. Software tells the releases apart by a word read
of 0x01C. ERROR means release 1.0, and OKAY means a release with ``ID``,
whose ``MAJOR`` and ``MINOR`` fields name it. :doc:`interface` gives the
register and the responses of both releases.

The change is a functional ECO on the routed 1.0 database, and the 1.0 RTL,
constraints and layout scripts stay as they are, so ``make`` still rebuilds
release 1.0. The RTL, model, bench and case changes of release 1.1 are one
patch, ``eco/id_register.patch``, which ``make eco-source`` applies to a copy
of the sources in ``build/eco/src``. ``eco/id_register.tcl`` takes the routed
1.0 database before fill and adds the decode of 0x01C and the read data of
``ID`` as new cells in free sites beside the AHB slave, with every base cell
locked in place. It routes only the new and rewired nets, and the base's fill
stage, extraction and GDS merge follow. Only ``hclk`` logic changes, so no
crossing, clock, scan chain or port budget changes.

The ECO keeps the 1.0 next-state logic and adds to it. A legal transfer to
0x01C now starts a read or write data phase and keeps ``ahb_hreadyout`` high,
where release 1.0 started an ERROR response. In the data phase of a read of
0x01C the read data takes the ID word. Each of ``ID[15:0]`` has its own
AND-OR input into its read data bit, driven by a tie cell of the bit's value,
and one spare tie cell of each value lies beside them. A later release number
is then a change of the wires from the ties alone (:doc:`integration`). Bits
30 and 28 were tied low in release 1.0 and now follow the ID select, and the
other set bits of the block code join the read data through an OR gate.

Release 1.1 has its own sign-off configuration,
``signoff/sgm_engine_eco.toml``, with the same locked limits and its own design
file, ``eco/design.json``, which names the patched sources in ``build/eco/src``
from the project's root. Its ``[frozen]`` table holds the ports, pins and pin
order, the outline, the clock tree, the place of every base cell and the wires
and vias of V7 to M9 to the 1.0 database before fill. Its goals hold the cells
moved and removed at 0 and the cells added at 80 or fewer. That bound was set
before the first ECO run: 58 cells of decode, read data, ties and spares, and
up to 22 buffers from repair. Equivalence is proved against the patched RTL
synthesized by the base's synthesis script.

Fast grade
----------

The fast grade is release 1.1 with ``clk`` at 673.4 ps (1.485 GHz), ten times
the 148.5 MHz pixel clock, which gives 247.5 Mpixel/s at six cycles a pixel.
The function, the register map, the ports, the pin table and pin order, the
outline and the latency of 420 cycles stay those of release 1.1, and the
latency is 282.8 ns at the grade's period. ``ID`` reads 0x5347_0101, since it
names the function's release and not the grade. ``hclk``, the shift mode,
every port budget, the uncertainties, OCV, the corners, the SLVT share, the
routing layers and the IR limit are unchanged, and the crossing bounds keep
their one ``clk`` period at the new period. ``rst_n`` must be asserted for at
least ten ``clk`` cycles (6.73 ns), where releases 1.0 and 1.1 need eight,
because the reload after it would otherwise sample the applied set before the
last apply has settled (:doc:`crossings`, section "Fast grade").

The grade is a new layout from synthesis. ``make fast`` applies
``eco/id_register.patch`` to a copy of the sources in ``build/fast/src``,
synthesizes the copy from scratch against
``constraints/sgm_engine_fast.sdc``, which sets the grade's period and reads
the constraints of releases 1.0 and 1.1, and lays it out in ``build/fast``
with the flow scripts of release 1.0. The outline, the macro orientations and
``flow/pins.csv`` are release 1.0's, and the floorplan script sizes the bays
from the units' measured areas by the same rule (:doc:`floorplan`, section
"Fast grade"). Synthesis at 673.4 ps gave 46,069 cells and
32,821.8 um\ :sup:`2` against 44,420 and 32,643.5 um\ :sup:`2` at 841.7 ps.
The floorplan stands at 53.61% of the core, inside the floorplan check's
54.5%, so the check keeps its tolerance.

The grade has no RTL patch of its own. The budget below moved each group's
worst path of the release 1.0 sign-off by the 168.3 ps that the period loses,
and expected the sum unit and stage A of the horizontal loop to miss. The
first layout of the grade, with the flow of release 1.0 unchanged (run 018),
met setup at the sign-off with the horizontal loop at +117.4 ps, because
synthesis and repair at the grade's period chose faster structures and cells
for those paths. A report that only an RTL change could close was never seen,
so stage A keeps its compare and the loop keeps its three stages and its
one-cycle running minimum as in release 1.1.

.. list-table::
   :header-rows: 1

   * - group, worst path at SS
     - release 1.0 sign-off at 841.7 ps
     - same path moved to 673.4 ps
     - grade sign-off (run 020)
   * - all paths
     - +108.0 ps
     - −60.3 ps
     - +34.0 ps (a ``px_`` input)
   * - horizontal loop
     - +109.7 ps
     - −58.6 ps
     - +78.0 ps
   * - ``px_`` inputs
     - +141.7 ps
     - −26.6 ps
     - +34.0 ps
   * - into the SRAMs
     - +217.0 ps
     - +48.7 ps
     - +129.7 ps
   * - ``res_`` outputs
     - +211.7 ps
     - +43.4 ps
     - +88.9 ps
   * - SRAM read capture (estimate)
     - +399.5 ps
     - +231.2 ps
     - +227.4 ps

The grade's first release differs from release 1.0's flow in one setting. At 673.4 ps
repair under the router's aim swapped cells to SLVT at every stage, 2,617
scan flops among them, and the first layout ended at 38.0% of its cells in
SLVT, over the limit of 32%, while the sign-off read its setup 35 ps better
than the flow. From the clock tree on the grade's repair keeps each cell's
threshold voltage and closes by sizing and buffering alone (runs 019 and
020), which leaves 16.9% of 65,813 cells in SLVT. The setting is keyed to the
grade, so releases 1.0 and 1.1 run the same commands as before and rebuild
the same final DEFs.

The first release's worst path at SS is a ``px_`` input through the five
hold buffers that its 0 ps minimum input delay asks at FF. Their delay at SS
is 2.1 to 2.7 times that at FF, and the path still meets setup by 34.0 ps, so
the padding was left as the hold repair placed it. The second release gives
part of it back (below).

Second release of the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release (commit df1aede) drops 2.83% on ``VDD`` at 161.9 mW
(run 020). The grade takes release 1.1's place in the chip, whose grid was
sized for 1.10% at release 1.1's 126.8 mW and drops in proportion to the
block's current, so at the grade's power *P* the chip's part is
1.10% × *P* / 126.8 mW, and the first release left the sum at 4.2%. The
second release keeps the sum within the 3% limit on the worse rail. The
grade's sign-off holds it as a goal, ``ir_drop_pct + 1.10 * power_mw / 126.8``
at most 3.0, on the measured drop and power.

Only the supply grid on M5 and M6 changes, and the flow's ECO stage gains one
rule for the ``px_`` inputs. RTL, constraints, outline, pin table and pin
order, macro places, bays, ``ID``, function and latency are the first
release's, and so are M7, M8, M9 and the vias from M7 up, which are the
block's supply pins. The grid is derived in :doc:`floorplan`, section "Power
grid of the fast grade". Placement, scan stitching and the clock tree are
redone on the new grid, so cells, clock arrivals and the Liberty views are the
second release's own (:doc:`integration`).

The denser grid takes M3 to M6 tracks. Its first layout ended 25 ps under the
router's aim after the ECO stage, and the sign-off's worst path, at +7.2 ps,
was a ``px_`` input padded with seven hold buffers. The clock tree stage pads those inputs for
hold at FF before their wires are routed, and the routed wires add delay of
their own, so the sign-off read 31 to 34 ps of hold on every ``px_`` input at
FF while their setup at SS was 7 to 17 ps (run 023). On the fast grade the
ECO stage therefore takes out pad buffers on a ``px_`` input whose setup at SS
misses under the router's aim, one at a time, the buffer of least delay at FF
first, while the input's hold at FF under the aim keeps 10 ps after that
buffer's delay is taken off. It took one buffer from each of 29 inputs (run 024).

.. list-table::
   :header-rows: 1

   * - figure
     - first release (run 020)
     - second release (run 026)
   * - static drop, worse rail
     - 2.83% (``VDD``)
     - 1.01% (``VDD``)
   * - static drop, other rail
     - 2.08% (``VSS``)
     - 0.82% (``VSS``)
   * - power
     - 161.9 mW
     - 162.1 mW
   * - drop with the chip's part
     - 4.23%
     - 2.42%
   * - setup at SS, sign-off
     - +34.0 ps (``px_prior[5]``)
     - +20.9 ps (``px_left[5]``)
   * - hold at FF, sign-off
     - +9.5 ps
     - +9.2 ps
   * - horizontal loop at SS, sign-off extraction / flow under the aim
     - +78.0 / +7.3 ps
     - +64.3 / −4.6 ps
   * - into the SRAMs at SS, sign-off extraction
     - +129.7 ps
     - +77.4 ps
   * - SLVT share, cells routed
     - 16.9%, 65,813
     - 18.3%, 65,865

The grid's cost stays inside the budget of 14 ps of sign-off setup and 18 ps
of the loop: setup fell by 13.1 ps and the loop by 13.7 ps. The loop's cells
were not swapped, and repair keeps threshold voltages from the clock tree on as
in the first release.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative, ``sgm_engine_compact``, is release 1.1 for a slot as
high as release 1.1's and at most 293.0 um wide. Function, register map
(``ID`` reads 0x5347_0101), ports, constraints, clocks, port budgets and
latency are release 1.1's, and it has no RTL patch of its own. ``make
compact`` applies ``eco/id_register.patch`` to a copy of the sources in
``build/compact/src``, synthesizes the copy from scratch against
``constraints/sgm_engine.sdc`` and lays it out in ``build/compact`` with
release 1.0's flow scripts. Its own settings are the outline, columns and bays
of ``flow/floorplan_compact.tcl``, the north pin table ``compact/pins.csv``
and the fast grade's second supply grid (:doc:`floorplan`, section "Compact
derivative"). The die is 292.086 x 180.90 um (52,838 um²) at 65.00% at the
floorplan, in five macro columns. Its configuration
``signoff/sgm_engine_compact.toml`` includes the locked limits, which hold
the die at 180.90 um high, at most 293.0 um wide and at most 53,000 um², and
the block's drop on the worse rail plus the chip grid's part at the block's
current density, ``ir_drop_pct + 1.10 * (power_mw / 126.8) * (64668 /
die_area_um2)``, at most 3.0.

The derivative draws about release 1.1's current from 18% less area, so a
chip grid built to release 1.1's notes drops about 1.36% under it, and the
block may drop about 1.64%. Release 1.1's grid drops 1.90% at 126.8 mW over
release 1.1's area, which would leave the sum over 3.3%, and nearer 3.7% at
the derivative's current density, so the derivative takes the fast grade's
second grid, M5 at 2.7 um and M6 under every M8 strap and three times
between, with M7, M8 and M9 as in release 1.1. It drops 0.91% on ``VDD``.

Every crossing of a macro column fits the pipeline stages of release 1.1: the
group bus crosses columns A and B to the upper-left and ``up`` units with
+386 ps, and columns A to D to the upper-right unit with +336 ps, and the path
results reach the sum unit across columns C and D with at least +186.6 ps. The
sum unit stands in the upper-right bay with the check unit, where the placer
put it. The worst paths of the derivative are the smoothing adders of the
path units, inside their bays, as in release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs 016 and 027)
     - compact derivative (run 030)
   * - die
     - 357.48 x 180.90 um
     - 292.086 x 180.90 um
   * - setup at SS, sign-off / flow under the aim
     - +108.0 / +26.2 ps
     - +110.5 / +14.2 ps
   * - horizontal loop at SS, sign-off / flow under the aim
     - +109.7 / +30.8 ps
     - +125.8 / +42.9 ps
   * - hold at FF / SS, sign-off
     - +10.0 / +28.8 ps
     - +6.1 / +12.9 ps
   * - ``px_`` inputs, ``res_`` outputs, into the SRAMs at SS
     - +141.7, +211.7, +217.0 ps
     - +207.0, +218.7, +237.9 ps
   * - SRAM read capture at SS (estimate)
     - +399.5 ps
     - +374.2 ps
   * - power; static drop ``VDD`` / ``VSS``
     - 126.8 mW; 1.90% / 1.72%
     - 128.5 mW; 0.91% / 0.64%
   * - drop with the chip's part
     - 3.00% by the chip's budget
     - 2.27%
   * - cells routed, SLVT share
     - 60,450, 14.8%
     - 59,119, 22.2%
   * - global route, tracks over after its repair
     - none
     - 2 on 2 gcell edges

Release 1.2
~~~~~~~~~~~

Release 1.2 is release 1.1 with spare cells, so that a change found after
the base layers are made can be made in the metal layers alone. Function,
register map (``ID`` reads 0x5347_0101), ports, constraints, pins, abstract,
scan chains and latency are release 1.1's, and it has no RTL patch. ``make
spare`` takes release 1.1's routed database before fill (``build/eco``) and
adds 59 clusters of 15 or 16 cells, 915 spare cells in all, in free sites over every
bay and open slot and more densely over the AHB slave, the configuration
synchronizers, the check unit and the output registers, so that no cell of
release 1.1 is more than 30 um from a cluster. It ties their inputs to the
cluster's tie cells, connects the clock pins of the spare flops and clock
gates to ungated leaves of their clock, through a clock buffer of the cluster
where the leaf is more than 40 um away (12 clusters, 927 cells added in all),
routes those nets alone and fills.
No cell of release 1.1 moves, is removed or changes size. :doc:`floorplan`,
section "Spare cells of release 1.2", derives the count, mix, grid and clocks.

A spare does nothing in operation. Its flops are loaded from tied inputs and
drive nothing, and its clock gates are held shut. The spare flops join no
scan chain, and their ``SI`` and ``SE`` are tied low, so scan shift leaves
them at 0. A spare flop or clock gate is clocked by ``hclk`` where it stands
among the AHB slave's registers and by ``clk`` elsewhere, always from a leaf
with no clock gate on its way back to the port, so a change that uses it
takes a register of its neighbours' clock that runs whenever that clock runs.

Release 1.2 has its own sign-off configuration,
``signoff/sgm_engine_spare.toml``, with release 1.1's locked limits and
release 1.1's design file. Its ``[frozen]`` table holds the ports, pins and
pin order, the outline, the clock tree, the placement and the logic of
release 1.1's database before fill, excepting the spare cells, their tie nets
and the clock sinks that they add (``spare_*``), and the wires and vias of V5
to M9, since the spare routing stays on M1 to M5. Its goals hold the cells
moved, removed and resized at 0, the cells added at 927, and the nets
rerouted at 172: the sign-off counts the 118 new tie nets and the 12 nets of
the clock buffers among them, so of release 1.1's nets only the 42 leaves
that gain spare sinks change. The goals
also hold setup and hold at SS and FF within 2 ps, and power within 1%, of
release 1.1's sign-off (run 016: +108.0 ps, +10.0 ps, 126.8 mW), and
``make spare-paths-compare`` holds every path group, the horizontal loop and
the port groups among them, within 2 ps of release 1.1's on each one's
sign-off extraction.
