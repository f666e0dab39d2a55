lassign $argv out_dir lanes threads rtl_list sdc_file
if {$rtl_list eq ""} {
    set rtl_list rtl/files.f
}
if {$sdc_file eq ""} {
    set sdc_file constraints/sgm_engine.sdc
}
file mkdir $out_dir
set_thread_count $threads

# libraries at SS, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [glob $lef_dir/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]
read_lef [list $lef_dir/fakeram7_256x256.lef $lef_dir/fakeram_256x64.lef]
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# cells
# fractional drives are barred as the kit's flow does, since they crowd M1 pin access
# only DFFHQN flops are left, so that each one swaps to SDFHx1 with the same inverted output
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx* DFFL* DFFASR* SDF* DHL* DLL*
}

# registers
# registers keep their names, count and polarity, so that the layout pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# units stay apart, so that every cell carries its unit's name into the layout
set_keep_hierarchy {
    sgm_stream_in sgm_cost sgm_path_horizontal sgm_path_vertical sgm_minima_store
    sgm_sum_wta sgm_check sgm_ahb_regs sgm_config_sync
}

# design
set list_file [open $rtl_list]
set sources {}
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $list_file
read_rtl -top sgm_engine -parameter LANES=$lanes -ignore_assertions {*}$sources
set unit_separator /
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

# results
write_netlist -flat -paths $out_dir/sgm_engine.v
write_register_record -flat $out_dir/registers.tsv
write_reference $out_dir/reference.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
set loop_registers [get_cells u_path_horizontal/*]
report_checks -from $loop_registers -to $loop_registers -path_count 5 > $out_dir/horizontal_loop.txt

set counts {LVT 0 RVT 0 SLVT 0 other 0}
set area 0.0
foreach cell [get_cells *] {
    set area [expr {$area + [get_property $cell area]}]
    set name [get_property $cell ref_name]
    switch -glob -- $name {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        default { dict incr counts other }
    }
}
set total 0
dict for {kind count} $counts {
    incr total $count
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set summary [open $out_dir/summary.txt w]
puts $summary "lanes $lanes"
puts $summary "cells $total"
puts $summary "area [format %.1f $area]"
puts $summary "worst_slack [worst_slack -max]"
puts $summary "total_negative_slack [total_negative_slack -max]"
dict for {kind count} $counts {
    puts $summary "cells_$kind $count"
}
puts $summary "slvt_share_pct [format %.1f $share]"
close $summary

# SLVT is capped at 32% of the cells; gatesyn's price on leaky cells (leak_price, 0.04) keeps it well under
if {$share >= 32.0} {
    puts stderr "Error: SLVT cells are [format %.1f $share]% of the cells, at or over 32%"
    exit 1
}
