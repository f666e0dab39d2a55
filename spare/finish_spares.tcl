source flow/corners.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1

# the placed database with the spare wiring spliced in, saved as the stage before fill
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_corner_libraries
read_def $flow_dir/spare_routed.def
read_constraints
set_wire_rc -clock -layer M5
# the DEF carries no timing aim, which release 1.1's database held, so it is set again for comparable figures
flow_aim_at_signoff
save_stage eco

# the router's check of the whole layout, which the scratch database could not make for the held wires
set_thread_count $threads
drt::check_drc -output_file $report_dir/spare.drc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
report_routed_timing eco
report_routed_layout eco $report_dir/spare_route.drc
report_clock_tree eco $report_dir/eco.summary
