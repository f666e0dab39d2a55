Verification
============

The engine is verified at its ports by one self-checking testbench,
``sgm_engine_tb`` in ``tb/sgm_engine_tb.sv``. It plays a case that the
reference model has generated, compares every result with the model's result,
and checks the AHB-Lite slave against :doc:`interface` on every transfer. The
engine is instantiated once, as ``dut``, with its default parameters. The bench
reads nothing but the ports and writes no file.

A run is selected with ``+test=NAME`` and reads ``stim.txt`` and
``expect.txt`` from ``tests/cases/NAME/``, which ``tests/make_cases.py`` writes
from the model. ``+cases=DIR`` points the bench at another folder. Every
mismatch is printed on a line of its own that starts with ``MISMATCH``. The
last line of a run is ``BENCH PASS``, or ``BENCH FAIL`` followed by an error.
A run stops after 20 mismatches, and a watchdog stops a run that takes more
than twice the cycles its case needs.

Clocks and resets
-----------------

``clk`` runs at the period given by ``+period_ns`` (0.8417 ns when it is
absent), with the half period rounded to 1 ps, which gives 0.421 ns. ``hclk``
runs at 2.5 ns from an offset of 0.37 ns, so the two clocks have no fixed
phase. Inputs change 0.1 ns after a ``clk`` edge and 0.3 ns after an ``hclk``
edge, and outputs are read at the edge, as a receiver samples them.

Both resets are low from the start for ten cycles of their own clock and rise
just after an edge of it. The stream and the configuration transfers start
eight ``hclk`` cycles after both resets have risen, once the reset state has
crossed the synchronizers.

Playing a case
--------------

The stream follows a grid of six-cycle slots. A pixel is presented for the
first edge of its slot, and ``px_valid`` is low at the other five edges. While
``px_valid`` is low the other stream inputs carry random values, except in the
workload run, where they hold the last pixel as a real source would.
Configuration transfers are queued and run on ``hclk`` in order, back to back,
beside the stream. Numbers in ``stim.txt`` are hexadecimal.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - line
     - action of the bench
   * - ``P fc fr left right prior pdisp pvalid``
     - presents the pixel in the next slot and records the edge that samples it
   * - ``X k fc fr left right prior pdisp pvalid``
     - presents the pixel *k* cycles after the first edge of the next slot,
       off the grid
   * - ``I n``
     - leaves *n* slots empty
   * - ``W addr data``, ``A``
     - queues a word write, or a write of 1 to ``APPLY``, while the stream
       goes on
   * - ``C addr mask value``
     - queues a word read, checks the bits under the mask, and holds the
       stream in empty slots until the read is done
   * - ``T n``
     - leaves *n* slots empty, then further slots until every queued transfer
       has finished
   * - ``R n``
     - drives ``rst_n`` low for *n* edges from the next slot boundary,
       presents a stripe start at edge *R* + 4, which must be ignored, and
       starts the next slot at edge *R* + 5
   * - ``H n``
     - queues a pulse of ``hresetn`` for *n* ``hclk`` cycles, and drives the
       next queued transfer so that its address phase is taken at the first
       edge that samples ``hresetn`` high
   * - ``E``
     - waits until every expected result is out or overdue, at least 427
       cycles after the last pixel presented

``expect.txt`` has one line for each accepted pixel, with the index of its
``P`` line, then ``res_first_col``, ``res_first_row``, ``res_disp``,
``res_disp_valid``, ``res_change`` and ``res_change_valid``. A field written as
``x`` or ``xx`` is not compared.

Checks of every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - result timing
     - ``res_valid`` is high exactly 420 edges after the edge that sampled the
       pixel, and at no other edge
   * - result fields
     - every field of the result equals the expected line
   * - idle outputs
     - every ``res_`` output other than ``res_valid`` is 0 while
       ``res_valid`` is low
   * - compute reset
     - results due up to *R*\ :sub:`0` + 4 still come, and results due from
       *R*\ :sub:`0` + 5 on are dropped from the expected list
   * - unknown values
     - ``res_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are never X or Z
       after the first release of their reset
   * - AHB-Lite response
     - OKAY with no wait state at a mapped address, and the two-cycle ERROR at
       an unmapped address, at ``ahb_hsize`` above 2 and at a halfword on an
       odd address
   * - read data
     - a read returns the value of a register model that follows every write
       and byte lane, unlisted bits and ``STATUS`` bits outside its fields
       read 0, and ``ahb_hrdata`` is 0 outside the data phase of a read
   * - fabric reset
     - ``ahb_hreadyout`` is high, ``ahb_hresp`` low and ``ahb_hrdata`` 0 from
       the second edge that samples ``hresetn`` low, and the register model
       returns to the reset values at the fourth
   * - minima store reads
     - the model of the 256x64 SRAM (``tb/models/fakeram_256x64.sv``) stops
       the run with an error when a read returns a word that no write has set
       since the start of the simulation, since the block reads a column's
       minima only in the row after the one that wrote them; the bench arms
       the check when it releases the power-up reset, since before that the
       registers that drive the SRAM hold their power-up values, and the
       netlist benches leave it unarmed

Runs
----

Sign-off runs the bench once for each entry below, in this order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - ``workload``
     - one stripe of 40 rows of 256 pixels back to back, which gives the
       figures and the switching activity for power
   * - ``change_range``
     - every change from −16 to +15, in the first and last 16 columns of a
       row as well as inside it
   * - ``row_gaps``
     - gaps of 0, 1, 49 and 64 slots between rows, and winners that lie left
       of column 0, then a stripe of four rows whose true disparity steps
       from 0 to 63 every four columns, with ``P1_DISP`` equal to
       ``P2_DISP``
   * - ``left_right_ends``
     - two rows at disparity 0 in which a few left pixels win at 63 against
       a right column that wins at 0, and a few win at 0 against a right
       column that wins at 63, so the left-right test must reject a pair
       of disparities 0 and 63, which a six-bit difference would take as
       neighbours
   * - ``widths``
     - stripe widths of 200 and 40, with the apply placed inside a row
   * - ``stripe_config``
     - two stripes back to back with different penalties, threshold and width
   * - ``reset_compute``
     - ``rst_n`` in mid-traffic after an even and an odd number of applies,
       with written but unapplied registers, and with a stripe start at edge
       *R* + 5
   * - ``reset_fabric``
     - ``hresetn`` in mid-traffic and inside a row, with an apply pending,
       a write and a read in the first cycle after it, and both resets at once
   * - ``stream_errors``
     - pixels before the grid, off the grid, stray pixels, cut rows and
       disabled stripes, with ``STATUS`` read after each
   * - ``saturation_ties``
     - path costs that saturate at 255 and winners chosen among equal sums
   * - ``random``
     - three random configurations and row gaps, with random
       ``px_first_row`` inside rows and an apply inside the last row before a
       stripe
   * - ``ahb``
     - a short stripe and register reads, then the directed sequence below

Before its case, the ``ahb`` run reads every register after power-up, with
``STATUS`` at 0. After its case it drives these transfers, checks every
response, and reads every register back after each group.

* The reset values of every register after a pulse of ``hresetn``.
* Back-to-back writes of all registers with ones in unlisted bits, then
  back-to-back reads.
* A read in the address phase that follows a write of the same register.
* Byte writes to each lane and halfword writes to each half, with the other
  lanes of ``ahb_hwdata`` set, and byte and halfword reads.
* Writes and reads at unmapped addresses from 0x01C to 0xFFC.
* ``ahb_hsize`` from 3 to 7 and halfwords at odd addresses.
* IDLE and BUSY transfers, and a NONSEQ with ``ahb_hsel`` low.
* Address phases to the engine while another slave holds ``ahb_hready`` low,
  once held until ``ahb_hready`` rises, when the transfer is taken, and once
  withdrawn before it rises, when nothing is taken.
* An apply while ``PENDING`` is 1, which sets ``APPLY_DROPPED``, a write of 0
  to bit 11 of ``STATUS``, which keeps it, and word and byte writes of 1 to
  bit 11, which clear it. A write of ``APPLY`` with bit 0 low is not an apply.
* A write and a read in the first cycle after ``hresetn``.

The disparity sweep of ``row_gaps`` makes every entry of the right-view table
matter. Equal penalties favour no neighbouring disparity, so a right column
that lost the candidate of its own disparity would fall to an unrelated one,
and the left-right test of the pixels that look at it would change. The
generator counts these pixels for each entry and prints the smallest count,
which is 3 (entry 26), and the count for entry 31, which is 11.

Figures
-------

The workload run prints these figures as ``FIGURE NAME VALUE`` lines, and
every run prints ``FIGURE cycles``.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - figure
     - measurement
     - expected
   * - ``latency_cycles``
     - largest number of edges from the edge that sampled a pixel to the
       edge at which its result is high
     - 420
   * - ``latency_spread_cycles``
     - largest minus smallest latency over every result of the run
     - 0
   * - ``result_gap_cycles``
     - longest interval between consecutive results of one stripe
     - 6
   * - ``cycles_per_pixel``
     - edges from the first to the last accepted pixel, divided by the number
       of accepted pixels less one, as an integer
     - 6
   * - ``cycles``
     - ``clk`` edges from the start of the run to its end
     -

The throughput follows from ``cycles_per_pixel`` and the clock period. At
0.8417 ns and 6 cycles per pixel it is 198 Mpixel/s.

Mutants
-------

The sign-off plants mutants in the RTL and runs the bench on each. A whole
run in ``runs/`` gives the figures; the survivors and the reasoning about
them stand here.

Before the minima store check of the table above, three control mutants
survived, all of them extra or stale SRAM traffic that no result shows:

* ``rtl/sgm_minima_store.sv:81``, ``~ann_change_first_row`` stuck at 1, and
  the same line with ``~ann_change_last_col`` stuck at 1. The store then also
  reads on the first row of a stripe and at the last column. The first row
  uses no minima from above and the last column no upper-right neighbour,
  and the next read overwrites the captured word before any use, so the
  results are the same; only the SRAM is enabled more often. With the minima
  store check, both mutants read words never written and fail the run; a
  mutants-only sign-off run on the bench with the check (``signoff run
  signoff/sgm_engine.toml --only mutants``) caught both in the run ``ahb``,
  and control mutants rose from 85% to 95%. The first form of the check
  was armed from the start of the simulation, and the gate-level runs of the
  sign-off, which start from random and all-ones register states, failed it
  at time 0 (run 010); it is now armed at the release of the power-up
  reset.
* ``rtl/sgm_path_horizontal.sv:130``, the reset of ``disp_announce`` taken
  away. This one still survives. ``disp_announce`` is a seven-stage shift
  register fed by ``ann_disp_valid``, which the same reset clears at its
  first edge. Without its own reset the register goes on shifting during the
  reset, takes at most one stale 1 at the first edge and zeros after it, and
  is empty after eight edges. The specification holds each reset low for at
  least eight cycles, so the register is empty at the release either way and
  no legal stimulus tells the two apart. A reset of seven cycles or fewer
  would show it, and is outside the specification. This is reasoning, not a
  proof, and is listed as a weakness.

Project faults
--------------

The sign-off's ``faults`` check plants four faults that this design is prone
to, each in a copy of the project, and passes when the named check goes from
pass to fail. The patches are in ``tests/faults/`` and their entries at the end
of ``signoff/sgm_engine.toml``.

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 40

   * - fault
     - patch
     - check
     - how it is caught
   * - the minimum of a pixel reaches the next pixel one cycle late, because
       the merge of its last disparity group no longer bypasses
       ``disp_minimum``
     - ``horizontal_minimum_late.patch``
     - ``bench``
     - The first group of every pixel subtracts the minimum of the pixel
       before last, so disparities and their valid bits differ from the
       model. All twelve runs fail within their first twelve results.
   * - ties between the partial winners of ``sgm_sum_wta`` go to the later
       one, which holds the higher hypothesis
     - ``winner_ties_high.patch``
     - ``bench``
     - Eleven runs fail, ``saturation_ties`` at its first result, whose change
       comes out as 0 instead of −16. Only ``ahb`` passes.
   * - the left-right test of ``sgm_check`` accepts a right disparity two
       away from the left one
     - ``left_right_two_apart.patch``
     - ``bench``
     - Such results leave with ``res_disp_valid`` set. Ten runs fail,
       ``reset_compute`` at its first result. Only ``change_range`` and
       ``left_right_ends`` pass.
   * - ``u_apply_req_sync`` cut to one stage by a parameter of ``sgm_sync``
       that loads ``settled`` straight from ``data_in``
     - ``apply_sync_one_stage.patch``
     - ``crossings``
     - The request from ``u_ahb_regs.apply_req`` into ``settled`` is a
       crossing that no entry lists, the synchronizer entry matches nothing,
       and the copy of the applied set no longer follows from a listed
       synchronizer.

The bench passes with the one-stage synchronizer, because simulation has no
metastability and the request only reaches the compute side one cycle sooner.
The crossings check reads the final DEF, so the entry's build,
``make final FLOW_THREADS=4``, lays the patched copy out again from synthesis.
With ``-j 4`` the whole check took 19 minutes, 10 of them in that layout. The
fault bypasses the first stage rather than taking ``data_out`` from it, since
synthesis would then remove the unloaded ``settled`` and the scan stage would
stop where it looks up each second stage.

Release 1.1
-----------

The bench, model and cases of release 1.1 are part of
``eco/id_register.patch`` and run from ``build/eco/src`` with the ECO's
design file, which passes ``+cases=build/eco/src/tests/cases`` to each run.
The 1.0 bench in ``tb/`` is unchanged and passes on the 1.0 RTL. In the
patched bench the ``ahb`` run reads ``ID`` as a word, as both halfwords and
as each byte, writes it at every size and lane and reads it back, checks that
a write of ``ID`` sets neither ``PENDING`` nor ``APPLY_DROPPED`` and leaves the
shadow set, and reads it in the first ``hclk`` cycle after four fabric resets.
The ERROR responses that remain are checked at 0x020, 0x024, 0x03C, 0x09C and
up, with a halfword at 0x01D and 0x01F and every size above a word at 0x01C.
``ahb`` and ``reset_fabric`` also check ``ID`` through the model's register
reads. Both runs fail on the 1.0 RTL at their first read of 0x01C, which
answers ERROR.

The ECO's faults are two more entries at the end of
``signoff/sgm_engine_eco.toml``.

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 40

   * - fault
     - patch
     - check
     - how it is caught
   * - the ECO script ties bit 0 of ``ID`` low
     - ``eco_id_bit_tied_low.patch``
     - ``equiv``
     - The entry's build, ``make eco-relayout``, runs the ECO again on the
       routed 1.0 database, and ``ahb_hrdata[0]`` of the routed netlist
       differs from the patched RTL's synthesis.
   * - the patched AHB slave decodes ``ID`` at word 5 (``APPLY``)
     - ``eco_id_wrong_word.patch``, a patch of ``eco/id_register.patch``
     - ``bench``
     - The entry's build, ``make eco-source``, applies the changed patch
       again, and ``ahb`` and ``reset_fabric`` fail at their first read of
       0x01C, which returns 0.

The patched bench compares only the byte lanes of a narrow read, as for every
other register. It never asserts ``hresetn`` during a data phase at 0x01C,
and it does not drive a misaligned word there. Its read of ``ID`` in the first
cycle after ``hresetn`` in ``reset_fabric`` lands in that cycle only because
the compute reset of that case ends before the fabric reset, so a change of
either reset's length would move it.

Fast grade
----------

The fast grade runs the bench of release 1.1, patched into ``build/fast/src``,
with its own design file, ``fast/design.json``. Each run gets
``+period_ns=0.6734`` beside its cases, so ``clk`` toggles at the grade's
period while ``hclk`` keeps 2.5 ns, and the reset and apply cases see the
grade's ratio of the two clocks. The bench's ``rst_n`` pulses last ten cycles
at power-up and twelve in ``reset_compute``, both within the grade's minimum
of ten. The bench, its cases and the patch are those of release 1.1 and do not
change for the grade. The simulation has no crossing delay, so the reload after
a reset of eight to nine cycles, which the grade no longer allows, cannot be
shown to fail here (:doc:`crossings`, section "Fast grade").

The grade's faults are the entries of ``signoff/sgm_engine_fast.toml``.

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 40

   * - fault
     - patch
     - check
     - how it is caught
   * - the grade's constraints keep the ``clk`` period of releases 1.0 and 1.1
     - ``fast_period_relaxed.patch``
     - ``sdc``
     - The period of 841.7 ps is easier than the 673.4 ps of the grade's
       limits.
   * - the running minimum of the horizontal loop one cycle late, in the RTL of
       release 1.0
     - ``horizontal_minimum_late.patch``
     - ``bench``
     - The entry's build, ``make fast-source``, makes the grade's copy again
       from the faulty sources, and the grade's bench fails on its results.
   * - three of every four M5 strap pairs of the second release taken out
       over the centre bay
     - ``centre_bay_straps.py`` (a build step on the final DEF)
     - ``ir``
     - The rails of the centre bay are fed every 10.8 um and the copy drops
       3.21% on ``VDD`` and 3.30% on ``VSS`` (run 025). The sign-off takes no
       fault on ``goals``, so the fault is sized to exceed the locked 3%
       rather than only the goal on the drop with the chip's share.

Running the bench
-----------------

``tools/sim.mk`` builds and runs the bench. ``make sim`` builds it in the
two-state simulator that sign-off uses and runs all twelve runs, and fails
when the last line of any run is not ``BENCH PASS``. ``make sim-run
TEST=NAME`` runs one. ``make sim-four-state TEST=NAME`` and ``make
sim-four-state-all`` run the same bench in the four-state simulator, where
unknown values stay visible. Logs go to ``build/sim``.

``LANES=24`` builds the engine with 24 lanes for these runs. The bench never
overrides a parameter of ``dut`` in the sign-off runs, so the lane count
reaches the engine only through the ``BENCH_LANES`` define of the bench's own
build, which sign-off does not set. The expected results are the same at both
lane counts.

Netlist checks
--------------

Two short simulations run on the gate netlist of the layout. They use the
kit's cell models without timing, the SRAM models of the bench, and the
four-state simulator, so every register starts unknown. The two-state
simulator is not used here, because with these cell models it lets a flop on a
buffered clock take the new value of a flop ahead of the buffers, which breaks
every scan chain of a netlist with a clock tree.

Netlist under test
~~~~~~~~~~~~~~~~~~

The checks take the final netlist when it exists, or else the DEF of the
latest of ``route``, ``cts`` and ``place``, which OpenROAD writes out as a
netlist. ``NETLIST=FILE`` picks another netlist or DEF, and
``SCAN_CHAINS=FILE`` another chain report. ``flow/netlist_copy.py`` writes the
copy that is simulated. It leaves out fill and tap cells, and gives LVT and
SLVT cells the RVT model of the same function, since the kit has behavioural
models for RVT only. Copies and logs go to ``build/netlist_sim``.

Scan shift
~~~~~~~~~~

``make scan-shift`` runs ``tb/scan_shift_tb.sv`` in mode ``shift``:
``test_mode`` and ``scan_en`` are 1, both clocks run at 10 ns in phase, and
the resets are held high. Chain *c* first takes a single one at cycle *c*,
inside 24 cycles of zeros, so chains that trade places are told apart, and then
0011 repeated. The shift lasts as long as the longest chain plus 88 cycles,
and every bit on ``scan_out`` is compared with the input of *L* cycles
earlier, where *L* is the chain's length, from cycle *L* to the end. An
unknown bit is a mismatch. The clock gates pass the clock because their
``SE`` pin is tied to ``scan_en``.

The length and the order of each chain come from the chain report of the scan
stage. The polarity comes from the netlist. ``flow/scan_shift.py`` traces the
scan input of every flop, and each ``scan_out``, back through buffers and
inverters, and checks that the driver is the flop before it in the report.
``SDFHx1`` and its resized forms have only ``QN``, so each flop inverts, and
each inverter on the way adds one more inversion. A chain that differs from
the report fails before the simulation starts.

``make scan-shift-broken`` swaps the scan inputs of flop 100 of chain 3 and
flop 500 of chain 9 in a copy of the netlist (``SCAN_SWAP``), which joins the
head of each chain to the tail of the other. It passes only when the scan
shift fails on that copy.

Outputs after reset
~~~~~~~~~~~~~~~~~~~

``make reset-four-state`` runs ``tb/reset_netlist_tb.sv`` in functional mode,
with no pixel and no transfer. The netlist starts from unknown state with both
resets high for 60 ``hclk`` cycles. Both resets are then pulsed together, then
``rst_n`` alone and ``hresetn`` alone, each for 10 cycles of its own clock and
followed by 60 ``hclk`` cycles. The clocks and drive times are those of the
bench.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - outputs
     - checked at every edge from
     - value
   * - ``res_valid``
     - *R*\ :sub:`0` + 5 of the first ``rst_n`` pulse, on ``clk``
     - 0
   * - other ``res_`` outputs
     - the same edge
     - 0
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - the second edge that samples ``hresetn`` low, on ``hclk``
     - 1 and 0
   * - ``ahb_hrdata``
     - the same edge
     - 0

The checks go on to the end of the run, through the later pulses of either
reset, and an X or Z is a mismatch. ``make reset-four-state-broken`` feeds the
``res_valid`` register from ``result_valid`` of the check unit without its
reset term, in a copy of the netlist. ``res_valid`` is then unknown at edge
*R*\ :sub:`0` + 5, because ``result_valid`` is cleared by the same edge that
would have cleared ``res_valid`` and holds its unknown power-up value until
then. The target passes only when the run fails.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - target
     - final netlist of run 011 (59,097 cells)
     - placed netlist (49,824 cells)
   * - ``scan-shift``
     - pass, chains 0 to 15 of 877 to 879 flops and chain 16 of 155, every
       link as in the report
     - pass
   * - ``scan-shift-broken``
     - fails as it must, in chains 3 and 9
     - not run
   * - ``reset-four-state``
     - pass, 603 ``clk`` and 203 ``hclk`` edges checked
     - pass
   * - ``reset-four-state-broken``
     - fails as it must, ``res_valid`` unknown at *R*\ :sub:`0` + 5
     - not run

The netlist written from the routed DEF gives the same results as the final
netlist.

In the final netlist of run 011, 3,436 of the 14,196 chain links pass through
buffers or inverters, and 518 of them through inverters, 1,052 in all (counted
by tracing each scan input back as ``flow/scan_shift.py`` does). Each such link
holds an even number of inverters, so the polarity of every chain follows its
length. The chains of odd length (0, 1, 3, 5, 6, 8, 10, 12, 14 and 16) have an
inverted output.
