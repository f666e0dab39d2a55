Integration notes
=================

``sgm_engine`` is delivered as one flat hard macro of 357.48 x 180.90 um. The
processor places two copies, one for each stereo pair. This page gives what the
chip must provide around each copy and what it receives. Figures name the run
in ``runs/`` that measured them.

Views
-----

``make handoff`` writes every view from the routed database into
``build/flow/handoff``, and ``make views`` copies the small text views into
``views/``, where they are committed. The sign-off's ``rebuilt`` check holds
the committed views equal to the ones just built.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - layout
     - ``sgm_engine.gds``
     - no, 139 MB
   * - netlist
     - ``sgm_engine.v``
     - no, 42 MB
   * - parasitics
     - ``sgm_engine.spef``
     - no, 81 MB
   * - abstract
     - ``sgm_engine.lef``
     - ``views/``
   * - timing at SS and FF
     - ``sgm_engine_SS.lib``, ``sgm_engine_FF.lib``
     - ``views/``
   * - constraints, functional and scan shift
     - ``sgm_engine_func.sdc``, ``sgm_engine_shift.sdc``
     - ``views/``
   * - pin order
     - ``sgm_engine_pins.csv``
     - ``views/``
   * - scan chains
     - ``sgm_engine_scan_chains.csv``
     - ``views/``
   * - scan flop order
     - ``sgm_engine_scan_order.csv``
     - no

The GDS, netlist and parasitics are rebuilt from a checkout by ``make
handoff``, which first runs the layout flow to its final stage where needed
(about 15 minutes on eight threads) and prints their sizes at the end. The
sizes above are those of run 013. The SRAMs have no layout in the kit, so
their cells are empty in the GDS and must be filled by the chip's own SRAM
views.

Each timing view is written in a session of its own for its corner, from the
constraints without port driving cells and without the router's margins, so
that the fast view keeps its own clock-to-output delays. The constraints of
each mode are written from ``constraints/sgm_engine.sdc`` with every number
resolved. They carry the late SRAM derate of SS and the early one of FF
together, and are read back on the hand-off netlist with the SS libraries, so
that an object that matches nothing stops the build. The pins of the final
layout must equal ``flow/pins.csv``, from which they were placed.

Placement
---------

The stream pins are on the west edge (M4), the result pins on the east edge
(M4), and the AHB-Lite, clock, reset and test pins on the north edge (M5). The
block was laid out for orientation R0, with the rectify-and-warp block abutting
its west edge and the post-filter across a channel to the east. A copy may be
mirrored about the horizontal axis (MX), which keeps the stream and results on
their edges and moves the north pins to the south edge. MY and R180 swap the
stream and result edges and serve only where the chip mirrors the neighbours
too. A mirrored copy keeps its pins on the M4 and M5 tracks only if its origin
is placed on the track grid, which ``place_macro`` does.

The abstract obstructs M1 to M9 over the whole macro, so no chip signal may be
routed over it. The chip keeps standard cells out of a halo of 2.16 um on the
north and east edges, the margin that the macro keeps inside its own edge,
so that the pins can be reached on their layer. The warp block may abut the
west edge, where the 380 ps input budget assumes it.

Supply
------

``VDD`` and ``VSS`` are pins on the macro's M8 and M9 straps, which carry
nothing else. Both layers repeat every 21.6 um. In R0, measured from the macro's
origin:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - ``VSS`` first strap (um)
     - ``VDD`` first strap (um)
     - straps
   * - M8
     - horizontal
     - 1.6
     - y 3.36 to 4.96
     - y 6.56 to 8.16
     - 9 ``VSS``, 8 ``VDD``, x 2.16 to 355.32
   * - M9
     - vertical
     - 1.6
     - x 3.36 to 4.96
     - x 6.56 to 8.16
     - 17 of each, y 2.15 to 178.75

The chip's grid must land on these straps, on the same net, at the same
positions. In a mirrored copy the positions mirror with it: in MX the M8
straps lie at 180.90 − *y*, and in MY the M9 straps at 357.48 − *x*.

The static IR drop of the macro alone, fed at its M9 straps, is 1.90% of
0.7 V at TT, the sign-off's power corner (run 013), against the 3% per rail
of the specification. The chip's own grid, from the bumps down to these
straps, must therefore drop no more than 1.10%, because the two drops add.
The analysis takes 6 mW for each ``fakeram7_256x256`` and 1 mW for the
``fakeram_256x64`` on top of their Liberty power. The SRAM views are typical only, so the power and drop are
estimates.

Clocks and resets
-----------------

Port delays count from the mean clock arrival at the macro's registers, so the
chip balances its tree to that mean, given below from the clock pin of the
macro on the final layout with the sign-off's extraction (run 013). The
registers on port paths lie within 17.9 ps of it.

.. list-table::
   :header-rows: 1

   * - clock
     - mean register arrival at SS (ps)
     - at FF (ps)
   * - ``clk``
     - 239.8
     - 148.4
   * - ``hclk``
     - 64.6
     - 37.8

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``clk``
     - 1.188 GHz, eight times the 148.5 MHz pixel clock
   * - ``hclk``
     - 400 MHz fabric clock, asynchronous to ``clk``
   * - ``rst_n``
     - asserted for at least eight ``clk`` cycles and released synchronously
       to ``clk``
   * - ``hresetn``
     - asserted for at least eight ``hclk`` cycles and released synchronously
       to ``hclk``
   * - ``test_mode``, ``scan_en``
     - 0 in functional operation

At power-up both resets are asserted while both clocks run. Software then
waits for ``PENDING`` to read 0, writes the configuration and applies it. The
next stripe start takes the applied set. An apply made while the power-up
reload lasts is dropped, which is why the wait comes first. Each reset may also
be pulsed alone, as :doc:`interface` specifies.

Budgets at the boundary
-----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside the macro
   * - ``px_*``
     - at most 380 ps, since the warp block abuts
   * - ``res_*``
     - at most 420 ps, across the channel to the post-filter
   * - ``ahb_*``
     - at most 1.25 ns each way

Test
----

Scan shift holds ``test_mode`` and ``scan_en`` at 1 and runs both clocks at
10 ns. The chains run from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (run 013)
   * - 0 to 15
     - ``clk``
     - 877 to 880
   * - 16
     - ``hclk``
     - 155

``SDFHx1`` has only an inverted output, so a bit leaves a chain inverted where
its length is odd and true where it is even. ``views/sgm_engine_scan_chains.csv`` gives each chain's
length and polarity, and ``sgm_engine_scan_order.csv`` the flops in order from
``scan_in``. After a scan test, ``test_mode`` and ``scan_en`` return to 0 and
both resets are pulsed before the block is used.

Release 1.1
-----------

Release 1.1 is the 1.0 macro with the ``ID`` register added by a functional
ECO (:doc:`specification`, "Release 1.1"). Nothing changes at the boundary.
The outline, pins, pin order, abstract, supply straps, clock tree, scan chains
and budgets are those of release 1.0, and the ECO's sign-off holds the pins,
outline, clock tree, base placement and V7 to M9 unchanged against the 1.0
database. ``make eco-handoff`` writes the views of release 1.1 into
``build/eco/handoff`` and ``make eco-views`` copies the small ones into
``views-1.1/``, held there by the ECO's own ``rebuilt`` check, while
``views/`` stays release 1.0's. The abstract, constraints, pin table and
chain table of the two releases are equal. The Liberty views of release 1.1
add timing arcs from ``hclk`` to ``ahb_hrdata[30]`` and ``ahb_hrdata[28]``,
which were constant in release 1.0, so the chip's AHB read data timing must
be run again with them. Bits 31, 29 and 27 stay constant.

A later release number can be set by metal alone. Each bit *i* of
``ID[15:0]`` enters its read data through the AND-OR cell ``eco_id_read_i``,
whose ``A2`` input is driven by ``eco_id_tie_i``, a ``TIEHIx1`` for a bit
that reads 1 or a ``TIELOx1`` for a bit that reads 0. To change bit *i*, the
wire to ``eco_id_read_i/A2`` is moved to a tie cell of the other value, which
is then the spare ``eco_id_spare_high`` or ``eco_id_spare_low`` beside the
ties or another bit's tie of that value, since a tie cell can drive several
inputs. No cell is added, moved or removed, so such a change keeps every cell
of the 1.1 database in place and changes only the wires of those inputs.

Fast grade
----------

The fast grade is release 1.1 laid out again for ``clk`` at 1.485 GHz
(:doc:`specification`, "Fast grade"). The outline, pins, pin order, allowed
orientations, halo, obstructions, supply straps, scan ports and port
budgets are those of release 1.1, and so are the function and the register
map. ``make fast-handoff`` writes the grade's views into
``build/fast/handoff`` and ``make fast-views`` copies the small ones into
``views-fast/``, held there by the grade's own ``rebuilt`` check. The
abstract and the pin table read as those of release 1.1, and the Liberty
views and the SDC carry the grade's period and delays.

The grade has two releases. The second (:doc:`release`) changes the supply
grid on M5 and M6 so that the chip keeps its share of the drop at the grade's
current, and is the one to integrate. Its abstract, supply pins and pin table
equal the first release's byte for byte. Placement, scan stitching and the
clock tree were redone, so the figures below differ.

.. list-table::
   :header-rows: 1

   * - figure
     - first release (run 020)
     - second release (run 026)
   * - cells, placed and routed
     - 65,813
     - 65,865
   * - Liberty arcs in each timing view
     - 432
     - 432
   * - scan chains
     - chains 0 to 15 of 877 to 879 flops on ``clk`` and chain 16 of 155 on
       ``hclk``; a chain of odd length reads inverted
     - the same flop counts and polarities
   * - mean ``clk`` register arrival, SS / FF
     - 227.9 / 140.2 ps
     - 233.1 / 143.9 ps
   * - mean ``hclk`` register arrival, SS / FF
     - 62.8 / 36.9 ps
     - 63.8 / 37.3 ps
   * - port registers from the mean arrival
     - within 10.5 ps
     - within 15.4 ps
   * - static drop, ``VDD`` / ``VSS``
     - 2.83% (19.8 mV) / 2.08% (14.6 mV)
     - 1.01% (7.1 mV) / 0.82% (5.7 mV)

The chain table differs from release 1.1's in chains 6 and 7 (879 and 878
flops, against 880 and 877), since the chains are stitched on the grade's own
placement. The chip balances its ``clk`` and ``hclk`` trees to the second
release's mean register arrivals.

The grade delivers its rate only in a chip that moves with it. The figures
below are the sign-off's, from run 026.

.. list-table::
   :header-rows: 1

   * - item
     - requirement of the grade
   * - ``clk``
     - 1.485 GHz (673.4 ps), ten times the 148.5 MHz pixel clock. At
       1.188 GHz the grade is release 1.1 in function and gives 198 Mpixel/s
   * - warp block
     - meets 673.4 ps with its side of the 380 ps ``px_`` budget, and
       presents a pixel every six ``clk`` cycles (4.04 ns) within a row
   * - post-filter
     - meets 673.4 ps with its side of the 420 ps ``res_`` budget
   * - ``rst_n``
     - asserted for at least ten ``clk`` cycles (6.73 ns) and released
       synchronously to ``clk`` (:doc:`crossings`, "Fast grade")
   * - latency
     - 420 ``clk`` cycles, 282.8 ns from a pixel to its result
   * - IR drop left to the chip
     - 1.99% of 0.7 V (13.9 mV) on ``VDD`` and 2.18% (15.3 mV) on ``VSS``,
       at 231 mA
   * - power
     - 162.1 mW at TT on the sustained workload (estimate), against 126.8 mW
       for release 1.1

The macro's own static drop, fed at its M9 straps, is 1.01% (7.1 mV) on
``VDD`` and 0.82% (5.7 mV) on ``VSS`` at TT, with 7.5 mW for each
``fakeram7_256x256`` and 1.25 mW for the ``fakeram_256x64`` on top of their
Liberty power, the specified SRAM power scaled with the access rate. The
drops add, so the chip's grid from the bumps to these straps may drop no more
than the shares above. A chip grid built to release 1.1's notes (1.10% at
126.8 mW) drops in proportion to the current, 1.41% (9.8 mV) at the grade's
162.1 mW, which leaves 0.58% on ``VDD``. The first release dropped 2.83% and
left the chip 0.17%, too little for such a grid. The SRAM views are typical
only, so power and drop are estimates.

Compact derivative
------------------

The compact derivative ``sgm_engine_compact`` is release 1.1 laid out again
in a slot as high as release 1.1's and 18% narrower (:doc:`specification`,
"Compact derivative"). Function, register map (``ID`` reads 0x5347_0101),
constraints, clocks, port budgets, latency and the scan ports are release
1.1's. ``make compact-handoff`` writes the views into
``build/compact/handoff`` and ``make compact-views`` copies the small ones
into ``views-compact/``, held there by the derivative's own ``rebuilt``
check. The figures below are the sign-off's from run 030.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - compact derivative
   * - outline
     - 357.48 x 180.90 um, 64,668 um²
     - 292.086 x 180.90 um, 52,838 um²
   * - core
     - 353.16 x 176.58 um at 2.16 um margins
     - 287.766 x 176.58 um at 2.16 um margins
   * - cells, placed and routed
     - 60,450 (run 027)
     - 59,119
   * - Liberty arcs in each timing view
     - 432
     - 432
   * - scan chains
     - chains 0 to 15 of 877 to 880 flops on ``clk`` and chain 16 of 155
       on ``hclk``
     - the same counts and polarities, chain by chain
   * - mean ``clk`` register arrival, SS / FF
     - 239.8 / 148.4 ps
     - 251.8 / 157.0 ps
   * - mean ``hclk`` register arrival, SS / FF
     - 64.6 / 37.8 ps
     - 66.2 / 38.5 ps
   * - port registers from the mean arrival
     - within 17.9 ps
     - within 13.8 ps

The chip balances its ``clk`` and ``hclk`` trees to the derivative's mean
register arrivals.

Pins
~~~~

The west and east edges keep their length, so the 82 ``px_`` pins and the 16
``res_`` pins stand on M4 at release 1.1's positions, and the warp block and
the post-filter connect unchanged. The 126 north pins keep their order, layer
(M5) and groups on the shorter edge. ``views-compact/sgm_engine_pins.csv``
gives every pin, and the north pins move as follows.

.. list-table::
   :header-rows: 1

   * - north pins, west to east
     - release 1.1, x (um)
     - compact derivative, x (um)
   * - ``scan_in[0]`` to ``scan_out[7]``, 16 pins
     - 10.572 to 142.908, about 8.8 um apart
     - 10.572 to 110.172, about 6.6 um apart
   * - ``hresetn`` to ``ahb_hwdata[31]``
     - 151.308 to 176.748, 0.48 um apart
     - 118.572 to 144.012, 0.48 um apart
   * - ``clk``
     - 178.764
     - 146.028
   * - ``rst_n`` to ``scan_en``
     - 180.780 to 199.020, 0.48 um apart
     - 148.044 to 166.284, 0.48 um apart
   * - ``scan_in[8]`` to ``scan_out[15]``, 16 pins
     - 207.660 to 346.668, about 9.3 um apart
     - 174.924 to 281.292, about 7.1 um apart

Supply
~~~~~~

``VDD`` and ``VSS`` are pins on the M8 and M9 straps, 1.6 um wide and
repeating every 21.6 um as in release 1.1. In R0, from the macro's origin:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - ``VSS`` first strap (um)
     - ``VDD`` first strap (um)
     - straps
   * - M8
     - horizontal
     - y 3.36 to 4.96
     - y 6.56 to 8.16
     - 9 ``VSS``, 8 ``VDD``, x 2.16 to 289.926
   * - M9
     - vertical
     - x 3.36 to 4.96
     - x 6.56 to 8.16
     - 14 of each, y 2.15 to 178.75; the last ``VSS`` at x 284.16, the last
       ``VDD`` at x 287.36

The macro's own static drop, fed at its M9 straps, is 0.91% (6.3 mV) on
``VDD`` and 0.64% (4.5 mV) on ``VSS`` at TT with 6 mW for each
``fakeram7_256x256`` and 1 mW for the ``fakeram_256x64`` on top of their
Liberty power, at 128.5 mW (release 1.1: 1.90%, 13.3 mV, at 126.8 mW). The
derivative draws about release 1.1's current from 18% less area, so a chip
grid built to release 1.1's notes drops in proportion to the current density
over the footprint, 1.10% × (128.5 / 126.8) × (64,668 / 52,838) = 1.36%
(9.6 mV). The sum on the worse rail is 2.27%, and the chip's grid may drop no
more than 2.09% (14.7 mV) on ``VDD`` and 2.36% (16.5 mV) on ``VSS``. The SRAM
views are typical only, so power and drop are estimates.

.. list-table::
   :header-rows: 1

   * - rail
     - release 1.1: block, chip's part, sum
     - compact derivative: block, chip's part, sum
   * - ``VDD``
     - 1.90% (13.3 mV), 1.10% (7.7 mV), 3.00% (21.0 mV)
     - 0.91% (6.3 mV), 1.36% (9.6 mV), 2.27% (15.9 mV)
   * - ``VSS``
     - 1.72% (12.0 mV), 1.10% (7.7 mV), 2.82% (19.7 mV)
     - 0.64% (4.5 mV), 1.36% (9.6 mV), 2.00% (14.0 mV)

Release 1.2
-----------

Release 1.2 is release 1.1 with 915 spare cells in 59 clusters
(:doc:`specification`, "Release 1.2"). Nothing changes at the boundary that
the chip sees. ``make spare-handoff`` writes the views into
``build/spare/handoff`` and ``make spare-views`` copies the small ones into
``views-1.2/``, held there by release 1.2's own ``rebuilt`` check. The
abstract, pin table and chain table equal release 1.1's byte for byte. The
constraints are release 1.1's file, and the written SDC differs only in the
register that ``-reference_pin`` names: the sign-off's helper takes the
register nearest the mean clock arrival, and the spare flops now count in
that mean. The Liberty views are written from release 1.2's own timing, with
the 432 arcs of release 1.1. At the sign-off (run 038), the mean ``clk`` arrival
is 240.2 / 148.7 ps at SS / FF (release 1.1: 239.8 / 148.4 ps) and the mean
``hclk`` arrival 65.7 / 38.4 ps (64.7 / 37.8 ps), the port registers stand
17.5 ps from the mean (17.9 ps), and the power is 127.18 mW, 0.35 mW more,
of which 0.17 mW is clock power.

``views-1.2/sgm_engine_spares.csv`` lists every spare cell with its cell, the
lower-left corner of its placement in um, its bay and, for flops and clock
gates, its clock. ``spare/spare_table.py`` builds it from the final DEF, and
each clock is traced from the cell's ``CLK`` pin back to its port. The table
also lists the 12 clock buffers (``spare_<cluster>_clock_buffer``) through
which the flops and clock gate of a cluster far from its leaf are clocked;
they are part of the clock tree and are not spares.

A later change may alter the wires and vias of M1 to M7, outside the cells'
own shapes, and leaves the base layers, the supply straps of M8 and M9 and
every cell, spares included, where they are. To take a spare gate, its input
wires are cut at the pins from the cluster's tie net (``spare_<cluster>_high``
or ``_low``), and the new nets are routed to those pins and from its output,
which drives nothing in release 1.2. To take a spare flop, its ``D`` wire is
cut from the tie-low net and routed to the new data, and ``Q``/``QN`` are
routed on. Its ``SI`` and ``SE`` stay on the tie-low net unless the change
also stitches it into a chain, which needs a break in that chain, a new chain
table and a new scan test, so a spare flop left out of the chains is not
tested by scan and must be named in the change's test notes. The flop's
``CLK`` is already on an ungated leaf of the clock that the table names, so
no clock wire is added; a spare clock gate's ``CLK`` likewise, with its
``ENA`` freed from the tie-low net and its ``GCLK`` routed to the flops that
it gates. A change signed off as metal-only should hold ``base_layers`` in
its ``[frozen]`` table against release 1.2's final database.
