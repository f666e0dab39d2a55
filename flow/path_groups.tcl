source flow/common.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set spef_file $::env(PATHS_SPEF)
set report_file $::env(PATHS_REPORT)

# one corner a session, as sign-off times it
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

# the final DEF, as the sign-off reads it, so that no margin of the router's own timing enters
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $flow_dir/final/sgm_engine.def

# the constraints place the port budgets at the mean clock arrival, which needs the wires, and their set_load is
# timed wrongly until the parasitics are read again, so the SPEF is read before and after them
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $constraints_file
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file

# macros and registers
set macros [concat [get_cells * -filter "ref_name == fakeram7_256x256"] [get_cells * -filter "ref_name == fakeram_256x64"]]
set macro_clocks {}
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
        lappend macro_clocks $pin
    } else {
        lappend macro_inputs $pin
    }
}
set registers [lmap cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell is_macro]} continue
    set cell
}]
set loop [unit_registers u_path_horizontal]

# the largest stages of a path: the launch from the clock pin, each cell from input to output, each net from
# driver to load
proc largest_stages {path min_max count} {
    set stages {}

    # pins and arrivals first, since a later query of a pin's arrival may discard the path's points in OpenROAD
    set trace [lmap point [get_property $path points] {
        list [get_property $point pin] [get_property $point arrival]
    }]
    lassign [lindex $trace 0] start start_arrival
    if {![get_property $start is_port]} {
        set cell [get_cells -of_objects $start]
        set clock_arrival [get_property [get_pins -of_objects $cell -filter "is_clock == 1"] arrival_${min_max}_rise]
        # a bounded crossing ignores the clock latency, so its launch counts from the clock edge
        set launch $start_arrival
        foreach transition {rise fall} {
            set output_arrival [get_property $start arrival_${min_max}_$transition]
            if {abs($output_arrival - $start_arrival) < 0.05} {
                set launch [expr {$output_arrival - $clock_arrival}]
            }
        }
        lappend stages [list $launch "cell [get_full_name $cell] [get_property $cell ref_name]"]
    }

    set last_arrival $start_arrival
    foreach point [lrange $trace 1 end] {
        lassign $point pin arrival
        set stage_delay [expr {$arrival - $last_arrival}]
        if {[get_property $pin is_port]} {
            lappend stages [list $stage_delay "net [get_full_name $pin]"]
        } elseif {[get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            lappend stages [list $stage_delay "cell [get_full_name $cell] [get_property $cell ref_name]"]
        } else {
            lappend stages [list $stage_delay "net [get_full_name [get_nets -of_objects $pin]]"]
        }
        set last_arrival $arrival
    }
    lmap stage [lrange [lsort -real -decreasing -index 0 $stages] 0 [expr {$count - 1}]] {
        format "%s %.1f" [lindex $stage 1] [lindex $stage 0]
    }
}

set report [open $report_file w]
puts $report [join {group side corner mode parasitics slack_ps clock period_ps start end stages} \t]
set missing {}

# worst path of a group, one line of the report
proc report_group {group side args} {
    global report corner mode spef_file missing

    # an empty selection would widen the search to the whole design, so it counts as a group without a path
    foreach {option objects} $args {
        if {![llength $objects]} {
            lappend missing $group
            puts "paths: $group has nothing to search $option"
            return
        }
    }
    set min_max [expr {$side eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        lappend missing $group
        puts "paths: no $side path in $group"
        return
    }
    set path [lindex $paths 0]
    set clock [get_property $path endpoint_clock]
    set slack [format %.1f [get_property $path slack]]
    set fields [list $group $side $corner $mode $spef_file $slack [get_full_name $clock] \
        [format %.1f [get_property $clock period]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    puts $report [join [concat $fields [largest_stages $path $min_max 5]] \t]
    puts "paths: $group $side $slack ps"
}

# groups of the session
if {$mode eq "func" && $corner eq "SS"} {
    report_group all setup
    report_group all hold
    report_group horizontal_loop setup -from $loop -to $loop
    report_group sram_read setup -from $macro_clocks -to $registers
    report_group sram_inputs setup -from $registers -to $macro_inputs
    report_group px_inputs setup -from [get_ports px_*]
    report_group res_outputs setup -to [get_ports res_*]
    report_group ahb_inputs setup -from [get_ports ahb_* -filter "direction == input"]
    report_group ahb_outputs setup -to [get_ports ahb_* -filter "direction == output"]

    # bounded crossings
    report_group apply_request setup -from [get_clocks hclk] -to [get_cells u_config_sync.u_apply_req_sync.capture*]
    report_group status_levels setup -from [get_clocks clk] -to [get_cells u_ahb_regs.u_*_sync.capture*]
    report_group applied_set setup -from [get_cells u_ahb_regs.applied*] -to [get_clocks clk]
    report_group hresetn setup -from [get_ports hresetn] -to [get_cells u_config_sync.u_hresetn_sync.capture*]
} elseif {$mode eq "shift" && $corner eq "SS"} {
    # the constraints hold scan_en at 1 in shift mode, which leaves its tree untimed. The port is freed here and
    # given the constraints' shift budget of the scan inputs, so that the tree's delay shows against the shift clock
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}$::at_clk -max $::scan_input_delay [get_ports scan_en]
    set_input_delay {*}$::at_clk -min 0 [get_ports scan_en]
    report_group scan_enable setup -from [get_ports scan_en]
} elseif {$mode eq "func" && $corner eq "FF"} {
    report_group all hold
    report_group sram_read hold -from $macro_clocks -to $registers
    report_group sram_inputs hold -from $registers -to $macro_inputs
    report_group ahb_inputs hold -from [get_ports ahb_* -filter "direction == input"]
    report_group ahb_outputs hold -to [get_ports ahb_* -filter "direction == output"]
} else {
    error "no path groups for mode $mode at $corner"
}
close $report

if {[llength $missing]} {
    puts "paths: no path in [join $missing {, }]"
    exit 1
}
