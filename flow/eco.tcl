source flow/corners.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
open_corner_stage route

# ECO on the routed database
# repair sees the extracted wires of the routed stage; only the nets whose cells were added, resized or moved lose
# their wires, so that detailed routing redoes those alone and the rest of the layout stands
read_spef $flow_dir/route.spef
set block [ord::get_db_block]

# each cell's master and place, and each net's pins
proc layout_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# the clock tree stage pads the px_ inputs for hold before their wires are routed, and the routed wires then add
# delay of their own; on the fast grade a pad buffer goes where the input misses setup at SS and its hold at FF keeps
# the margin once the buffer's own delay is taken off, both as the flow times them under the sign-off aim
proc trim_input_padding {ports margin} {
    set removed {}
    foreach port $ports {
        while {1} {
            set setup_path [lindex [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 1] 0]
            if {$setup_path eq "" || [get_property $setup_path slack] >= 0.0} {
                break
            }
            set hold_path [lindex [find_timing_paths -from $port -path_delay min -scenes fast -group_path_count 1] 0]
            set hold [get_property $hold_path slack]

            # the pad buffer of least delay at FF
            set trace [lmap point [get_property $hold_path points] {
                list [get_property $point pin] [get_property $point arrival]
            }]
            set pad ""
            set pad_delay 0.0
            foreach from [lrange $trace 0 end-1] to [lrange $trace 1 end] {
                set cell [get_cells -quiet -of_objects [lindex $to 0]]
                if {$cell eq "" || ![string match hold* [get_full_name $cell]]
                    || ![string match BUF* [get_property [get_property $cell liberty_cell] name]]
                    || [get_property [lindex $to 0] direction] ne "output"} {
                    continue
                }
                set delay [expr {[lindex $to 1] - [lindex $from 1]}]
                if {$pad eq "" || $delay < $pad_delay} {
                    set pad [get_full_name $cell]
                    set pad_delay $delay
                }
            }
            if {$pad eq "" || $hold - $pad_delay < $margin} {
                break
            }
            remove_buffers $pad
            lappend removed $pad
        }
    }
    return $removed
}

set setup_before [worst_slack -max]
set hold_before [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
lassign [electrical_violations] slew_before capacitance_before fanout_before
set changed_nets {}

if {$setup_before < 0.0 || $hold_before < 0.0 || $slew_before > 0 || $capacitance_before > 0} {
    lassign [layout_snapshot $block] cells_before nets_before

    # slew and load first, then only the timing that misses; hold repair also pads ends that meet narrowly,
    # which resizes cells for nothing when hold is met
    global_route -start_incremental
    hold_threshold_voltages
    if {$grade eq "fast"} {
        set trimmed [trim_input_padding [get_ports px_*] 10.0]
    }
    if {$slew_before > 0 || $capacitance_before > 0} {
        with_test_controls_free { repair_design }
    }
    if {[worst_slack -max] < 0.0} {
        repair_timing -setup -skip_buffer_removal -setup_margin 3 {*}$repair_vt
    }
    if {min([worst_slack -min -scene slow], [worst_slack -min -scene fast]) < 0.0} {
        repair_timing -hold {*}$repair_vt
    }
    detailed_placement

    # nets to reroute: new or changed pin lists, and every net on a cell that is new, resized or moved
    lassign [layout_snapshot $block] cells_after nets_after
    set touched_cells {}
    dict for {name place} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
            dict set touched_cells $name 1
        }
    }
    dict for {name pins} $nets_after {
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        if {!$touched} {
            foreach pin $pins {
                if {[dict exists $touched_cells [lindex $pin 0]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            lappend changed_nets $name
        }
    }
    foreach name $changed_nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    set_thread_count $threads
    detailed_route -output_drc $report_dir/eco.drc -droute_end_iter 64 -verbose 1
} else {
    file copy -force $report_dir/route.drc $report_dir/eco.drc
}

save_stage eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
report_routed_timing eco
report_routed_layout eco $report_dir/eco.drc
report_clock_tree eco $report_dir/eco.summary
set summary [open $report_dir/eco.summary a]
puts $summary "eco_setup_before_ps [format %.1f $setup_before]"
puts $summary "eco_hold_before_ps [format %.1f $hold_before]"
puts $summary "eco_slew_violations_before $slew_before"
puts $summary "eco_capacitance_violations_before $capacitance_before"
puts $summary "eco_rerouted_nets [llength $changed_nets]"
if {[info exists trimmed]} {
    puts $summary "eco_input_pads_removed [llength $trimmed]"
}
close $summary
