Clock-domain crossings
======================

``sgm_engine`` has two clocks, ``clk`` at 841.7 ps and ``hclk`` at 2.5 ns,
which are asynchronous to each other. Only the configuration slave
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
*R*\ :sub:`0` + 4, only three ``clk`` periods (2.5 ns) later, which is about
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
table follows the worst case, in which every crossing path takes its full
bound of one ``clk`` period and the first stage of each synchronizer resolves
one cycle late. Times count from *t*\ :sub:`0`, the edge *R*\ :sub:`0` + 1.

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
*H*\ :sub:`0` + 2.11 ns. The last copy or reload sample that can still take
the old set comes no later, while the clear comes at *H*\ :sub:`0` + 7.5 ns.
A copy therefore never takes a set that is being cleared, and a copy just
before the reset takes the old set whole.

After the release, ``PENDING`` reads 1 and the four compute status bits read 0
for three ``hclk`` cycles, which is the time a level needs through a
synchronizer whose source may have changed during the reset.

Verification
------------

The bench runs ``ahb``, ``reset_fabric``, ``reset_compute`` and
``stripe_config`` exercise the handshake, both resets in mid-traffic and an
access in the first cycle after ``hresetn``. Simulation has no metastability
and no path delay, so the margins above rest on the bounds in the constraints
and on this argument, not on a run.
