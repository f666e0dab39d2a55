source flow/corners.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
open_corner_stage eco

# fill
# each gap takes a filler of its neighbours' threshold implant, so all three are offered; decap cells are left
# out, since after routing they can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage final
file mkdir $flow_dir/final
write_def $flow_dir/final/sgm_engine.def
write_verilog $flow_dir/final/sgm_engine.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
report_routed_timing final
report_routed_layout final $report_dir/eco.drc
report_clock_tree final $report_dir/final.summary
