Floorplan
=========

The block is a 2:1 rectangle whose long side runs from west to east, in the
direction of the data. Pixels enter on the west edge, path results converge on
the centre, and results leave on the east edge. Nine ``fakeram7_256x256`` stand
in six columns across the block, each facing the bay of the path unit that uses
it, and the ``fakeram_256x64`` of the minima store stands in the centre bay.
The scripts in ``flow/`` find every macro, port and unit by name and compute the
places below from the synthesized netlist. The figures given here are those of
the 16-lane netlist of the frozen RTL, and its outline is the block's.

Outline
-------

The core holds the cells and the macros at a starting utilization of 53%.
The cells of the netlist cover 7,181 um² and the macros 25,839 um² (nine of
33.25 x 84 um and one of 16.72 x 42 um), so the core needs

.. math::

   A = \frac{7181 + 25839}{0.53} = 62\,303\ \text{um}^2 .

A 2:1 core of that area is 176.50 um high. It is rounded to 654 rows of 0.27 um,
176.58 um, and its width to 6,540 sites of 0.054 um, 353.16 um. A margin of
2.16 um on each side for the pins gives a die of 357.48 x 180.90 um, or
64,668 um². Taps bring the utilization at the floorplan to about 53%.

The outline was fixed at RTL freeze, and ``flow/floorplan.tcl`` now holds the
die and core as numbers, so a later synthesis moves neither the outline nor
the macro columns. The bay widths still follow the unit areas inside it. The
script stops on a netlist whose cells and macros would fill more than 54.5% of
the core, the upper end of the 1.5 points that the floorplan check allows
around 53%. Past it the standard cells have grown by more than an eighth over
the frozen netlist, and the bays and strips below were not sized for that.

Columns and bays
----------------

A macro has all its 523 signal pins on one vertical edge on M4, so it stands
upright, in R0 with its pins west or mirrored (MY) with its pins east. The
columns, from west to east, follow the plan.

.. list-table::
   :header-rows: 1

   * - column
     - macros
     - orientation
     - x (um)
   * - 1
     - upper-left SRAMs 0 (north) and 1 (south)
     - MY, pins east
     - 31.644
   * - 2
     - upper-left SRAM 2 (north), open slot south
     - R0, pins west
     - 84.618
   * - 3
     - up SRAM 0 (north), open slot south
     - MY, pins east
     - 117.990
   * - 4
     - up SRAMs 1 (north) and 2 (south)
     - R0, pins west
     - 219.402
   * - 5
     - upper-right SRAM 0 (north), open slot south
     - MY, pins east
     - 252.774
   * - 6
     - upper-right SRAMs 1 (north) and 2 (south)
     - R0, pins west
     - 305.748

Columns 2 and 3, and 4 and 5, stand back to back. Macros touch the north or
the south edge of the core, since a row narrower than 14 um beside a macro gets
no tap. The north macros sit on an M4 track so that each of their pins does too.
The open slots of columns 2, 3 and 5 lie at the same height in the south and
give the group bus and the path results a corridor of standard-cell rows from
the west bay to the centre bay. The minima store sits on the south edge of the
centre bay, pins west, towards that corridor.

The gap between the two macros of a column is 176.58 − 2 × 84, less the snap of
the north macro, or 8.54 um. It is under 14 um, so it is a placement blockage,
and the rows under it are removed with their taps.
Rows around a macro are cut 2.16 um beside it and 1.08 um above and below.

Each pin face carries the registers that capture the 256 read bits and launch
the 266 write, address and control bits, with room for about five hold buffers
on every input, since the macros need 50 ps of hold. With ``SDFHx1`` at
0.365 um² and ``BUFx2`` at 0.073 um² that is

.. math::

   256 \times 0.365 + 266 \times (0.365 + 5 \times 0.073) = 287\ \text{um}^2

along the 84 um of the face. At 60% density it takes a strip 5.7 um wide, so a
bay between two pin faces is at least 11.4 um wide. No bay is narrower than
14 um, for the taps.

The width left for bays is the core less six columns on the site grid and eight
halos, and the two sites that part each back-to-back pair,
353.16 − 6 × 33.264 − 2 × 0.108 − 8 × 2.16 = 136.08 um. The east bay holds only the
output registers and is held at the least width of 14 um, plus what rounding
the other bays to the site grid leaves over. The other bays
share the rest in proportion to the cell area of the units they hold, so that
each bay is about equally full.

.. list-table::
   :header-rows: 1

   * - bay
     - units
     - cell area (um²)
     - width (um)
   * - west
     - stream input, cost
     - 1,605
     - 27.32
   * - upper-left
     - ``upper_left`` path
     - 907
     - 15.39
   * - centre
     - ``up`` path, horizontal path, sum and winners, check, minima store,
       configuration
     - 3,752
     - 63.83
   * - upper-right
     - ``upper_right`` path
     - 907
     - 15.39
   * - east
     - output registers
     - 10
     - 14.15

Pins
----

Pins stand on the tracks of M4 on the west and east edges and of M5 on the
north edge. ``flow/pins.csv`` gives each port's edge, layer, order and
position on the frozen die, and the pins stage places every pin from it. The
hand-off builds the same table from the final DEF and fails where a pin has
moved.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - order and pitch
   * - west
     - 82 ``px_`` pins
     - centred on the edge, north to south in the order of the interface,
       0.96 um apart (77.8 um)
   * - east
     - 16 ``res_`` pins
     - centred, in the order of the interface, 0.96 um apart
   * - north, middle
     - ``clk``
     - in the middle of the north edge, above the centre bay, with 2 um clear
       on each side for the wider spacing of the clock root
   * - north, west of ``clk``
     - ``hresetn``, ``hclk`` and the AHB-Lite inputs
     - 0.48 um apart, over the configuration in the north of the centre bay
   * - north, east of ``clk``
     - ``rst_n``, the AHB-Lite outputs, ``scan_in[16]``, ``scan_out[16]``,
       ``test_mode``, ``scan_en``
     - 0.48 um apart
   * - north, outside
     - ``scan_in`` and ``scan_out`` of chains 0 to 7 (west) and 8 to 15 (east)
     - one pair for each eighth of each side, the input west of the output

Clock entry
-----------

``clk`` enters at the middle of the north edge, above the centre bay. The
horizontal path, the sum and winner unit and the check, where most of the
registers and the tightest loop are, lie below it, and the farthest registers
in the west and east bays are about equally far. ``hclk`` enters a few microns
west of it, over the configuration registers that it clocks.

Power grid
----------

The cells take their supply from M1 and M2 rails on every row. Straps on M5
(0.12 um, pitch 5.4 um), M6 (0.288 um, pitch 10.8 um) and M7 (0.544 um,
pitch 21.6 um) join them to the top layers, and the M5 straps that pass over a
macro feed its M4 supply bars. M8 and M9 carry only supply, 1.6 um straps at
a pitch of 21.6 um, and are the block's supply pins.

The M5 pitch is set by the drop along the thin M2 rails between two feeds.
At 10.8 um run 006 read 3.49% of drop, over the limit, beside the densest
cells at the pin face of column 4, and halving the pitch shortens every rail
segment by half. The straps over a macro column take four M5 tracks of every
113, six M6 tracks
of every 169 and ten M7 tracks of every 338, so about 90% of the tracks on
M5 to M7 stay free for the traffic that crosses the columns. Signals route on
M2 to M7.

The vias between M6 and M7 stand at a cut pitch of 0.078 um and those between
M8 and M9 at 0.114 um, because the default arrays break the kit's cut spacing
there. The kit gives M8 and M9 no resistance, so the flow sets 8.4 and
8.9 mohm/um for them. The drop at the 3% limit, with 6 mW for each 256x256
macro and 1 mW for the 256x64, is judged at sign-off; the runs in ``runs/``
give its figures.

Scan
----

Every flop becomes an ``SDFHx1`` of its own threshold after the floorplan. After a
first placement the 14,041 flops on ``clk`` are cut by position from west to
east into 16 chains of 877 to 879 flops, and the 155 flops on ``hclk`` form
chain 16. Each chain runs down the west half of its slice and back up the east
half, so that it starts and ends near its pins on the north edge. A
synchronizer's first stage is always followed in its chain by its second
stage, so no chain ends on a first stage. ``scan_en`` reaches the flops and the
clock gates through a tree of ``BUFx4``, leaves of up to 16 enables in a grid
over the core and trunks of up to 16 leaves.

Placement
---------

Global placement goes on from the stitched placement, timing-driven at a target
density of 0.6. Repair of slew and load, repair of setup, legalization and an
annealing pass follow. All timing is at SS (0.63 V, 100 °C) with the scan
flops, clock gates, 5% derates, the corner derates of the typical-only SRAM
views and the clock uncertainties, on ideal clocks and estimated wires, under the router's
aim at sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - placed, 16 lanes
   * - cells, taps and end caps aside
     - 50,281
   * - utilization, taps included
     - 55.7%
   * - SLVT share of cells
     - 12.5%
   * - worst slack, aimed at sign-off
     - +15.5 ps
   * - worst slack on the constraints alone
     - +80.6 ps
   * - horizontal loop, worst slack
     - +21.2 ps
   * - routing estimate
     - the design routes, and its tightest spot, at the top of column 4's
       west face, asks for 128% of what detailed routing fills with ease

The router's aim at sign-off adds 4% to late data and the effect of coupling
to each wire, which the constraints alone leave out. Placements of the same
netlist have given worst slacks from −16 to +16 ps under that aim as the scan
stitching changed, so the figure carries about that spread.

Timing that rests on the SRAM models is an estimate, as these have a typical
view only. The clock tree and routing follow below.

Clock tree
----------

Both trees start at their pins on the north edge, ``clk`` in the middle above
the centre bay and ``hclk`` west of it. ``clk`` drives 14,041 register clock
pins in every bay, and ``hclk`` the 155 registers of the configuration slave.
The trees are built of ``BUFx12f`` in LVT with a ``BUFx16f`` at the root, and
their wires are estimated as M5, at 19.3 ohm/um, the layer that their trunks
take from M4 to M7, where the platform's default for clock wires is
51.4 ohm/um. Clock gates stay in the tree as leaves of their branches.

The port budgets count from the mean register arrival, and the registers on
port paths must stay within 30 ps of it. A bound of 40 ps on the whole skew,
which the tree builder spends in part as a reserve for routing, keeps a
register at the middle of the spread within 20 ps of the mean and leaves
10 ps for the wires that routing adds. After the tree, the constraints are
read again, so that the port delays count from the built tree, and setup and
hold are repaired with both corners loaded.

The SRAM clock pins are taken off ``clk`` before the tree is built, since the
tree builder would otherwise give them a tree of their own, balanced apart
from the registers. Each clock pin loads its net with 25 fF, as much as some 40
register clock pins, so no SRAM joins a leaf. Each gets a buffer of its own,
of the leaf buffers' kind, placed at the leaf nearest its clock pin and fed
from the net one level above that leaf. Only leaves whose branch reaches the
port through buffers alone are taken, since an SRAM behind a clock gate would
miss every cycle in which that gate is shut. The SRAM then sees its clock one
buffer ahead of the registers.

The earlier clock serves the SRAM inputs, which ask 50 ps of hold. At FF a
register gives its output about 26 ps after its clock, and 8 ps of hold
uncertainty apply, so a write input that is fed straight from a register
needs about 50 + 8 − 26 = 32 ps more delay if the SRAM is clocked with the
registers, and 4 to 19 ps less with the SRAMs as far ahead as they stand at FF
after routing. On the first placement, the earlier clock took the hold buffers
from 9,366 to 7,111, and setup after hold repair from −10.7 ps to −2.7 ps.
Read data gain that time as well, against 218 ps from clock to output in the
SRAM view.

Hold is repaired at SS and FF with a margin of 5 ps, and setup is repaired
again afterwards without taking hold buffers out. Each switching port gets a
buffer before the tree is built.

.. list-table::
   :header-rows: 1

   * - figure
     - SS, tree
     - SS, routed
     - FF, tree
     - FF, routed
   * - ``clk`` insertion delay, mean of the registers
     - 243.0 ps
     - 228.5 ps
     - 151.4 ps
     - 141.4 ps
   * - ``clk`` skew over the registers
     - 28.9 ps
     - 29.3 ps
     - 25.1 ps
     - 20.2 ps
   * - port registers from the mean, worst
     - 20.3 ps
     - 19.0 ps
     - 16.7 ps
     - 11.2 ps
   * - SRAM clock pins ahead of the mean, most
     - 33.5 ps
     - 32.2 ps
     - 19.7 ps
     - 19.4 ps
   * - ``hclk`` insertion delay and skew
     - 67.5, 1.4 ps
     - 64.2, 1.3 ps
     - 39.1, 1.6 ps
     - 37.6, 1.2 ps

The tree figures are on estimated wires, the routed ones on extracted wires,
both measured by ``flow/clock_report.tcl`` as the mean of each pin's early
and late arrival. The tree of ``clk`` has 406 buffers at a depth of six or
seven, and the SRAMs add ten. The repairs after the tree add about 7,300 hold
buffers, most of them on SRAM write inputs, the rest on scan inputs and on the
paths from ``px_`` ports, whose minimum input delay is 0.

Routing
-------

Signals route on M2 to M7, and clock trunks on M4 to M7. M8 and M9 carry only
the supply. On the first placement, a global route without adjustments used
6 to 15% of the tracks of each layer, and its fullest gcells lay on the pin
faces of the SRAMs, where 523 pins leave each macro on M4, at up to 119% of
what detailed routing fills with ease. Half of the M2 tracks and a third of
the M3 tracks are therefore held back for the pins of the cells, a fifth of
M4 for the macro pins, and a tenth of M5 to M7 beside the straps. The mean use
is then 12.7%, the route converges without overflow, and 0.3% of the die lies
above 100%.

After the global route, slew and load are repaired on its wires, then setup
and hold, hold without margin, since sign-off has read hold 5 to 7 ps better
than the flow. That repair still adds about 1,800 hold buffers where ends meet
hold narrowly. The kit's technology LEF has no antenna rules, so the antenna
check finds nothing and the repair adds no diode. Detailed routing runs on
eight threads.

The test controls ``scan_en`` and ``test_mode`` are constants under the
functional case analysis, which leaves the trees that they drive with no slew
in the flow's view, while the sign-off checks those slews in every mode. Slew
and load are therefore repaired, at placement, after the global route and in
the ECO stage, with the controls free of their case analysis, and every
stage counts slew and capacitance violations so. Before that, a whole
sign-off of the layout with two-site SRAM pairs (commit c6cd6af) failed on 19
scan enable pins at 322.8 ps against the limit of 320 ps, all of them loads
of one BUFx2 of the ``scan_en`` tree.

.. list-table::
   :header-rows: 1

   * - figure
     - routed, run 010
   * - overflow of the global route
     - none
   * - wire, signal and clock
     - 560,242 um, of which M3 and M4 carry 44%
   * - router markers
     - 0
   * - worst setup slack, aimed at sign-off
     - +26.2 ps
   * - horizontal loop, worst setup slack
     - +26.2 ps
   * - worst hold slack, SS and FF
     - +20.5 ps, +4.4 ps
   * - slew and capacitance violations, test controls free
     - 0 and 0
   * - cells, taps and fill aside
     - 59,087
   * - utilization, taps included
     - 57.1%

The sign-off's reading of this layout is in ``runs/010_two_site_pairs_signoff.rst``
and ``runs/011_clean_signoff.rst``: setup at SS +112.4 ps and hold at FF
+11.4 ps in hand, 28.0 ps of clock skew, the port registers 7.6 ps from the
mean arrival, and 1.87% of static IR drop.
Run 009 signed off the layout before it (one-site SRAM pairs, no ECO stage),
at +17.5 ps of setup in the flow's view and two router markers.

The eight markers of runs 003 to 006 stood on M1 to M4 between the
back-to-back SRAMs of columns 2 and 3 and of columns 4 and 5. The column width
was rounded up to the site grid, from 33.25 to 33.264 um, so the two macros
stood 14 nm apart, closer than the spacing rule allows between their
obstructions. Run 007 set the pairs one site further apart, 68 nm, which left
two markers on M4: the macros' M4 obstructions are wide metal, which needs
72 nm to its neighbours. The pairs now stand two sites apart, 122 nm, and the
upper-left and upper-right bays give up one site each, since their width
comes from the free width that the columns leave. Routed so, the layout has
no router markers (run 010).

ECO
~~~

``flow/eco.tcl`` runs on the routed database with its extracted wires. Where
setup or hold misses at either corner, or a slew or load is over its limit,
it repairs slew and load, then setup and hold where they still miss,
legalizes, takes the wires off the nets whose cells were added, resized or
moved, and routes those again; otherwise it passes the database on. On the
first layout with two-site SRAM pairs, detailed routing left one setup miss
of −14.2 ps on the fan-out of the reset stage, against the router's aim. The
ECO resized one cell, added 200 hold pads (its hold repair then ran in every
ECO, and padded ends that met hold narrowly), rerouted 516 nets in 40 s with
no marker, and ended at +18.2 ps. On the layout of run 010 it had nothing to
mend and passed the database on.

Fill and GDS
~~~~~~~~~~~~

Every row is then filled with filler cells of its neighbours' threshold
implant. Decap cells are left out, since after routing they can break spacing
to the wires. The final DEF is merged with the kit's cell layouts into the GDS
by ``flow/gds.py``. The kit has no layout for the SRAMs, so their cells stay
empty, and the pins of the block are copied from the pin datatype to the drawn
one.

Checks
------

``flow/check_floorplan.py`` holds the placed DEF and the flow's settings to
these targets and fails with a message for each miss: utilization at the
floorplan within 1.5 points of 53% and at placement no more than 62%, a core
of about 2:1, a placement blockage in every stacked gap under 14 um, no cell in
a macro halo or a blockage, every pin on its edge and layer, ``clk`` in the
middle above the centre bay, the bits of each bus in order, each macro in its
column, orientation and edge, 16 chains on ``clk`` and one on ``hclk`` that
hold every flop exactly once and end at their ports, no chain ending on a
synchronizer's first stage, a buffered ``scan_en``, and no signal above M7.
``flow/test_check_floorplan.py`` moves ``px_valid`` to the east edge and flips
``u_up.u_sram0.u_macro`` in a copy of the placed DEF, and passes only if the
check fails that copy for both.

Fast grade
----------

The fast grade keeps this floorplan's outline, pin table, macro orientations,
the rules that size the bays and the supply grid from M7 up. Its second
release changes the M5 and M6 straps (below). Its synthesized netlist at
673.4 ps fills 53.61% of the core at the floorplan, against 53.33% for release
1.0, because the standard cells grew by 2.4%, and that stays inside the
floorplan check's band. The bays follow the units' measured areas as before,
so they moved by less than 1 um: the centre bay is 63.18 um wide against
63.88 um, the upper-left and upper-right bays 15.71 and 15.82 um against
15.39 um, and the fourth macro column stands at x = 218.97 um against
219.46 um. Placement reached 56.15% and the routed layout 58.48% (run 019).

Global routing uses M2 to M7 at 12.3%, 18.5%, 20.5%, 7.9%, 13.6% and 9.1% of
their tracks. After the repair at global route, four gcell edges exceed the
reduced capacity by 5 tracks in all, each with free tracks left, and the
fullest gcells lie near (226, 84) um over the fourth macro column, at 115% of
what detailed routing can fill, with 0.3% of the die over 100%. Detailed
routing left no marker. Neither the congestion map nor the paths gave a reason
to move a macro or to size a bay by another rule. The worst paths are a
``px_`` input through its hold buffers and the horizontal loop's adders, both
inside their bays.

The figures above are those of the first release. The second release has the
same macro places and bays. Its grid takes M3 to M6 tracks (below), and global
routing uses M2 to M7 at 14.8%, 20.9%, 23.6%, 6.9%, 14.0% and 9.9% of what is
left. One gcell edge ends 1 track over the reduced capacity, with free tracks
left, and the fullest gcells lie at (220, 75) um on the west face of the fourth
macro column, at 119% of what detailed routing can fill, with 0.9% of the die
over 100% (run 026).

Power grid of the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade draws 161.9 mW, or 231 mA from 0.7 V (run 020). The SRAMs take
111.4 mW through their M4 bars and the rows 50.6 mW, of which flops take 21.2,
logic 12.3, repair buffers 7.7, clock buffers 6.6 and hold buffers 2.7 mW. The
current reaches the block at the M9 straps and enters the lower grid where an
M7 strap crosses an M8 strap of its own net, on a lattice of 21.6 um both
ways, since M8, M9 and the vias from M7 up are the block's supply pins and
stay as release 1.1 has them. Each lattice cell of 467 um² draws 1.7 mA on
average and up to twice that over the SRAMs and the centre bay's rows.

The first release's drop is split by layer below, along the branch of largest
current from the worst cell to its M9 feed (``flow/ir_layers.py`` on the
sign-off's ``ir/`` maps). The walk counts the M1 and M2 rails as M2 alone, so
its sum overstates the drop.

.. list-table::
   :header-rows: 1

   * - layers
     - first release, ``VDD`` (mV)
     - second release, ``VDD`` (mV)
   * - M1 and M2 rails
     - 5.31
     - 0.89
   * - M2 to M5 via stack
     - 1.84
     - 0.82
   * - M5 strap
     - 1.19
     - 0.00
   * - M5 to M6 vias
     - 2.94
     - 0.04
   * - M6 strap
     - 5.15
     - 1.30
   * - M6 to M7 vias
     - 0.30
     - 0.05
   * - M7 strap
     - 4.06
     - 2.57
   * - M8 and the vias from M7 up
     - 1.53
     - 1.47
   * - walk
     - 22.32
     - 7.13
   * - sign-off, worst cell
     - 19.80 (``clkbuf_leaf_63_clk``)
     - 7.10 (``hold38977``)

The drop of the first release was set by three parts of the grid. The M6
straps, 0.288 um at a pitch of 10.8 um, carried each crossing's current
sideways at 1.32 ohm/um, a sheet resistance across the lattice of
0.38 ohm/sq × 10.8 um / 0.288 um = 14.3 ohm/sq. The M5 to M6 vias of a
0.12 um strap hold two cuts (5.9 ohm), and each carried up to 0.9 mA. The
rails between two M5 feeds 5.4 um apart carried the current of the clock leaf
buffers and the pin-face registers, up to 45 uA at one cell, at 28 ohm/um for
M1 and M2 together.

The second release changes M5 and M6 alone.

* M6 lies under every M8 strap of its own net and three times between, at a
  pitch of 5.4 um and 0.576 um wide. A crossing then feeds an M6 strap
  through the M6 to M7 vias with no run along M7, and the sheet resistance
  across the lattice falls to 0.38 × 5.4 / 0.576 = 3.6 ohm/sq. The wider strap
  takes an array of 8 × 2 cuts at each M5 crossing (0.74 ohm), and there are
  four times as many crossings.
* M5 keeps its 0.12 um and halves its pitch to 2.7 um, with the ``VDD`` and
  ``VSS`` straps 1.35 um apart. A cell's current then runs at most 1.35 um
  along its rail, so the rail's part halves, and each M2 to M5 stack carries
  half the current. The stacks keep the base's arrays (1 × 3, 1 × 2 and 1 × 2
  cuts), each of which blocks about three M3 tracks.
* M7 keeps its width and pitch, since a wider M7 would change the vias to M8.
  The lattice's vertical spread is left to M7 and the denser M5, and M7 is the
  largest part left.

The dense M5 covers the whole core, over the rows, the open slots of columns
2, 3 and 5, the pin-face strips and the macros, because the current map put
the worst cells of both releases in the centre bay's rows and at the fourth
column's pin face, and the SRAMs draw 69% of the current through the M5 to M4
vias over them. No region was kept sparse.

The cost falls on the tracks. Global routing's capacity after the grid's
blockages falls by 7.0% on M3 (1,228,580 to 1,142,907), 3.5% on M4, 11.9% on
M5 and 21.4% on M6, and M7 keeps its own. M3 and M4 carry the lanes east and
west at 20.9% and 23.6% of what is left, M6 at 14.0%. A trial with 0.216 um M5
straps (run 023) took one wider cut array at each stack (1 × 3 on M3 to M4, a
single wide cut from M4 to M5), blocked more of M3 and M4, ended global
routing 12 tracks over on 12 gcell edges and left the horizontal loop
+34.0 ps at sign-off, for the same 1.01% of drop, so the straps stay at
0.12 um.

.. list-table::
   :header-rows: 1

   * - figure
     - first release (run 020)
     - second release (run 026)
   * - static drop, ``VDD``
     - 2.83% (19.8 mV)
     - 1.01% (7.1 mV)
   * - static drop, ``VSS``
     - 2.08% (14.6 mV)
     - 0.82% (5.7 mV)
   * - global route, tracks over
     - 5 on 4 gcell edges
     - 1 on 1 gcell edge


Compact derivative
------------------

The compact derivative, ``sgm_engine_compact``, is release 1.1 laid out again
in a slot of release 1.1's height and at most 293.0 um wide, at 65% starting
utilization. Its outline, columns and bays are set by
``flow/floorplan_compact.tcl``, which ``flow/floorplan.tcl`` reads when
``FLOW_GRADE`` is ``compact``. Releases 1.0, 1.1 and the fast grade keep the
sections above, and rebuild to the same final DEFs.

Outline
~~~~~~~

The derivative's own synthesis gives 7,188.9 um² of cells at the floorplan,
and the macros cover 25,839.2 um². The core keeps 654 rows (176.58 um), and
at 65% its width is

.. math::

   w = \frac{7188.9 + 25839.2}{0.65 \times 176.58} = 287.76\ \text{um},

rounded up to 5,329 sites, 287.766 um. With release 1.1's margins of 2.16 um
the die is 292.086 x 180.90 um, 52,838 um², 18.3% less than release 1.1's
64,668 um². The core's aspect is 1.63. The utilization at the floorplan is
65.00%, and placement reaches 68.4%. The outline was written into the script
as numbers once the first placement passed, and the script stops on a netlist
that would fill more than 66.5%, the upper end of the floorplan check's
tolerance for the derivative.

Columns
~~~~~~~

Six columns would leave about 70 um of bays, so the derivative has five.

.. list-table::
   :header-rows: 1

   * - column
     - macros
     - orientation
     - x (um)
   * - A
     - upper-left SRAMs 0 (north) and 1 (south)
     - MY, pins east
     - 25.056
   * - B
     - up SRAM 0 (north), upper-left SRAM 2 (south)
     - MY, pins east; R0, pins west
     - 78.030
   * - C
     - up SRAMs 1 (north) and 2 (south)
     - R0, pins west
     - 154.116
   * - D
     - upper-right SRAM 0 (north), open slot south
     - MY, pins east
     - 187.488
   * - E
     - upper-right SRAMs 1 (north) and 2 (south)
     - R0, pins west
     - 240.462

C and D stand back to back, two sites apart. Every SRAM faces the bay of its
path unit. Up SRAM 0 stands north in column B, facing up SRAM 1 across the
centre bay, and at the south the minima store faces up SRAM 2. The minima store stands against column B's halo with
its pins east. Centred in the bay, as in release 1.0, it left two row pieces of
9.7 um on either side, which tapcell drops, and column B's south SRAM turns its
back to the centre bay.

Columns A, B, C and E hold two macros with the 8.54 um gap of release 1.0
between them, under a placement blockage. The rows at the height of the gaps
run across the whole core. The first layout kept them whole, and the taps that
fell under the blockages were removed with them, so that the sign-off found
494 cells up to 62.3 um from a tap and 11 untapped n-wells in the upper-left
bay. Those rows are now cut at the blockages before tapcell runs, and every
piece gets end caps and taps. Tapcell also keeps a row piece only where it is
wider than its least width by more than an end cap (0.108 um), so the least
width given to it is four sites under the 14 um of the narrowest bay.

Bays
~~~~

The width left for bays is 287.766 − 5 × 33.264 − 0.108 − 8 × 2.16 =
104.06 um. Each bay is sized for one density at placement with the growth of
1.21 times from synthesis to placement that release 1.0 saw, and none may
exceed 60%. The centre bay loses the minima store with its halo
(18.88 x 43.08 um), and the upper-right bay gains column D's open slot, from
column C's halo to D's, 3,052 um² of rows. The check unit, whose results go
east, belongs to the upper-right bay, since the centre bay would be about 67%
full with it. A bay is at least 14 um wide for its taps and 5.7 um for each
pin face. Where two SRAM faces look at each other across a bay (the south
SRAMs of A and B, the north SRAMs of D and E), the bay keeps release 1.0's
15.39 um. At 14 um the second layout ended global routing 28 tracks over on 28
gcell edges, most of them between those faces, and at 15.39 um it ends 2
tracks over on 2 (run 030).

.. list-table::
   :header-rows: 1

   * - bay
     - units
     - cells at synthesis (um²)
     - width (um)
     - planned density at placement
     - density at placement (run 030)
   * - west
     - stream input, cost
     - 1,608
     - 20.74
     - 53.1%
     - 41.1%
   * - upper-left
     - ``upper_left`` path
     - 907
     - 15.39
     - 40.4%
     - 48.7%
   * - centre
     - ``up`` and horizontal paths, sum and winners, minima store,
       configuration
     - 2,629
     - 38.50
     - 53.1%
     - 50.1%
   * - upper-right with D's slot
     - ``upper_right`` path, check
     - 2,035
     - 15.39
     - 42.7%
     - 48.4%
   * - east
     - output registers
     - 10
     - 14.04
     - 0.5%
     - 13.0%

The planned density is the units' synthesized area times 1.21 over the bay's
rows. The density at placement is read by ``flow/bay_report.py`` from the
placed DEF, with taps, end caps, repair and port buffers, over the rows from a
bay's west edge to the next bay's, the halos and the stack-gap rows of the
column between included. The placer did not keep the sum and winner unit in
the centre bay: 95% of its cells stand in the upper-right bay beside the check
unit, which takes the winners, and the upper-right unit. An inclusive region
over the centre bay for that unit alone (a trial on the first layout) was
taken by global placement as a fence that kept every other cell out, so that
the rest of the centre bay's units went to the other bays and global routing
overflowed on 13,127 gcell edges. The unit is left to the placer, and the
results of the ``up``, upper-left and horizontal units cross columns C and D
to it, which their slack allows (below).

Crossings
~~~~~~~~~

``flow/column_crossings.tcl`` times the worst path of each unit-to-unit
connection at SS in the functional mode, on the placed DEF with the flow's
wire estimate and on the routed DEF with the flow's extraction, and splits it
into wire and cell delay. The group bus from the cost unit crosses columns A
and B, and C and D to the upper-right unit, on M6 with repeaters in the bays
between. The paths end in the same pipeline stages as in release 1.1.

.. list-table::
   :header-rows: 1

   * - connection, columns crossed
     - slack at placement (ps)
     - slack routed (ps)
     - wire delay routed (ps)
     - span (um)
   * - cost to ``upper_left``, A
     - +368.2
     - +387.4
     - 11.9
     - 106.6
   * - cost to ``up``, A and B
     - +368.0
     - +385.9
     - 12.1
     - 109.6
   * - cost to ``upper_right``, A to D
     - +336.1
     - +335.6
     - 21.9
     - 211.1
   * - ``upper_left`` results to the sum, B to D
     - +311.9
     - +241.9
     - 36.8
     - 125.6
   * - ``up`` results to the sum, C and D
     - +165.3
     - +186.6
     - 11.4
     - 63.0
   * - horizontal results to the sum, C and D
     - +170.2
     - +193.2
     - 8.5
     - 52.0
   * - ``upper_right`` results to the sum
     - +429.1
     - +354.9
     - 15.4
     - 33.5
   * - winners to the check unit
     - +177.4
     - +177.5
     - 6.4
     - 4.3
   * - check unit to the ``res_`` registers, E
     - +572.5
     - +571.2
     - 6.3
     - 5.9

``flow/column_metal.py`` reads the routed DEF's signal wire over each column
against the tracks there. It reads detailed routing's wires, since global
routing's own use by column is not written out, and its figures are those of
run 030. Over the macros M1 to M4 are blocked, so the
crossings take M5 to M7. M6, the horizontal layer of the crossings, is the
fullest over column C, which the results to the sum cross.

.. list-table::
   :header-rows: 1

   * - column
     - M6 signal wire (um)
     - M6 tracks used
     - M6 tracks under supply straps
     - nets on M6
   * - A
     - 14,519
     - 15.8%
     - 21.5%
     - 548
   * - B
     - 12,507
     - 13.6%
     - 21.5%
     - 383
   * - C
     - 22,951
     - 25.0%
     - 21.5%
     - 781
   * - D
     - 8,195
     - 8.9%
     - 21.5%
     - 1,045
   * - E
     - 9,482
     - 10.3%
     - 21.5%
     - 387

Column D's slot has rows, so its count holds local nets as well.

Pins
~~~~

The west and east edges are as long as release 1.1's, so the 82 ``px_`` and
16 ``res_`` pins keep their layers, order and positions. The north pins keep
their order and groups. ``flow/compact_pins.py`` writes ``compact/pins.csv``
from ``flow/pins.csv``: the group from ``hresetn`` to ``scan_en`` keeps its
0.48 um spacing and moves 32.7 um west, so that ``clk`` stands at
x = 146.028 um, the M5 track nearest the middle of the 292.086 um edge and
above the centre bay (113.45 to 151.96 um). The scan pins on either side are
spread evenly between the die's corners and the group, with release 1.1's
distances to both.

Power grid
~~~~~~~~~~

The derivative draws 128.5 mW (run 030), 184 mA from 0.7 V: 89.1 mW in the
SRAMs through their M4 bars and 39.4 mW in the rows. That is 2.43 mW per
1,000 um² against release 1.1's 1.96 and the fast grade's 2.50. M8 and M9
keep release 1.1's straps, 1.6 um at 21.6 um, so the current enters the lower
grid on the same 21.6 um lattice, 14 M9 straps of each net wide instead of
17, and each lattice cell of 467 um² draws 1.6 mA on average (fast grade:
1.7 mA).

The locked goal leaves the block 3.0% − 1.36% = 1.64% (11.5 mV) on the worse
rail. Release 1.1's grid drops 1.90% at 1.96 mW per 1,000 um², and a drop in
proportion to the current density puts it near 2.4% here, for a sum of about
3.7%. The fast grade's second grid (M5 0.12 um at 2.7 um, M6 0.576 um at
5.4 um under and between the M8 straps, M7 as release 1.1's) dropped 7.1 mV
at 1.7 mA a lattice cell, which scales to about 6.8 mV (0.97%) here. The
derivative takes that grid unchanged, and drops 6.34 mV (0.91%) on ``VDD``
and 4.48 mV (0.64%) on ``VSS``, which with the chip's part sums to 2.27%. A
grid with release 1.1's M5 pitch would give back about 7% of the M3 tracks
that the denser via stacks take, at the cost of most of the goal's margin,
since the rails' part grows with the square of the pitch, so the dense M5
stays. The derivative was not laid out with it.

The drop by layer below follows the branch of largest current from the worst
cell to its M9 feed (``flow/ir_layers.py`` on the sign-off's ``ir/`` maps, run
030). The worst ``VDD`` cell, ``clkbuf_leaf_165_clk``, stands on the north
edge of the upper-right bay at (226.2, 176.9) um, above the last M6 strap, so
M5 carries its current further than in the fast grade. The ``VSS`` walk from
the worst cell in D's slot passes through an SRAM's M4 bars and overstates the
drop (8.69 mV walked for 4.48 mV), so it is left out.

.. list-table::
   :header-rows: 1

   * - layers
     - fast grade, second release, ``VDD`` (mV)
     - compact derivative, ``VDD`` (mV)
   * - M1 and M2 rails
     - 0.89
     - 1.09
   * - M2 to M5 via stack
     - 0.82
     - 0.33
   * - M5 strap
     - 0.00
     - 1.40
   * - M5 to M6 vias
     - 0.04
     - 0.01
   * - M6 strap
     - 1.30
     - 0.27
   * - M6 to M7 vias
     - 0.05
     - 0.05
   * - M7 strap
     - 2.57
     - 1.79
   * - M8 and the vias from M7 up
     - 1.47
     - 1.47
   * - walk
     - 7.13
     - 6.40
   * - sign-off, worst cell
     - 7.10
     - 6.34

``runs/compact_ir_vdd.png`` draws the ``VDD`` drop of release 1.1 and of the
derivative on one scale.

Congestion
~~~~~~~~~~

Global routing uses M2 to M7 at 21.2%, 32.1%, 27.8%, 11.3%, 20.8% and 15.3% of
their tracks after the grid's blockages, against 14.8%, 20.9%, 23.6%, 6.9%,
14.0% and 9.9% for the fast grade's second release, which has the same grid.
After the repair at global route two gcell edges end 1 track over the reduced
capacity each, with free tracks left, on M6 at (187.0, 76.4) um over column C
and on M7 at (233.1, 111.7) um in the upper-right bay. The fullest gcells lie
at (153.9, 59.3) um on column C's south pin face, at 122% of what detailed
routing can fill, with 3.6% of the die over 100%. Detailed routing leaves no
marker (run 030).

Spare cells of release 1.2
--------------------------

Release 1.2 adds clusters of spare cells to release 1.1's routed database,
so that a later change can be made in the metal layers alone. The stage is
``spare/place_spares.tcl``, ``spare/route_spares.tcl``,
``spare/route_paths.py`` and ``spare/finish_spares.tcl`` (``make spare``), and
it finds the macro columns, bays, registers and clock leaves by query.

Count and mix
~~~~~~~~~~~~~

A late change is most often a few gates of logic and a register or two, so
each cluster holds the gates that such a change takes and the ties for their
inputs. The kit has no 2:1 multiplexer cell, so ``AO22x1`` stands in for one,
with a spare inverter for the select. All cells are the smallest size that the
flow allows, since the size of a spare is chosen when it is used.

.. list-table::
   :header-rows: 1

   * - cell
     - in each cluster
     - inputs tied to
   * - ``INVx1``
     - 2
     - low
   * - ``BUFx2``
     - 1
     - low
   * - ``NAND2x1``
     - 2
     - high
   * - ``NOR2x1``
     - 2
     - low
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - high
   * - ``XOR2x1``
     - 1
     - high
   * - ``AO22x1`` (2:1 multiplexer)
     - 1
     - high
   * - ``SDFHx1``
     - 2
     - ``D``, ``SI`` and ``SE`` low, ``CLK`` on a leaf
   * - ``ICGx1``
     - 1 in every other cluster
     - ``ENA`` and ``SE`` low, ``CLK`` on a leaf, ``GCLK`` open
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - drive the cluster's two tie nets
   * - ``BUFx2`` clock buffer
     - in a cluster more than 40 um from its leaf
     - ``A`` on the leaf, ``Y`` to the cluster's clock pins

A cluster is 15 cells, or 16 with a clock gate, and its two ties drive 15
inputs each. A grid that keeps every cell within 28 um of a cluster, 2 um
under the 30 um bound for the spread of a cluster, needs 54 clusters over the
seven regions below, and five more stand over the registers where late
changes are likeliest: one at the middle of the AHB slave's registers, one
at the configuration synchronizers, one at the output registers, and one in
each half of the check unit. The 59 clusters hold 915 spare cells, 1.51% of
release 1.1's 60,450 routed cells, and 12 of them a clock buffer (below), 927
cells in all. Every region's cells are mostly RVT, so every spare is RVT.

Clusters
~~~~~~~~

The bays are the core between the columns of path SRAMs, and the open slots
the rows beside a column with one macro. Each region gets the grid of fewest
clusters, ``nx`` by ``ny`` with a cluster in the middle of each cell, for
which half a cell's width plus half its height is within 28 um. The farthest
cell is measured on the final DEF by ``spare/spare_coverage.py`` from each
cell of release 1.1 (taps and end caps included) to the nearest cluster's
centre, the mean of its cells' centres, and fails above 30 um (``make
spare-coverage``; ``make spare-coverage-test`` sees it fail on a cell 40 um
from the only cluster).

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - grid
     - added clusters
     - clusters
     - farthest cell (um, run 038)
   * - west bay
     - 2.2 to 31.6
     - 1 x 7
     -
     - 7
     - 27.4
   * - upper-left bay
     - 64.9 to 84.6
     - 1 x 5
     -
     - 5
     - 25.7
   * - open slot of columns 2 and 3
     - 84.6 to 151.2, below 94.7
     - 3 x 3
     -
     - 9
     - 26.3
   * - centre bay
     - 151.2 to 219.5
     - 2 x 9
     - AHB slave, configuration, check unit (north half)
     - 21
     - 26.4
   * - open slot of column 5
     - 252.8 to 286.1, below 94.7
     - 1 x 5
     - check unit (south half)
     - 6
     - 23.9
   * - upper-right bay
     - 286.1 to 305.8
     - 1 x 5
     -
     - 5
     - 25.9
   * - east bay
     - 339.1 to 355.3
     - 1 x 5
     - output registers
     - 6
     - 25.7

Each cell goes to the free place nearest its cluster's centre. A place is
free where no cell, macro halo or placement blockage stands, where no wire or
via of release 1.1 lies on M1 within 36 nm, and where at most one wire of
release 1.1 crosses on M2, or none for a cell with M2 shapes of its own
(``SDFHx1``, ``ICGx1``, ``XOR2x1``). The router of release 1.1 runs M1 and M2
over empty sites, so a cell placed there without these rules would short to
those wires or find no M2 track to its pins: the first full placement, by the
placer's legalizer, left a tie cell with no pin access, the second, clear of
M1 alone, three pins of one cluster, and the third, with up to one M2 wire
across every cell, 45 markers (run 034). No cell of release 1.1 moves.

Clocks of the spares
~~~~~~~~~~~~~~~~~~~~

Each cluster's flops and clock gate take their clock from one leaf of the
cluster's clock whose way back to the clock port passes buffers alone, so
that a change that uses them never stops with a gate and never crosses clocks.
A cluster takes ``hclk`` when most registers within 10 um of its centre are
on ``hclk``, which holds for the AHB slave's cluster and for the grid
cluster beside it (``spare_centre_19`` and ``spare_centre_09``), and ``clk``
otherwise. The leaf is the nearest one to the mean of the cluster's clocked
cells, measured to the leaf's nearest register, taken pair by pair from the
shortest, with three rules that keep release 1.1's timing. No leaf takes more
than three clusters: with the nearest leaf alone one leaf took four, three of
them 31 to 41 um away, and the slew at their clock pins reached 61.2 ps at TT,
over the sign-off's 60 ps (run 035). A leaf of port registers takes one
cluster within 5 um at most, and the leaves of the start and end registers of
each path group's worst path take none, since each group's figure and the
port budgets count from those registers' clock: the output registers' leaf
with three clusters, one of them 35 um away, cost the ``res_`` outputs 7.8 ps
(run 036). The 148 spare clock pins reach 42 of the 163 ungated leaves, at
most eight pins or buffers on one. Half of the 130 connections to a leaf are
under 3.9 um, and 12 clusters are more than 40 um from theirs, up to 89.8 um
in the east bay, whose only registers are the output registers, and at the
ends of other bays where the registers nearby are on gated leaves. A spare
flop 90 um from its leaf saw 114.6 ps of clock slew at TT (run 037), so such
a cluster takes its clock through a ``BUFx2`` of its own beside its flops,
and the long wire from the leaf ends at the buffer's input. The table gives
each cluster's leaf, the length of each connection to it, from the spare's
pin (or the clock buffer's) to the nearest register clock pin of the leaf,
and, after a slash, the lengths from the clock buffer to the cluster's clock
pins, as ``build/spare/reports/spare.clock`` lists them (run 038).

.. csv-table::
   :header: cluster, clock, leaf, connections (um)

   ``spare_west_01``, clk, clknet_leaf_26_clk, "65.0 / 1.1, 1.4, 0.4"
   ``spare_west_02``, clk, clknet_leaf_26_clk, "40.0 / 1.2, 1.0"
   ``spare_west_03``, clk, clknet_leaf_26_clk, "14.0, 15.6, 16.1"
   ``spare_west_04``, clk, clknet_leaf_27_clk, "2.3, 6.2"
   ``spare_west_05``, clk, clknet_leaf_29_clk, "6.2, 6.5, 7.0"
   ``spare_west_06``, clk, clknet_leaf_29_clk, "25.0, 26.9"
   ``spare_west_07``, clk, clknet_leaf_29_clk, "50.5 / 0.4, 1.5, 0.9"
   ``spare_upper_left_01``, clk, clknet_leaf_12_clk, "44.5 / 0.7, 1.2"
   ``spare_upper_left_02``, clk, clknet_leaf_12_clk, "10.3, 9.3, 8.3"
   ``spare_upper_left_03``, clk, clknet_leaf_19_clk, "3.0, 0.9"
   ``spare_upper_left_04``, clk, clknet_leaf_21_clk, "3.1, 4.4, 2.7"
   ``spare_upper_left_05``, clk, clknet_leaf_23_clk, "9.3, 9.2"
   ``spare_centre_01``, clk, clknet_leaf_92_clk, "5.2, 4.3, 5.3"
   ``spare_centre_02``, clk, clknet_leaf_94_clk, "1.1, 0.8"
   ``spare_centre_03``, clk, clknet_leaf_91_clk, "0.8, 2.5, 2.1"
   ``spare_centre_04``, clk, clknet_leaf_98_clk, "2.6, 0.2"
   ``spare_centre_05``, clk, clknet_leaf_54_clk, "2.4, 0.7, 0.8"
   ``spare_centre_06``, clk, clknet_leaf_89_clk, "1.1, 0.9"
   ``spare_centre_07``, clk, clknet_leaf_83_clk, "1.6, 2.2, 1.4"
   ``spare_centre_08``, clk, clknet_leaf_70_clk, "3.5, 5.5"
   ``spare_centre_09``, hclk, clknet_leaf_1_hclk, "2.0, 2.2, 1.1"
   ``spare_centre_10``, clk, clknet_leaf_92_clk, "27.2, 27.2"
   ``spare_centre_11``, clk, clknet_leaf_129_clk, "26.0, 24.1, 24.8"
   ``spare_centre_12``, clk, clknet_leaf_129_clk, "4.6, 6.2"
   ``spare_centre_13``, clk, clknet_leaf_128_clk, "1.5, 1.0, 2.1"
   ``spare_centre_14``, clk, clknet_leaf_117_clk, "5.1, 3.6"
   ``spare_centre_15``, clk, clknet_leaf_106_clk, "2.6, 1.7, 0.3"
   ``spare_centre_16``, clk, clknet_leaf_113_clk, "1.2, 2.9"
   ``spare_centre_17``, clk, clknet_leaf_73_clk, "7.1, 5.5, 6.3"
   ``spare_centre_18``, clk, clknet_leaf_74_clk, "6.7, 6.4"
   ``spare_upper_right_01``, clk, clknet_leaf_142_clk, "44.8 / 0.5, 1.6, 1.5"
   ``spare_upper_right_02``, clk, clknet_leaf_142_clk, "6.7, 7.5"
   ``spare_upper_right_03``, clk, clknet_leaf_165_clk, "7.9, 0.8, 0.5"
   ``spare_upper_right_04``, clk, clknet_leaf_167_clk, "2.2, 6.0"
   ``spare_upper_right_05``, clk, clknet_leaf_168_clk, "12.2, 13.8, 12.9"
   ``spare_east_01``, clk, clknet_leaf_143_clk, "89.8 / 0.7, 1.2"
   ``spare_east_02``, clk, clknet_leaf_143_clk, "54.6 / 1.1, 0.8, 1.4"
   ``spare_east_03``, clk, clknet_leaf_163_clk, "42.9 / 0.3, 0.5"
   ``spare_east_04``, clk, clknet_leaf_167_clk, "53.3 / 0.7, 1.5, 1.4"
   ``spare_east_05``, clk, clknet_leaf_168_clk, "62.1 / 1.0, 1.0"
   ``spare_slot_2_3_01``, clk, clknet_leaf_11_clk, "45.3 / 1.1, 0.8, 1.0"
   ``spare_slot_2_3_02``, clk, clknet_leaf_35_clk, "9.6, 5.1"
   ``spare_slot_2_3_03``, clk, clknet_leaf_14_clk, "2.6, 3.2, 3.1"
   ``spare_slot_2_3_04``, clk, clknet_leaf_35_clk, "30.9, 32.8"
   ``spare_slot_2_3_05``, clk, clknet_leaf_35_clk, "0.8, 3.7, 3.2"
   ``spare_slot_2_3_06``, clk, clknet_leaf_30_clk, "2.7, 3.4"
   ``spare_slot_2_3_07``, clk, clknet_leaf_155_clk, "27.8, 29.7, 29.2"
   ``spare_slot_2_3_08``, clk, clknet_leaf_155_clk, "0.5, 0.8"
   ``spare_slot_2_3_09``, clk, clknet_leaf_41_clk, "1.9, 2.1, 1.5"
   ``spare_slot_5_01``, clk, clknet_leaf_137_clk, "60.3 / 0.7, 1.2"
   ``spare_slot_5_02``, clk, clknet_leaf_132_clk, "37.2, 35.3, 37.1"
   ``spare_slot_5_03``, clk, clknet_leaf_132_clk, "19.1, 19.4"
   ``spare_slot_5_04``, clk, clknet_leaf_132_clk, "2.5, 2.0, 2.8"
   ``spare_slot_5_05``, clk, clknet_leaf_138_clk, "1.5, 0.9"
   ``spare_centre_19``, hclk, clknet_leaf_1_hclk, "4.0, 1.5, 3.1"
   ``spare_centre_20``, clk, clknet_leaf_66_clk, "1.0, 1.0"
   ``spare_east_06``, clk, clknet_leaf_145_clk, "4.9, 2.7, 2.6"
   ``spare_slot_5_06``, clk, clknet_leaf_140_clk, "1.1, 0.8"
   ``spare_centre_21``, clk, clknet_leaf_111_clk, "0.3, 0.2, 0.2"

Routing of the spares
~~~~~~~~~~~~~~~~~~~~~

The router reroutes neighbours of the nets that it is given, clock trunks
included, and holds no wire as fixed, so the spares are routed in scratch
databases read from DEF, in which every other net is made special, with its
wires and vias as special shapes that the router can neither move nor rip up.
The first pass, from the placed DEF, routes the 118 tie nets and the 12
nets from the clock buffers to their clusters' clock pins on M2 to M5. The
second, from the first pass's DEF, routes the leaves' branches: a leaf that
gains spare sinks keeps its wiring, and its spare clock pins and its
register pin nearest to them, the anchor, go on a branch net of their own,
routed on M4 and M5 outside the pins. ``spare/route_paths.py`` reads the paths
of both passes, and ``spare/finish_spares.tcl`` encodes them into the placed
database, where a branch joins the wires that its leaf already has. The
database thus stays the one that release 1.1's stages wrote, and the abstract
written from it is release 1.1's byte for byte.

The router takes the leaf's own via on the anchor pin as another net's shape
and keeps edge spacing to it only, and in run 035 it put nine branch vias on
M1 to M2 within 23 nm of the leaf's via corner to corner, which the kit's
deck fails (V1.S.2). The branch pass therefore puts a V1 obstruction 60 nm
wider than each of the leaf's vias on the anchor pin. The scratch databases
report the anchor pins, whose M1 shapes touch the leaf's held vias, as shorts
to another net; in the real database they are one net. The router's own check
of the whole layout after the wiring is encoded finds nothing
(``drt::check_drc``, 0 violations), and the stage from release 1.1's database
to GDS takes under two minutes at eight threads (run 038).

A first way, on the one-cluster trial (run 033), rerouted each leaf whole on
M2 to M5. On the full set that moved the leaves' M6 and M7 wires of release
1.1 and made hold at FF 4 ps worse under the router's aim, where a leaf
rerouted on the lower layers was slower than release 1.1's (run 034). With
branches, hold at FF under the aim is +4.1 ps, against release 1.1's +4.0 ps.
