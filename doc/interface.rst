Interface of sgm_engine
=======================

``sgm_engine`` takes census-coded stereo pixels from the west edge, one pixel
in every slot of six ``clk`` cycles, and returns for each pixel a disparity, a
disparity change and their valid bits on the east edge, a constant number of
cycles later. Its configuration is written over an AHB-Lite slave on ``hclk``.
This document states what is seen at the ports and registers, fully enough to
verify the block from. The reference model in ``model/`` follows it bit for
bit.

Conventions
-----------

A signal "at edge *k*" is its value as sampled by the rising edge *k* of its
clock. Inputs are sampled at the edge, and outputs are read the same way, by a
receiver that samples them at an edge. Hypothesis index *h* runs over the 64
disparities (*d* = 0 to 63) and over the 32 changes (*j* = 0 to 31, for the
change Δ = *j* − 16). A lower index wins every tie.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - compute clock, 841.7 ps (1.188 GHz)
   * - ``rst_n``
     - in
     - ``clk``
     - compute reset, active low, released synchronously to ``clk``
   * - ``hclk``
     - in
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``px_valid``
     - in
     - ``clk``
     - a pixel is on the stream inputs
   * - ``px_first_col``
     - in
     - ``clk``
     - first pixel of a row
   * - ``px_first_row``
     - in
     - ``clk``
     - with ``px_first_col``, first pixel of a stripe; ignored without it
   * - ``px_left[23:0]``
     - in
     - ``clk``
     - census descriptor of the left image at this column
   * - ``px_right[23:0]``
     - in
     - ``clk``
     - census descriptor of the right image at this column
   * - ``px_prior[23:0]``
     - in
     - ``clk``
     - prior-frame right descriptor at this column, moved along the flow
   * - ``px_prior_disp[5:0]``
     - in
     - ``clk``
     - prior disparity at this column, moved along the flow
   * - ``px_prior_valid``
     - in
     - ``clk``
     - ``px_prior_disp`` is valid
   * - ``res_valid``
     - out
     - ``clk``
     - a result is on the result outputs, for one cycle
   * - ``res_first_col``
     - out
     - ``clk``
     - result of column 0 of a row
   * - ``res_first_row``
     - out
     - ``clk``
     - result of column 0 of row 0 of a stripe
   * - ``res_disp[5:0]``
     - out
     - ``clk``
     - winning disparity *D*\ :sub:`L`
   * - ``res_disp_valid``
     - out
     - ``clk``
     - the disparity passed the left-right test
   * - ``res_change[4:0]``
     - out
     - ``clk``
     - winning change Δ, two's complement, −16 to +15
   * - ``res_change_valid``
     - out
     - ``clk``
     - the change passed the temporal test
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     -
     - held at 1 in scan test, at 0 in functional operation
   * - ``scan_en``
     - in
     -
     - scan shift enable
   * - ``scan_in[16:0]``
     - in
     -
     - scan chain inputs, chain 16 on ``hclk``
   * - ``scan_out[16:0]``
     - out
     -
     - scan chain outputs, driven low until the chains are stitched

While ``res_valid`` is low, every other ``res_`` output is 0.

Electrical conditions at the ports
----------------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - driver
     - load
     - input or output delay (min, max)
   * - ``px_*``
     - ``BUFx4_ASAP7_75t_R``
     - 
     - 0 ps, 380 ps on ``clk``
   * - ``res_*``
     -
     - 4 fF
     - 0 ps, 420 ps on ``clk``
   * - ``ahb_*``
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
     - 0 ns, 1.25 ns on ``hclk``, both ways
   * - ``rst_n``
     - ``BUFx4_ASAP7_75t_R``
     -
     - 0 ps, 380 ps on ``clk``
   * - ``hresetn``
     - ``BUFx4_ASAP7_75t_R``
     -
     - 0 ns, 1.25 ns on ``hclk``
   * - ``clk``, ``hclk``
     - ``BUFx4_ASAP7_75t_R``
     -
     -
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - ``BUFx4_ASAP7_75t_R``
     -
     - 0 ns, 2 ns on ``clk`` (``hclk`` for chain 16), in mode ``shift``
   * - ``scan_out``
     -
     - 4 fF
     - 0 ns, 2 ns, in mode ``shift``

Port delays count from the mean clock arrival at the block's registers.

Pixel stream
------------

Slots and the grid
~~~~~~~~~~~~~~~~~~

Time on ``clk`` is cut into slots of six cycles. After a compute reset the grid
is not set, and a stripe start (a pixel with ``px_valid``, ``px_first_col`` and
``px_first_row`` high) is taken at whatever edge samples it. The first stripe
start accepted after the reset (one whose configuration has ``ENABLE`` 1) sets
the grid: the edge at which it is sampled is slot phase 0, and every sixth edge
after it is phase 0 again. The grid then runs freely until the next compute
reset and is never moved by later pixels.

A pixel is sampled only at phase 0. A pixel with ``px_valid`` high at any other
phase is dropped and sets ``OFF_GRID``. Stream inputs other than ``px_valid``
are not read while ``px_valid`` is low.

Stripes and rows
~~~~~~~~~~~~~~~~

A stripe is ``HEIGHT`` rows of ``WIDTH`` pixels, with the values that the stripe
start took from the configuration (see "Configuration copy"). A row occupies
``WIDTH`` consecutive slots, the first of which carries ``px_first_col``.
Between rows, and between stripes, any number of whole empty slots may pass,
including none. Columns are numbered 0 to ``WIDTH`` − 1 within a row, and rows
0 to ``HEIGHT`` − 1 within a stripe. A stripe ends after its last row.

Each phase-0 slot is taken as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - slot
     - condition
     - outcome
   * - stripe start (``px_valid``, ``px_first_col``, ``px_first_row``)
     - ``ENABLE`` of the stripe's configuration is 1
     - accepted as column 0 of row 0 of a new stripe
   * - stripe start
     - ``ENABLE`` is 0
     - dropped; the engine holds no stripe until the next stripe start, and
       drops the pixels until then without error
   * - row start (``px_valid``, ``px_first_col``, not ``px_first_row``)
     - a stripe is active and has rows left
     - accepted as column 0 of the next row
   * - row start
     - no stripe is active, or all of its rows have started
     - dropped, sets ``STRAY``
   * - pixel without ``px_first_col``
     - inside a row (fewer than ``WIDTH`` pixels so far)
     - accepted as the next column
   * - pixel without ``px_first_col``
     - not inside a row
     - dropped, sets ``STRAY``
   * - no ``px_valid``
     - inside a row
     - the row is cut there, sets ``ROW_ERROR``
   * - no ``px_valid``
     - not inside a row
     - nothing

A stripe start or a row start inside a row, whatever its outcome, first cuts
that row and sets ``ROW_ERROR``. Before the grid is set, every pixel but a
stripe start is ignored without error, and a stripe start that is not accepted
leaves the grid unset. Once the grid is set, an off-grid pixel sets
``OFF_GRID`` in every state, a disabled stripe included.

Every stripe start, enabled or not, takes its configuration as described under
"Configuration copy", so a stripe start with ``ENABLE`` 0 can still take a new
set.

Every accepted pixel gives exactly one result at the fixed latency. The
disparity, change and valid bits of the results of a row that was cut, and of
every later row of the same stripe, are not specified. ``res_first_col`` and
``res_first_row`` keep their meaning.

Geometry limits
~~~~~~~~~~~~~~~

``WIDTH`` is 32 to 256 and ``HEIGHT`` is 1 to 2047. Other values give
unspecified results and ``STATUS`` bits until the next stripe start, and a
stripe start with legal values then works as specified. A sticky bit set in
the meantime stays set until ``rst_n``. The lower width limit leaves the minima
store time to write a column before the next row reads it.

Results
-------

Latency and cadence
~~~~~~~~~~~~~~~~~~~

A pixel accepted at edge *k* gives ``res_valid`` high at edge *k* + 420 and at
no other edge, with its result fields. Results therefore leave in the order of
the pixels, on the same six-cycle grid, with the same gaps. The latency is the
same for every pixel, at every configuration and stripe geometry.

Matching cost
~~~~~~~~~~~~~

For a pixel in column *x* of a row, with descriptors ``L`` (left), ``R(c)``
(right at column *c*) and ``Q(c)`` (prior at column *c*) of that row:

* disparity *d*: *C*\ (*x*, *d*) = popcount(``L`` xor ``R``\ (*x* − *d*)) when
  *x* − *d* ≥ 0, else 24;
* change Δ (*j* = Δ + 16): *C*\ (*x*, *j*) = popcount(``L`` xor ``Q``\ (*x* − Δ))
  when 0 ≤ *x* − Δ ≤ ``WIDTH`` − 1, else 24.

The fixed cost of 24 keeps results independent of row gaps, of earlier rows and
of the power-up state.

Path costs
~~~~~~~~~~

Four paths *r* are aggregated: left (previous pixel *x* − 1, same row),
upper-left (*x* − 1, previous row), up (*x*, previous row) and upper-right
(*x* + 1, previous row). Disparities and changes are aggregated apart, each
with its own penalties (``P1_DISP`` and ``P2_DISP``, ``P1_CHANGE`` and
``P2_CHANGE``), over their own hypotheses (64 or 32). For one kind with *N*
hypotheses and previous path costs *L'*:

* *m* = min over all *h* of *L'*\ (*h*);
* *a*\ (*h*) = min(*L'*\ (*h*), *L'*\ (*h* − 1) + P1, *L'*\ (*h* + 1) + P1), where a
  neighbour outside 0 to *N* − 1 is left out;
* *L*\ (*h*) = min(255, min(*C*\ (*h*) + *a*\ (*h*) − *m*, *C*\ (*h*) + P2)).

Where a path has no previous pixel, *L'* is 0 for every *h*, which gives
*L*\ (*h*) = *C*\ (*h*). This holds for the left path at column 0, the
upper-left path at column 0, the upper-right path at column ``WIDTH`` − 1, and
all three vertical paths in row 0 of a stripe.

Winners
~~~~~~~

The sum *S*\ (*x*, *h*) is the 10-bit sum of the four path costs. The
disparity winner *D*\ :sub:`L` is the *d* of least *S*, and the change winner
*j*\ :sub:`W` the *j* of least *S*, with ties to the lower index. ``res_change``
is *j*\ :sub:`W` − 16.

Left-right test
~~~~~~~~~~~~~~~

For right column *c* of a row, *D*\ :sub:`R`\ (*c*) is the *d* of least
*S*\ (*c* + *d*, *d*) over the *d* from 0 to 63 for which column *c* + *d*
exists in that row, with ties to the lower *d*. ``res_disp_valid`` is 1 when
*x* − *D*\ :sub:`L` ≥ 0 and \|\ *D*\ :sub:`R`\ (*x* − *D*\ :sub:`L`) −
*D*\ :sub:`L`\ \| ≤ 1.

Temporal test
~~~~~~~~~~~~~

``res_change_valid`` is 1 when ``px_prior_valid`` of the pixel was 1, 0 ≤
``px_prior_disp`` + Δ ≤ 63 with the winning Δ, and *S*\ (*x*, *j*\ :sub:`W`) ≤
``THRESHOLD``.

Configuration registers
-----------------------

The slave decodes ``ahb_haddr[11:0]``. Registers are 32 bits wide, at word
addresses. Unlisted bits read 0 and ignore writes. The map is that of release
1.1. Release 1.0 has the same registers except ``ID`` (see "Releases").

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 10 10 40

   * - address
     - register
     - field
     - access
     - reset
     - function
   * - 0x000
     - ``CTRL``
     - [0] ``ENABLE``
     - RW
     - 0
     - stripes are processed
   * - 0x004
     - ``PENALTY_DISP``
     - [7:0] ``P1_DISP``, [15:8] ``P2_DISP``
     - RW
     - 8, 32
     - disparity penalties
   * - 0x008
     - ``PENALTY_CHANGE``
     - [7:0] ``P1_CHANGE``, [15:8] ``P2_CHANGE``
     - RW
     - 8, 32
     - change penalties
   * - 0x00C
     - ``THRESHOLD``
     - [9:0]
     - RW
     - 1023
     - temporal test threshold
   * - 0x010
     - ``GEOMETRY``
     - [8:0] ``WIDTH``, [26:16] ``HEIGHT``
     - RW
     - 256, 1080
     - stripe width and height
   * - 0x014
     - ``APPLY``
     - [0] ``APPLY``
     - W, reads 0
     -
     - writing 1 applies the written registers
   * - 0x018
     - ``STATUS``
     - [0] ``PENDING``
     - R
     - 0
     - an apply or a reload has not been copied yet
   * -
     -
     - [1] ``ACTIVE``
     - R
     - 0
     - an enabled stripe is in progress, from its start until its last row
       ends, complete or cut
   * -
     -
     - [8] ``OFF_GRID``
     - R
     - 0
     - sticky, set by an off-grid pixel
   * -
     -
     - [9] ``STRAY``
     - R
     - 0
     - sticky, set by a stray pixel
   * -
     -
     - [10] ``ROW_ERROR``
     - R
     - 0
     - sticky, set by a cut row
   * -
     -
     - [11] ``APPLY_DROPPED``
     - W1C
     - 0
     - sticky, set by an apply while ``PENDING`` was 1
   * - 0x01C
     - ``ID``
     - [31:16] ``BLOCK``
     - R
     - 0x5347
     - block code, fixed
   * -
     -
     - [15:8] ``MAJOR``
     - R
     - 1
     - major release number
   * -
     -
     - [7:0] ``MINOR``
     - R
     - 1
     - minor release number

Registers 0x000 to 0x010 are the shadow set. Writing them changes nothing on
the compute side. ``OFF_GRID``, ``STRAY``, ``ROW_ERROR`` and ``ACTIVE`` live on
the compute side and reach ``STATUS`` through synchronizers. Each shows in
``STATUS`` within three ``clk`` and four ``hclk`` cycles of the edge that
samples the pixel, or the empty slot, that changes it. They read 0, and
``PENDING`` reads 1, in the data phases that end at the first three edges after
the first edge that samples ``hresetn`` high. The three error bits are sticky
and are cleared only by ``rst_n``.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ) at an ``hclk`` edge at which
``hresetn`` is high. IDLE and BUSY transfers, and address phases while
``ahb_hready`` is low, are ignored and give OKAY. Mapped registers answer with
no wait state.

.. list-table::
   :header-rows: 1

   * - transfer
     - response
   * - word, or a halfword or byte within a word, at a mapped address
     - OKAY, no wait state; a write updates only its byte lanes
   * - any size at an address from 0x020 to 0xFFC
     - ERROR; a write changes nothing and a read returns 0
   * - ``ahb_hsize`` above 2 (word), or a halfword at an odd address
     - ERROR; a write changes nothing and a read returns 0

An ERROR response takes two cycles, ``ahb_hreadyout`` low with ``ahb_hresp``
high, then both high. ``ahb_hrdata`` is 0 outside the data phase of a read.
Byte lanes are little-endian. The byte at offset *n* within a word travels on
bits 8\ *n* + 7 to 8\ *n* of ``ahb_hwdata`` and ``ahb_hrdata``. Back-to-back
transfers, and a transfer whose address phase meets the data phase of the one
before, behave as if apart. A read whose address phase follows a write of the
same register returns the written value.

Releases
~~~~~~~~

Release 1.1 differs from release 1.0 only at address 0x01C. In release 1.1 it
is the read-only register ``ID``, which reads 0x5347_0101. A read of any legal
size returns the bytes of that word on its byte lanes, as for the other
registers, and a write completes with OKAY and changes nothing. ``ID`` reads
the same value from the first transfer after ``hresetn``, since it is a
constant. Release 1.0 has no register at 0x01C and answers every transfer
there with ERROR, as it does from 0x020 up, so a write changes nothing and a
read returns 0.

Software tells the releases apart by a word read of 0x01C. An ERROR response
means release 1.0. An OKAY response means release 1.1 or later, and ``MAJOR``
and ``MINOR`` give the release. ``BLOCK`` reads 0x5347 in every release that
has ``ID``.

Configuration copy
------------------

An apply is a write of ``APPLY`` with bit 0 high. When ``PENDING`` is 0, the
apply copies the shadow set into the applied set and sets ``PENDING``. When
``PENDING`` is 1, the apply is dropped, sets ``APPLY_DROPPED`` and changes
nothing else. Shadow writes are always taken, while an apply is pending too,
and never affect a copy in progress.

The compute side copies the applied set at the first stripe start after it has
seen the apply, enabled or not, and that stripe and all later ones use the
copied values until the next copy. ``PENDING`` returns to 0 within eleven
``hclk`` cycles of the edge that samples the stripe start that copies. A stripe
in flight keeps the values it started with, in every unit, to its last result.
A stripe start with no copy to make reuses the values that the last stripe
used.

A compute reset reloads the configuration. While ``rst_n`` is low, and until
``hresetn`` is high, the compute side follows the applied set, and its last
sample, taken at the end of the reset, is the set that the next stripe uses.
``PENDING`` reads 1 while the reload lasts, so an apply is dropped. With
*R*\ :sub:`0` and *R* as in "``rst_n`` alone", ``PENDING`` reads 1 from two
``clk`` and four ``hclk`` cycles after *R*\ :sub:`0` at the latest. The last
sample is taken at edge *R* + 6. ``PENDING`` reads 0 again within one ``clk``
and four ``hclk`` cycles of it when ``PENDING`` read 0 as the reset began. When
it read 1, because an apply was pending, which the reload takes, or the last
copy was still being acknowledged, ``PENDING`` reads 0 within eleven ``hclk``
cycles of the last sample. When ``hresetn`` is low at the end of the reset, the
last sample and ``PENDING`` wait for it. The applied set cannot change while it
is sampled, because applies are dropped from then on, and the reset lasts
longer than the time the reload takes to reach ``hclk``. At power-up the reload
takes the reset set.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - an apply while ``PENDING`` is 1
     - dropped, sets ``APPLY_DROPPED``
   * - a shadow write while ``PENDING`` is 1
     - taken into the shadow set; the pending copy keeps the applied values
   * - a shadow write during a stripe
     - no effect on the compute side until an apply and a stripe start
   * - an apply and a stripe start close together
     - Let *c* be the first ``clk`` edge after the ``hclk`` edge that ends the
       apply's data phase. A stripe start sampled at edge *c* or earlier keeps
       the old values, and one sampled at edge *c* + 3 or later takes the new
       ones. In between the order is free, and either set is taken whole. A
       stripe start that keeps the old values leaves the copy to the next.
   * - a stripe start and the assertion of ``hresetn``
     - the stripe uses the old or the applied values, whole
   * - a stripe start while ``hresetn`` is low and a reload is pending
     - dropped like a stripe with ``ENABLE`` 0, without a copy
   * - ``hresetn`` while a reload is pending
     - the reload takes the applied set as it stands once ``hresetn`` is
       high again, that is the reset set
   * - a pixel off the grid
     - dropped, sets ``OFF_GRID``; the grid does not move

Resets
------

Both resets are asserted for at least eight cycles of their own clock and
released synchronously to it. The fast grade, whose ``clk`` runs at 673.4 ps,
needs ``rst_n`` asserted for at least ten cycles of ``clk`` (:doc:`crossings`,
section "Fast grade").

``rst_n`` alone
~~~~~~~~~~~~~~~

Let *R*\ :sub:`0` be the first edge of ``clk`` that samples ``rst_n`` low and
*R* the last. Results due at edges up to *R*\ :sub:`0` + 4 are delivered, and
``res_valid`` is low from edge *R*\ :sub:`0` + 5 until the first result of a
pixel accepted after the reset. Pixels sampled at edges up to *R* + 4 are
ignored. The first pixel that can be accepted is sampled at edge *R* + 5, and
the grid is set again by the first accepted stripe start from then on. The
sticky error bits and ``ACTIVE`` clear. The configuration is reloaded as above,
so a stripe start sampled at edge *R* + 5 runs with the applied set. The fabric
side and its registers are not affected.

``hresetn`` alone
~~~~~~~~~~~~~~~~~

The slave accepts no transfer at an edge that samples ``hresetn`` low, a write
whose data phase ends at such an edge is lost, and ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` read high, low and 0 from the second such edge
on. The shadow set, the applied set, ``PENDING`` and ``APPLY_DROPPED`` return
to their reset values at the fourth consecutive edge that samples ``hresetn``
low. The delay lets the compute side see the reset first, so that a copy never
takes a value that is being cleared. The compute side keeps the values of its
last copy, and the stream and results go on. An apply that was pending when the
reset came is lost.

The first edge of ``hclk`` that samples ``hresetn`` high takes an address phase
and the transfer behaves as specified. In the data phases that end at the first
three edges after it, ``STATUS`` reads ``PENDING`` 1 and the four compute
status bits 0, because the slave needs that long to see through its
synchronizers whether the compute side is reloading and what it reports. An
apply in one of these data phases is dropped. Shadow writes and reads are taken
from the first data phase.

Both resets
~~~~~~~~~~~

At power-up both resets are asserted. The reload then takes the reset set, with
``ENABLE`` 0, so stripes are dropped until software writes the registers,
applies them and a stripe start takes them.

Test
----

In functional operation ``test_mode`` and ``scan_en`` are 0. In scan shift both
are 1 and both clocks run at 10 ns. Scan chains 0 to 15 hold the ``clk``
registers and chain 16 the ``hclk`` registers. Both resets are pulsed after
``test_mode`` falls, before the block is used.
