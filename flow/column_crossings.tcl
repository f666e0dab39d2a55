source flow/common.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set stage $::env(CROSSINGS_STAGE)
set report_file $::env(CROSSINGS_REPORT)
if {$mode ne "func" || $stage ni {final place}} {
    error "crossings: no measurement for mode $mode at stage $stage"
}

# one corner a session
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

# the routed layout with its extraction, read before and after the constraints as sign-off reads it; the placed
# layout with ideal clocks and the flow's wire estimate
if {$stage eq "final"} {
    set spef_file $::env(CROSSINGS_SPEF)
    read_def $flow_dir/final/sgm_engine.def
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc $constraints_file
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $spef_file
} else {
    read_def $flow_dir/place.def
    read_sdc $constraints_file
    set_operating_conditions -analysis_type on_chip_variation
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    estimate_parasitics -placement
}

# registers and macros of each unit
proc unit_cells {unit} {
    set found {}
    foreach cell [all_registers -edge_triggered -cells] {
        if {[string match $unit.* [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc without_macros {cells} {
    lmap cell $cells {
        if {[get_property $cell is_macro]} continue
        set cell
    }
}

proc data_inputs {cells} {
    get_pins -of_objects $cells -filter "direction == input && is_clock == 0"
}

proc shared {objects others} {
    set names {}
    foreach object $others {
        dict set names [get_full_name $object] 1
    }
    lmap object $objects {
        if {![dict exists $names [get_full_name $object]]} continue
        set object
    }
}

proc cell_x {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}
}

set outputs {}
foreach cell [all_registers -edge_triggered -cells] {
    if {[string match {res_*} [get_full_name $cell]]} {
        lappend outputs $cell
    }
}
if {![llength $outputs]} {
    error "crossings: no res_ output registers"
}

set paths_file [file rootname $report_file].paths
file delete $paths_file
set report [open $report_file w]
puts $report [join {from to stage slack_ps wire_ps cell_ps buffers inverters x_distance_um start_registers \
    end_pins start end} \t]

# worst path of a connection and the size of the connection
proc report_crossing {from_name to_name from_cells to_cells} {
    global report stage paths_file
    if {![llength $from_cells] || ![llength $to_cells]} {
        error "crossings: $from_name -> $to_name has no registers on one side"
    }
    set end_pins [data_inputs $to_cells]
    set paths [find_timing_paths -from $from_cells -to $end_pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "crossings: no path from $from_name to $to_name"
    }
    set path [lindex $paths 0]

    # pins and arrivals first, since a later query of a pin's arrival may discard the path's points
    set trace [lmap point [get_property $path points] {
        list [get_property $point pin] [get_property $point arrival]
    }]
    set wire 0.0
    set cell_delay 0.0
    set buffers 0
    set inverters 0
    set last_arrival [lindex $trace 0 1]
    foreach point [lrange $trace 1 end] {
        lassign $point pin arrival
        set delay [expr {$arrival - $last_arrival}]
        set last_arrival $arrival
        if {[get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $delay}]
            continue
        }
        set cell_delay [expr {$cell_delay + $delay}]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(BUF|HB)} $master]} {
            incr buffers
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inverters
        }
    }

    set slack [get_property $path slack]
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_cells -of_objects $start_pin]
    set end [get_cells -of_objects $end_pin]
    set distance [expr {abs([cell_x $end] - [cell_x $start])}]

    # the points begin at the register output, and neither the path object nor the clock pin's arrival gives the
    # launch clock's network delay, so it is read from the path's own report
    sta::redirect_string_begin
    report_checks -from $from_cells -to $end_pins -path_delay max -fields {fanout capacitance slew} -digits 3
    set path_text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \((?:propagated|ideal)\)} $path_text -> network]} {
        error "crossings: no launch clock delay in the path of $from_name -> $to_name"
    }
    set cell_delay [expr {$cell_delay + [lindex $trace 0 1] - $network}]

    # registers of the first unit with any path into the second, and the pins that they reach
    set starts [llength [shared [get_fanin -to $end_pins -startpoints_only -only_cells -flat] $from_cells]]
    set from_outputs [get_pins -of_objects $from_cells -filter "direction == output"]
    set reached [llength [shared [get_fanout -from $from_outputs -endpoints_only -flat] $end_pins]]

    puts $report [join [list $from_name $to_name $stage [format %.1f $slack] [format %.1f $wire] \
        [format %.1f $cell_delay] $buffers $inverters [format %.2f $distance] $starts $reached \
        [get_full_name $start_pin] [get_full_name $end_pin]] \t]
    flush $report
    set paths_channel [open $paths_file a]
    puts $paths_channel $path_text
    close $paths_channel
    puts "crossings: $from_name -> $to_name [format %.1f $slack] ps"
}

# connections across the columns
foreach {from_unit to_unit} {
    u_cost u_upper_left
    u_cost u_up
    u_cost u_upper_right
    u_cost u_path_horizontal
    u_up u_sum_wta
    u_path_horizontal u_sum_wta
    u_upper_left u_sum_wta
    u_upper_right u_sum_wta
    u_sum_wta u_check
} {
    report_crossing $from_unit $to_unit [without_macros [unit_cells $from_unit]] [unit_cells $to_unit]
}
report_crossing u_check res_outputs [without_macros [unit_cells u_check]] $outputs
close $report
