031 compact derivative: the grid fault sized again
==================================================

Run 030's fault, three of every four M5 strap pairs taken out over the
upper-right bay and D's slot (x 187.37 to 238.30 um), raised the drop to
2.54% and 2.33% and was not caught. The derivative's M6 straps every 5.4 um
carry the current sideways to the pairs that are kept. Two thinner copies of
run 030's final DEF were timed by ``signoff run --only ir`` in scratch
checkouts (four jobs each, 7 min 13 s).

.. list-table::
   :header-rows: 1

   * - M5 pairs kept over the bay
     - ``VDD``
     - ``VSS``
     - worst cell
   * - all (run 030)
     - 0.91%
     - 0.64%
     - ``clkbuf_leaf_165_clk``, north edge of the upper-right bay
   * - one in four (run 030's fault)
     - 2.54%
     - 2.33%
     - 
   * - one in six
     - 3.95% (27.7 mV)
     - 4.42% (30.9 mV)
     - ``clkbuf_4_4_0_clk`` and ``u_sum_wta._3571_`` at (190.9, 78.6) um in D's slot
   * - one in eight
     - 5.90%
     - 6.40%
     - the same cells

One pair in six keeps a strap of each net over the north part of the
upper-right bay (x 236.01 and 237.36 um) and three over D's slot, so no rail
floats, and it fails ``ir`` by about one point on either rail. The fault now
keeps one pair in six (``--kept-every 6``, commit cc051cc). ``signoff run
signoff/sgm_engine_compact.toml --only faults`` on the build of run 030 then
passed in 14 min 14 s:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 853 s

The faults check of the derivative holds this one fault, so it stays well
within half an hour. CI (``.ci/run`` on a fresh clone of cc051cc, empty
``HOME``) passed in 6 min 25 s with the derivative's ``lock`` and ``design``.
