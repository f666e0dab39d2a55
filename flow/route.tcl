source flow/corners.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
open_corner_stage cts

# global route
# the fullest gcells lie at the SRAM pin faces, where 523 pins leave each macro on M4; elsewhere the layers are
# a sixth full at most, so M2 and M3 keep half and a third of their tracks for cell pins, M4 a fifth for the
# macro pins and M5 to M7 a tenth beside their straps
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
file delete $report_dir/route.congestion
global_route -congestion_report_file $report_dir/route.congestion -congestion_iterations 50 -verbose

# repair on the global routes
# slew comes first, since a hold buffer on write data that the three SRAMs of a unit share drives all three;
# hold goes without the 5 ps margin of the tree stage, since sign-off reads hold 5 to 7 ps better than the flow
estimate_parasitics -global_routing
global_route -start_incremental
hold_threshold_voltages
with_test_controls_free { repair_design }
repair_timing -setup -skip_buffer_removal {*}$repair_vt
repair_timing -hold {*}$repair_vt
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_routed_timing route_global

# antennas
check_antennas -report_file $report_dir/route.antenna_global
repair_antennas -jumper_only

# detailed route
set_thread_count $threads
detailed_route -output_drc $report_dir/route.drc -droute_end_iter 64 -verbose 1

# the database and DEF go out before extraction, which drops the router's patches
save_stage route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route.spef
read_spef $flow_dir/route.spef
report_routed_timing route
report_routed_layout route $report_dir/route.drc
report_clock_tree route $report_dir/route.summary
