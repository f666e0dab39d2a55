001 placement
=============

The first layout of the 16-lane netlist ran from synthesis through placement
with ``make place``. It is the reference for the clock tree and routing runs
that follow, which started from its placed database.

Figures
-------

The placement summary (``reports/place.summary``) gives, under the router's
aim at sign-off and on estimated wires and ideal clocks:

.. code-block:: text

   worst_slack_ps 15.5
   tns_ps 0.0
   plain_wns_ps 0.0
   horizontal_loop_slack_ps 21.2
   cell_area_um2 8706.3
   utilization_pct 55.74
   cells 50281
   slvt_share_pct 12.5
   routable 1

The routing estimate found the design routable, with its fullest spot at the
top of column 4's west face asking for 128% of what detailed routing fills
with ease.

What was not checked
--------------------

Hold was not timed with a clock tree, and nothing was routed, so overflow and
router markers have no figure. Timing that rests on the SRAM models is an
estimate, since these have a typical view only.
