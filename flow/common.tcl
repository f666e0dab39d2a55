set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
}
set report_dir $flow_dir/reports
file mkdir $report_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# the constraints: those of releases 1.0 and 1.1, or the file that FLOW_SDC names (the fast grade's)
set constraints_file constraints/sgm_engine.sdc
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    set constraints_file $::env(FLOW_SDC)
}

# grade settings: empty for releases 1.0 and 1.1, fast for the fast grade
set grade ""
if {[info exists ::env(FLOW_GRADE)]} {
    set grade $::env(FLOW_GRADE)
}

# repair at 673.4 ps under the router's aim swapped SLVT in at every stage, to 38% of the cells after routing, so from
# the clock tree on the fast grade sizes and buffers but keeps each cell's threshold voltage (runs/018 and 019)
set repair_vt {}
proc hold_threshold_voltages {} {
    if {$::grade eq "fast"} {
        set_opt_config -keep_sizing_vt 1
        set ::repair_vt -skip_vt_swap
    }
}

set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# the place-and-route tool's own commands, from the file that FLOW_HOOKS names; without it the
# scripts run on OpenROAD's commands alone: no sign-off aim, no routability estimate, no skew bound
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
} else {
    proc flow_aim_at_signoff {} {}
    proc flow_aim {} { return "" }
    proc flow_aim_off {} {}
    proc flow_aim_restore {aim} {}
    proc flow_routability {report_file} { return unchecked }
    proc flow_tree_options {} { return {} }
}

# the SS libraries alone; the constraints derate the SRAM arcs for the corner that ::flow_corner names
proc read_libraries {} {
    global platform_dir
    set ::flow_corner SS
    set lib_dir $platform_dir/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]] {
            read_liberty $file
        }
        read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    }
    read_liberty $lib_dir/fakeram7_256x256.lib
    read_liberty $lib_dir/fakeram_256x64.lib
}

proc read_constraints {} {
    global platform_dir
    read_sdc $::constraints_file
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx* DFFL* DFFASR* SDFL* DHL* DLL*}
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# the test controls are constants under the mode's case analysis, which leaves the trees that they drive with no
# slew in the view of the flow; sign-off checks those slews in every mode, so electrical repairs and counts run with
# the controls free, and the case analysis of the mode is set again after them
proc with_test_controls_free {script} {
    set ports [get_ports {test_mode scan_en}]
    unset_case_analysis $ports
    set code [catch {uplevel 1 $script} result]
    set_case_analysis [expr {$::mode eq "shift" ? 1 : 0}] $ports
    return -code $code $result
}

# pins over the slew limit, nets over the capacitance limit, and drivers over the fanout limit
proc electrical_violations {} {
    with_test_controls_free {
        set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
            [sta::max_fanout_violation_count]]
    }
    return $counts
}

proc open_stage {stage} {
    global flow_dir
    read_libraries
    read_db $flow_dir/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global flow_dir
    write_db $flow_dir/$stage.odb
    write_def $flow_dir/$stage.def
}

proc unit_registers {unit} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $unit.* [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc report_stage {stage} {
    global report_dir
    set summary [open $report_dir/$stage.summary w]
    set block [ord::get_db_block]
    set placed 1
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            set placed 0
            break
        }
    }
    if {$placed} {
        estimate_parasitics -placement
    }

    # timing at SS, as the flow aims at sign-off and on the constraints alone
    set worst [worst_slack -max]
    puts $summary "worst_slack_ps [format %.1f $worst]"
    puts $summary "wns_ps [format %.1f [expr {min(0.0, $worst)}]]"
    puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
    if {$placed} {
        lassign [electrical_violations] slew capacitance fanout
        puts $summary "max_slew_violations $slew"
        puts $summary "max_capacitance_violations $capacitance"
    }
    set aim [flow_aim]
    if {$aim ne ""} {
        flow_aim_off
        set plain [worst_slack -max]
        puts $summary "plain_wns_ps [format %.1f [expr {min(0.0, $plain)}]]"
        puts $summary "plain_tns_ps [format %.1f [total_negative_slack -max]]"
        flow_aim_restore $aim
    }
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $report_dir/$stage.paths
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $report_dir/$stage.endpoints

    # horizontal loop
    set loop [unit_registers u_path_horizontal]
    set loop_paths [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $loop_paths]} {
        puts $summary "horizontal_loop_slack_ps [format %.1f [get_property [lindex $loop_paths 0] slack]]"
    }
    report_checks -from $loop -to $loop -path_delay max -group_path_count 5 -fields {fanout capacitance} -digits 1 > $report_dir/$stage.horizontal_loop

    # area and use of the core
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set instances 0
    set taps 0
    set threshold {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            if {[string match TAPCELL* [$master getName]]} {
                incr taps
                continue
            }
            incr instances
            if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
                dict incr threshold $vt
            }
        }
    }
    puts $summary "core_area_um2 [format %.1f $core_area]"
    puts $summary "cell_area_um2 [format %.1f $cell_area]"
    puts $summary "macro_area_um2 [format %.1f $macro_area]"
    puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
    puts $summary "cells $instances"
    puts $summary "tap_cells $taps"
    puts $summary "slvt_share_pct [format %.1f [expr {100.0 * [dict get $threshold SL] / $instances}]]"

    # routing estimate, once the cells stand
    if {$placed} {
        set routable [flow_routability $report_dir/$stage.congestion]
        puts $summary "routable $routable"
    }
    close $summary
}
