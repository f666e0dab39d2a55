Clock-domain crossings
======================

``sgm_engine`` has two clocks, ``clk`` and ``hclk``, which are asynchronous to
each other. ``clk`` runs at 841.7 ps in releases 1.0 and 1.1 and at 673.4 ps in
the fast grade, and ``hclk`` at 2.5 ns. Only the configuration slave
``sgm_ahb_regs`` runs on ``hclk``, so every crossing in the block lies between
it and ``sgm_config_sync`` on ``clk``. Every single-bit level crosses through
``sgm_sync``, a two-flop synchronizer whose flops have no reset, so that they
keep tracking their source through a reset of either domain. The only bus that
crosses is the applied set, and it is not synchronized. It is held stable by
the apply handshake and by the reload whenever the compute side can take it.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 18 16 20 14 32

   * - signal
     - from
     - to
     - scheme
     - why it is safe
   * - ``apply_req``
     - ``hclk``, ``u_ahb_regs``
     - ``u_config_sync.u_apply_req_sync``
     - synchronizer
     - A level that rises at an apply and falls when the ack returns, so each
       value lasts many ``clk`` cycles.
   * - ``hresetn``
     - port, timed on ``hclk``
     - ``u_config_sync.u_hresetn_sync``
     - synchronizer
     - Held low for at least eight ``hclk`` cycles. The synchronized level
       stops copies and the reload before the fabric side clears the applied
       set.
   * - ``applied[62:0]``
     - ``hclk``, ``u_ahb_regs``
     - ``held`` in ``u_config_sync``, and through ``stripe_config`` the
       registers of ``sgm_stream_in`` that a stripe start loads
     - qualified
     - Taken only while ``copy_ready`` is high or at the end of a reload. The set is stable for at least one ``clk`` period before each
       such sample and long after it, as shown below.
   * - ``apply_ack``
     - ``clk``, ``u_config_sync``
     - ``u_ahb_regs.u_ack_sync``
     - synchronizer
     - The second half of a four-phase handshake. It rises only after a copy
       and falls only after ``apply_req`` has fallen.
   * - ``reload_pending``
     - ``clk``, ``u_config_sync``
     - ``u_ahb_regs.u_reload_sync``
     - synchronizer
     - High for the whole reload, at least 12 ``clk`` cycles.
   * - ``status_levels[3:0]``
     - ``clk``, ``u_config_sync``
     - ``u_ahb_regs.u_status_sync``
     - synchronizer, one per bit
     - ``OFF_GRID``, ``STRAY`` and ``ROW_ERROR`` are sticky and ``ACTIVE``
       changes only at stripe boundaries. The bits are independent, so a read
       that shows one of them a cycle late is still correct.

``rst_n`` is timed on ``clk`` and ``hresetn`` resets the ``hclk`` registers
synchronously, so neither is a crossing apart from the ``hresetn``
synchronizer above. ``test_mode`` and ``scan_en`` are constant in functional
operation.

Apply handshake
---------------

An apply taken with ``PENDING`` at 0 writes the applied set and raises
``apply_req`` at the same ``hclk`` edge. The compute side copies the set at
the next stripe start that it takes with ``copy_ready`` high, and raises
``apply_ack``. The fabric side drops ``apply_req`` when it sees the ack, and
the compute side drops ``apply_ack`` when it sees the request fall.
``PENDING`` is the OR of ``apply_req``, the synchronized ack, the synchronized
``reload_pending`` and the three settling cycles after ``hresetn``. The applied
set therefore changes only while the compute side has neither a request nor a
reload to serve, and at the delayed clear of a fabric reset.

``copy_ready`` needs ``apply_req`` through both synchronizer stages, so the
earliest copy comes more than two ``clk`` periods (1.68 ns) after the edge
that changed the set. The constraints bound every path from the applied set
into ``clk`` registers to one ``clk`` period, which leaves at least one period
of settled data at the copy.

``apply_ack`` has no ``rst`` term. ``reload_wanted`` rises at *R*\ :sub:`0` + 1 and ``rst`` would clear the ack at
*R*\ :sub:`0` + 4, only three ``clk`` periods (2.53 ns) later, which is about
one ``hclk`` period. If the fabric side saw the ack fall before the reload
rise, ``PENDING`` could read 0 for a cycle and let an apply change the set
during the reload. The ack falls only with the synchronized request instead,
and the fabric reset clears that request.

Reload after ``rst_n``
----------------------

The reload samples the applied set once, at edge *R* + 6, or at the first edge
after that with ``hresetn_synced`` high. Until then the set that the compute
side would take follows the applied set, and only this last sample is used.
``sgm_stream_in`` raises ``stripe_start`` from its input registers, so a stripe
start sampled at *R* + 5 also takes its set at *R* + 6, from the same mux. The
table follows the worst case at 841.7 ps, in which every crossing path takes
its full bound of one ``clk`` period and the first stage of each synchronizer
resolves one cycle late. Times count from *t*\ :sub:`0`, the edge
*R*\ :sub:`0` + 1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - time after *t*\ :sub:`0`
   * - ``reload_wanted`` rises
     - 0
   * - ``reload_pending`` reaches ``u_reload_sync``
     - at most 0.84 ns
   * - ``PENDING`` reads 1 on ``hclk`` (three ``hclk`` edges)
     - at most 8.34 ns
   * - the last apply that can change the set reaches the ``clk`` registers
     - at most 9.18 ns
   * - last sample of the reload and first stripe start, edge *R* + 6 with
       *R* at least *R*\ :sub:`0` + 7
     - at least 12 periods, 10.10 ns

The set is therefore stable for at least 0.92 ns before the sample, and for
3.42 ns when the synchronizer resolves on time. After the sample, the fall of
``reload_pending`` needs at least one ``hclk`` period to reach ``PENDING``, so
no apply changes the set within 2.5 ns of it. A longer ``rst_n`` pulse only adds
margin. If ``hresetn`` is low at the end of the reset, the reload waits for
``hresetn_synced``, and ``stripe_blocked`` drops any stripe start until then.
The set is then the reset set, cleared at least four ``hclk`` cycles before
the release, and ``PENDING`` stays at 1 through the settling cycles and the
synchronized ``reload_pending``.

Fabric reset
------------

The fabric side clears the shadow set, the applied set, ``apply_req`` and
``APPLY_DROPPED`` at the fourth consecutive ``hclk`` edge that samples
``hresetn`` low, and not at the first. Let *H*\ :sub:`0` be the first such
edge. ``hresetn`` fell at most 1.25 ns after the edge before it, and the
constraints bound its path to ``u_hresetn_sync`` to one more ``clk`` period,
so it arrives by *H*\ :sub:`0` − 0.41 ns. With a late first stage,
``hresetn_synced`` is low within three more ``clk`` periods, by
*H*\ :sub:`0` + 2.12 ns. The last copy or reload sample that can still take
the old set comes no later, while the clear comes at *H*\ :sub:`0` + 7.5 ns.
A copy therefore never takes a set that is being cleared, and a copy just
before the reset takes the old set whole.

After the release, ``PENDING`` reads 1 and the four compute status bits read 0
in the data phases that end at the first three edges after the first edge that
samples ``hresetn`` high. Three cycles are the time that a level needs through
a synchronizer whose source may have changed during the reset.

Bounds at the registers
-----------------------

The interface bounds the time that a request or a status change takes to cross
(Interface of sgm_engine, sections "Configuration registers", "Configuration
copy" and "Order where requests meet"). Each bound below adds up the same worst
case as the reload above: every crossing path takes its full bound of one
``clk`` period, the first stage of a synchronizer resolves one cycle of its
clock late at every crossing, and a read returns a level one ``hclk`` edge
after the second stage has taken it. Edge *k* samples the pixel or the stripe
start at the port.

.. list-table::
   :header-rows: 1
   :widths: 44 24 16 16

   * - bound
     - sum
     - at 841.7 ps
     - at 673.4 ps
   * - a status bit shows in ``STATUS``: the event register at *k* + 1, the
       sticky register at *k* + 2, the crossing, three ``hclk`` edges to the
       second stage and one to the read
     - 3 ``clk`` and 4 ``hclk``
     - 12.53 ns
     - 12.02 ns
   * - ``PENDING`` reads 0 after a copy: ``apply_ack`` at *k* + 1, its
       crossing and synchronizer, ``apply_req`` falling at the next ``hclk``
       edge, its crossing and synchronizer, ``apply_ack`` falling at the next
       ``clk`` edge, its crossing and synchronizer, and the read
     - 8 ``clk`` and 8 ``hclk``
     - 26.73 ns
     - 25.39 ns
   * - ``PENDING`` reads 1 after *R*\ :sub:`0`: ``reload_wanted`` at
       *R*\ :sub:`0` + 1, the crossing, the synchronizer and the read
     - 2 ``clk`` and 4 ``hclk``
     - 11.68 ns
     - 11.35 ns
   * - ``PENDING`` reads 0 after the reload's last sample at *R* + 6
     - 1 ``clk`` and 4 ``hclk``
     - 10.84 ns
     - 10.67 ns
   * - the same when the reload takes a pending apply and raises
       ``apply_ack`` at *R* + 6, as for a copy; a copy's handshake still
       running at the reset ends sooner
     - 7 ``clk`` and 8 ``hclk``
     - 25.89 ns
     - 24.71 ns

The interface gives the second and last rows as eleven ``hclk`` cycles
(27.5 ns), which covers both periods. Order between an apply and a stripe start
is counted in ``clk`` edges from *c*, the first ``clk`` edge after the ``hclk``
edge that raises ``apply_req``. The request reaches ``u_apply_req_sync`` before
edge *c* + 1, the first stage holds it at *c* + 2 at the latest, and the second
stage at *c* + 3, so a stripe start sampled at *c* + 3 copies the new set at
*c* + 4. The first stage cannot take the request before edge *c*, so a stripe
start sampled at *c* or earlier finds ``copy_ready`` low and keeps the old set.
A simulation has no path delay and no metastability, so the bench sees each
event at or before its bound.

Verification
------------

The bench runs ``ahb``, ``reset_fabric``, ``reset_compute`` and
``stripe_config`` exercise the handshake, both resets in mid-traffic and an
access in the first cycle after ``hresetn``. Simulation has no metastability
and no path delay, so the margins above rest on the bounds in the constraints
and on this argument, not on a run.

Fast grade
----------

The fast grade runs ``clk`` at 673.4 ps with the RTL behaviour, the
synchronizers and the ``hclk`` of release 1.1. The constraints write each
crossing bound in ``clk`` periods, so the bounds shrink with the grade's
period while the fabric side keeps its 2.5 ns. The crossings, their schemes and
the arguments above stay as they are, apart from the figures in this section
and the minimum length of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 34 24 12 12 18

   * - crossing path
     - bound
     - at 841.7 ps
     - at 673.4 ps
     - first stage resolves in, at 673.4 ps
   * - ``apply_req`` to ``u_apply_req_sync``
     - 1 ``clk`` period
     - 0.84 ns
     - 0.67 ns
     - 640.2 ps
   * - ``hresetn`` port to ``u_hresetn_sync``
     - the port's 1.25 ns (half an ``hclk`` period) and 1 ``clk`` period
     - 2.09 ns
     - 1.92 ns
     - 640.2 ps
   * - ``apply_ack``, ``reload_pending`` and ``status_levels`` to their
       synchronizers on ``hclk``
     - 1 ``clk`` period
     - 0.84 ns
     - 0.67 ns
     - 2466.8 ps
   * - ``applied[62:0]`` to the ``clk`` registers
     - 1 ``clk`` period
     - 0.84 ns
     - 0.67 ns
     - not synchronized

The first stage of a synchronizer has one period of its receiving clock, less
the setup of the second stage, to resolve. The synchronizer flops are ``SDFH``
scan flops of drive x1 to x4, in whichever threshold voltage repair left them.
In the kit's SS Liberty (0.63 V, 100 C), at 40 ps
transition on ``D`` and ``CLK``, none of these cells asks more setup than
33.2 ps, the figure of ``SDFHx1_ASAP7_75t_R`` and ``SDFHx3_ASAP7_75t_R`` for
rising data. The resolution time on ``clk`` is therefore at least
673.4 − 33.2 = 640.2 ps, against 808.5 ps at 841.7 ps, and on ``hclk`` it
stays 2466.8 ps. The largest setup in any of their tables, 93.4 ps for
``SDFHx4_ASAP7_75t_R`` at a corner of its table, would still leave 580.0 ps.

The reload after ``rst_n`` is worked again below under the same worst case as
in `Reload after rst_n`_, with every crossing path at its bound and the first
stage of ``u_reload_sync`` resolving one ``hclk`` cycle late. Times count from
*t*\ :sub:`0`, the edge *R*\ :sub:`0` + 1.

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - event
     - after *t*\ :sub:`0`
     - at 841.7 ps
     - at 673.4 ps
   * - ``reload_pending`` reaches ``u_reload_sync``, at most
     - 1 ``clk``
     - 0.84 ns
     - 0.67 ns
   * - ``PENDING`` reads 1, at most
     - 1 ``clk`` and 3 ``hclk``
     - 8.34 ns
     - 8.17 ns
   * - the last apply that can change the set reaches the ``clk`` registers,
       at most
     - 2 ``clk`` and 3 ``hclk``
     - 9.18 ns
     - 8.85 ns
   * - last sample of the reload, ``rst_n`` low for 8 cycles
     - 12 ``clk``
     - 10.10 ns
     - 8.08 ns
   * - last sample of the reload, ``rst_n`` low for 9 cycles
     - 13 ``clk``
     - 10.94 ns
     - 8.75 ns
   * - last sample of the reload, ``rst_n`` low for 10 cycles
     - 14 ``clk``
     - 11.78 ns
     - 9.43 ns

A reset of *N* cycles has *R* = *R*\ :sub:`0` + *N* − 1, so the last sample at
*R* + 6 comes *N* + 4 ``clk`` periods after *t*\ :sub:`0`. The set is stable at
the sample when *N* + 2 ``clk`` periods exceed three ``hclk`` periods (7.5 ns),
which needs *N* of at least 7 at 841.7 ps and at least 10 at 673.4 ps. With
eight cycles at the grade's period the sample comes 0.77 ns before the last
apply has settled, so the reload can take a torn set and the first stripe after
the reset can run with, for example, the old ``WIDTH`` and the new ``P2_DISP``.
Nine cycles still leave the sample 0.09 ns early. The fast grade therefore
requires ``rst_n`` low for at least ten ``clk`` cycles (6.73 ns, the same time
as eight cycles at 841.7 ps). This leaves 0.58 ns of margin, and 3.08 ns when
the synchronizer resolves on time. Releases 1.0 and 1.1 keep their minimum of
eight cycles (Interface of sgm_engine, section Resets).

The other figures of the arguments above change as follows. Times of the
fabric reset count from *H*\ :sub:`0`.

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - figure
     - cycles
     - at 841.7 ps
     - at 673.4 ps
   * - earliest copy after the applied set changes, more than
     - 2 ``clk``
     - 1.68 ns
     - 1.35 ns
   * - ``reload_wanted`` rising to the ``rst`` edge that ``apply_ack``
       ignores
     - 3 ``clk``
     - 2.53 ns
     - 2.02 ns
   * - ``reload_pending`` high, at least
     - *N* + 4 ``clk``, *N* at its minimum
     - 10.10 ns
     - 9.43 ns
   * - ``hresetn`` reaches ``u_hresetn_sync``, at the latest
     - 1.25 ns and 1 ``clk`` after the edge before *H*\ :sub:`0`
     - −0.41 ns
     - −0.58 ns
   * - ``hresetn_synced`` low, at the latest
     - 3 ``clk`` more
     - 2.12 ns
     - 1.44 ns
   * - fabric side clears the applied set
     - 3 ``hclk``
     - 7.50 ns
     - 7.50 ns

Each keeps the order that its argument needs. The bound still leaves at least
one ``clk`` period of settled data at the earliest copy. Three ``clk`` periods
are now 0.48 ns short of one ``hclk`` period, which is why ``apply_ack`` falls
only with the synchronized request and not with ``rst``. The last copy that
can take the old set still comes 6.06 ns before the fabric side clears it.

The bench runs release 1.1's cases at the grade's ``clk`` period, so its resets
and applies see the grade's ratio of ``clk`` to ``hclk``, and its ``rst_n``
pulses last ten and twelve cycles. Its simulation has no crossing delay and no
metastability, so it cannot show the torn reload of an eight-cycle reset. The
ten-cycle minimum and the margins in this section rest on the timing argument
and on the sign-off's crossing and timing checks of the grade, which hold each
crossing path to its bound at 673.4 ps, and not on a simulation.
