source flow/common.tcl

# from the clock tree on, hold is repaired at FF as well as at SS, so these stages load both corners
proc read_corner_libraries {} {
    global platform_dir
    set lib_dir $platform_dir/lib/NLDM
    define_corners slow fast
    set ::flow_corner {SS FF}
    foreach {corner kit_corner} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            # one file a family, the earliest, as the platform's own lists give; RVT at FF has a second SIMPLE
            # library of a later date, whose delays would otherwise replace the first one's
            foreach family {AO INVBUF OA SIMPLE} {
                set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_*.lib.gz]] 0]
                read_liberty -corner $corner $file
            }
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]
        }
        # the SRAMs have a typical view only, which stands in at both corners under the constraints' corner derate
        read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
        read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    }
}

proc open_corner_stage {stage} {
    global flow_dir
    read_corner_libraries
    read_db $flow_dir/$stage.odb
    read_constraints
    set_wire_rc -clock -layer M5
}

# worst and total hold slack at each corner, added to a stage's summary
proc report_hold {stage} {
    global report_dir
    set summary [open $report_dir/$stage.summary a]
    foreach corner {slow fast} {
        puts $summary "hold_wns_${corner}_ps [format %.1f [worst_slack -min -scene $corner]]"
        puts $summary "hold_tns_${corner}_ps [format %.1f [total_negative_slack -min -scene $corner]]"
    }
    close $summary
    report_checks -path_delay min -scene slow -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/$stage.hold_slow
    report_checks -path_delay min -scene fast -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/$stage.hold_fast
}

# timing of a routed stage on the parasitics at hand, which report_stage would replace by estimates
proc report_routed_timing {stage} {
    global report_dir
    set summary [open $report_dir/$stage.summary w]
    set worst [worst_slack -max]
    puts $summary "worst_slack_ps [format %.1f $worst]"
    puts $summary "wns_ps [format %.1f [expr {min(0.0, $worst)}]]"
    puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
    lassign [electrical_violations] slew capacitance fanout
    puts $summary "max_slew_violations $slew"
    puts $summary "max_capacitance_violations $capacitance"
    set loop [unit_registers u_path_horizontal]
    set loop_paths [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $loop_paths]} {
        puts $summary "horizontal_loop_slack_ps [format %.1f [get_property [lindex $loop_paths 0] slack]]"
    }
    close $summary
    report_hold $stage
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $report_dir/$stage.paths
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $report_dir/$stage.endpoints
    report_checks -from $loop -to $loop -path_delay max -group_path_count 5 -fields {fanout capacitance} -digits 1 > $report_dir/$stage.horizontal_loop
}

# area, cells and the router's markers of a routed stage
proc report_routed_layout {stage markers_file} {
    global report_dir
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set instances 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match FILLER* [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {![string match TAPCELL* [$master getName]]} {
            incr instances
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set markers 0
    if {[file exists $markers_file]} {
        set file [open $markers_file]
        foreach line [split [read $file] \n] {
            if {[string match "violation type*" $line]} {
                incr markers
            }
        }
        close $file
    }
    set summary [open $report_dir/$stage.summary a]
    puts $summary "core_area_um2 [format %.1f $core_area]"
    puts $summary "cell_area_um2 [format %.1f $cell_area]"
    puts $summary "macro_area_um2 [format %.1f $macro_area]"
    puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
    puts $summary "cells $instances"
    puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $instances}]]"
    puts $summary "router_markers $markers"
    close $summary
}
