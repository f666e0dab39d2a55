# arrival of the rising clock at a pin, midway between its early and late time
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc instance_of {pin_name} {
    string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# registers at the ends of timed paths from input ports and to output ports, by instance name; ports held by
# case analysis, such as scan_en, time nothing and add none
proc port_registers {} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
        dict set registers [instance_of [get_full_name $pin]] 1
    }
    set found {}
    foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set name [instance_of [get_full_name [get_property $path endpoint]]]
        if {[dict exists $registers $name]} {
            dict set found $name 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
        set name [instance_of [get_full_name [get_property $path startpoint]]]
        if {[dict exists $registers $name]} {
            dict set found $name 1
        }
    }
    return $found
}

# insertion delay and skew of each clock over its registers, with the macros and port registers against their mean;
# the figures also go into a stage summary where one is named
proc report_clock_tree {stage {summary_file ""}} {
    global report_dir
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] [get_pins [$inst getName]/clk]
        }
    }
    set ports [port_registers]

    set table [open $report_dir/$stage.clock w]
    puts $table [format "%-6s %-6s %7s %9s %9s %9s %9s %11s %11s" \
        clock corner sinks min_ps mean_ps max_ps skew_ps port_dev_ps macro_dev_ps]
    set figures {}
    foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
        set registers [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[dict exists $macros [instance_of [get_full_name $pin]]]} continue
            set pin
        }]
        foreach corner {slow fast} {
            set times {}
            set port_times {}
            foreach pin $registers {
                set time [clock_arrival $pin $clock $corner]
                if {$time eq ""} continue
                lappend times $time
                set name [instance_of [get_full_name $pin]]
                if {[dict exists $ports $name]} {
                    dict set port_times $name $time
                }
            }
            if {![llength $times]} continue
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]

            set port_dev 0.0
            set port_worst ""
            dict for {name time} $port_times {
                if {abs($time - $mean) > $port_dev} {
                    set port_dev [expr {abs($time - $mean)}]
                    set port_worst $name
                }
            }

            set macro_dev ""
            dict for {name pin} $macros {
                set time [clock_arrival $pin $clock $corner]
                if {$time eq ""} continue
                set macro_dev [expr {$macro_dev eq "" ? abs($time - $mean) : max($macro_dev, abs($time - $mean))}]
                puts $table "    macro $name $corner [format %.1f $time] ps"
            }

            puts $table [format "%-6s %-6s %7d %9.1f %9.1f %9.1f %9.1f %11.1f %11s" $clock $corner [llength $times] \
                $low $mean $high [expr {$high - $low}] $port_dev [expr {$macro_dev eq "" ? "" : [format %.1f $macro_dev]}]]
            if {$port_worst ne ""} {
                puts $table "    farthest port register $port_worst"
            }
            lappend figures "${clock}_insertion_${corner}_ps [format %.1f $mean]"
            lappend figures "${clock}_skew_${corner}_ps [format %.1f [expr {$high - $low}]]"
            lappend figures "${clock}_port_register_offset_${corner}_ps [format %.1f $port_dev]"
            if {$macro_dev ne ""} {
                lappend figures "${clock}_macro_offset_${corner}_ps [format %.1f $macro_dev]"
            }
        }
    }
    close $table

    if {$summary_file ne ""} {
        set summary [open $summary_file a]
        puts $summary [join $figures \n]
        close $summary
    }
}
