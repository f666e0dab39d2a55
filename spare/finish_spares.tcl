source flow/corners.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1

# the placed database with the wiring of the tie nets and leaf branches from the scratch database, saved as the
# stage before fill; a leaf keeps its wires of release 1.1 and gains its branch's paths
read_corner_libraries
read_db $flow_dir/spare_placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set paths {}
set file [open $report_dir/spare.paths]
while {[gets $file line] >= 0} {
    dict lappend paths [lindex $line 0] [lrange $line 1 end]
}
close $file

set encoder [odb::dbWireEncoder]
dict for {name net_paths} $paths {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    foreach path $net_paths {
        set items [lassign $path layer_name]
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "spare: no layer $layer_name on $name"
        }
        $encoder newPath $layer ROUTED
        while {[llength $items]} {
            set items [lassign $items kind]
            switch $kind {
                P {
                    set items [lassign $items x y]
                    $encoder addPoint $x $y
                }
                E {
                    set items [lassign $items x y extension]
                    $encoder addPoint $x $y $extension
                }
                R {
                    set items [lassign $items x0 y0 x1 y1]
                    $encoder addRect $x0 $y0 $x1 $y1
                }
                V {
                    set items [lassign $items via_name]
                    set via [$tech findVia $via_name]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia $via_name]
                        if {$via eq "NULL"} {
                            error "spare: no via $via_name on $name"
                        }
                        $encoder addVia $via
                    }
                }
                default {
                    error "spare: unknown item $kind on $name"
                }
            }
        }
    }
    $encoder end
}
puts "spare: wiring of [dict size $paths] nets encoded"

read_constraints
set_wire_rc -clock -layer M5
save_stage eco

# the router's check of the whole layout, which the scratch database could not make for the held wires
set_thread_count $threads
drt::check_drc -output_file $report_dir/spare.drc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
report_routed_timing eco
report_routed_layout eco $report_dir/spare.drc
report_clock_tree eco $report_dir/eco.summary
