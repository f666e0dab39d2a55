Runs
====

``runs.csv`` has one row for each layout run that decided something, and each
row has a record of the same number here. The figures are the flow's own, at
the last stage that the run reached. Setup and the horizontal loop are the
worst setup slack at SS under the router's aim at sign-off, and hold is the
worst hold slack over SS and FF, both signed, on extracted wires once the run
is routed. Overflow is the global route's excess over the reduced track
capacity, and the markers are those that detailed routing left. Cell area
includes the taps and leaves out the SRAMs and fill. An empty field was not
measured in that run. Sign-off figures are given in the records.

``layout.png`` is the picture of the final stage that ``flow/image.tcl``
draws at 0.2 um a pixel, copied by ``make layout-picture`` from the build of
the run that the README names.
