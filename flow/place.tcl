source flow/common.tcl
open_stage scan

# global placement goes on from the placement that the chains were stitched by
global_placement -timing_driven -skip_initial_place -density 0.6
estimate_parasitics -placement
with_test_controls_free { repair_design }
repair_timing -setup
detailed_placement
improve_placement
estimate_parasitics -placement

save_stage place
report_stage place
