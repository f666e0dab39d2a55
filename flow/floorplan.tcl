source flow/common.tcl

# netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_libraries
read_verilog $flow_dir/synth/sgm_engine.v
link_design sgm_engine

# measured area
set block [ord::get_db_block]
set unit_area {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        set unit top
        if {[string first . [$inst getName]] > 0} {
            set unit [lindex [split [$inst getName] .] 0]
        }
        if {![dict exists $unit_area $unit]} {
            dict set unit_area $unit 0.0
        }
        dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    }
}

# outline, columns and bays: the compact derivative has its own (flow/floorplan_compact.tcl); releases 1.0 and 1.1
# and the fast grade have those below
if {$grade eq "compact"} {
    source flow/floorplan_compact.tcl
} else {
    # outline
    # frozen with the RTL at commit 98fd45a (the specification's outline table): a core of 353.16 x 176.58 um and 2.16 um
    # margins for the pins; the die stays put when synthesis moves the cell area
    set site_width 0.054
    set row_height 0.27
    set margin 2.16
    set core_width 353.16
    set core_height 176.58
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]

    # the outline was sized for 53% at the floorplan; past 54.5%, the floorplan check's tolerance, the standard cells
    # would have grown by more than an eighth over the frozen netlist, which the bays were not laid out for, so it stops
    set utilization_limit 54.5
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    if {$utilization > $utilization_limit} {
        error "cells and macros fill [format %.2f $utilization]% of the frozen core, over $utilization_limit%"
    }

    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    source $platform_dir/openRoad/make_tracks.tcl
    read_constraints
    flow_aim_at_signoff

    # macro columns
    set sram [[ord::get_db] findMaster fakeram7_256x256]
    set sram_width [ord::dbu_to_microns [$sram getWidth]]
    set sram_height [ord::dbu_to_microns [$sram getHeight]]
    if {2 * $sram_height + 2.0 > $core_height} {
        error "two SRAMs do not stack in a core of [format %.2f $core_height] um"
    }

    # each pin face needs a strip of capture and launch registers, with room for five hold buffers on every input
    set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
    set flop_area [expr {[ord::dbu_to_microns [$scan_flop getWidth]] * $row_height}]
    set buffer_area [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]
    set strip_area [expr {256 * $flop_area + 266 * ($flop_area + 5 * $buffer_area)}]
    set strip_width [expr {$strip_area / ($sram_height * 0.6)}]

    # bays
    # halo is the row keep-out beside a macro; a row piece under 14 um gets no tap, so no bay is narrower
    set halo_x 2.16
    set halo_y 1.08
    set least_bay 14.0
    set bay_units {
        west {u_stream_in u_cost}
        upper_left {u_upper_left}
        centre {u_up u_path_horizontal u_sum_wta u_check u_minima_store u_ahb_regs u_config_sync}
        upper_right {u_upper_right}
        east {top}
    }
    set bay_faces {west 0 upper_left 2 centre 2 upper_right 2 east 0}
    # back-to-back columns stand two sites apart: the macros' M4 obstructions are wide metal, which needs 72 nm,
    # and one site leaves 68 nm
    set pair_gap [expr {2 * $site_width}]
    set free_width [expr {$core_width - 6 * $site_width * ceil($sram_width / $site_width) - 2 * $pair_gap - 8 * $halo_x}]
    dict for {bay units} $bay_units {
        set area 0.0
        foreach unit $units {
            if {[dict exists $unit_area $unit]} {
                set area [expr {$area + [dict get $unit_area $unit]}]
            }
        }
        dict set bay_area $bay $area
        dict set bay_least $bay [expr {max($least_bay, [dict get $bay_faces $bay] * $strip_width)}]
    }

    # widths by share of cell area, none under its least width
    set fixed {}
    while {1} {
        set open_width $free_width
        set open_area 0.0
        dict for {bay area} $bay_area {
            if {$bay in $fixed} {
                set open_width [expr {$open_width - [dict get $bay_least $bay]}]
            } else {
                set open_area [expr {$open_area + $area}]
            }
        }
        set changed 0
        dict for {bay area} $bay_area {
            if {$bay in $fixed} {
                dict set bay_width $bay [dict get $bay_least $bay]
                continue
            }
            set width [expr {$open_width * $area / $open_area}]
            if {$width < [dict get $bay_least $bay]} {
                lappend fixed $bay
                set changed 1
            }
            dict set bay_width $bay $width
        }
        if {!$changed} {
            break
        }
    }
    dict for {bay width} $bay_width {
        dict set bay_width $bay [expr {$site_width * floor($width / $site_width)}]
    }

    # bays and columns from west to east
    # every x is a whole number of sites, so that the cut rows start on the site grid
    set sram_step [expr {$site_width * ceil($sram_width / $site_width)}]
    set core_left $margin
    set core_bottom $margin
    set core_top [expr {$margin + $core_height}]
    set x $core_left
    dict set bay_left west $x
    set x [expr {$x + [dict get $bay_width west] + $halo_x}]
    set column_x(1) $x
    set x [expr {$x + $sram_step + $halo_x}]
    dict set bay_left upper_left $x
    set x [expr {$x + [dict get $bay_width upper_left] + $halo_x}]
    set column_x(2) $x
    set column_x(3) [expr {$x + $sram_step + $pair_gap}]
    set x [expr {$x + 2 * $sram_step + $pair_gap + $halo_x}]
    dict set bay_left centre $x
    set x [expr {$x + [dict get $bay_width centre] + $halo_x}]
    set column_x(4) $x
    set column_x(5) [expr {$x + $sram_step + $pair_gap}]
    set x [expr {$x + 2 * $sram_step + $pair_gap + $halo_x}]
    dict set bay_left upper_right $x
    set x [expr {$x + [dict get $bay_width upper_right] + $halo_x}]
    set column_x(6) $x
    set x [expr {$x + $sram_step + $halo_x}]
    dict set bay_left east $x
    dict set bay_width east [expr {$margin + $core_width - $x}]

    # a bay held at the least width must keep its rows after the rounding of the macro edge, hence one site of slack
    set tap_row_min_width [expr {$least_bay - $site_width}]

    # macros
    # R0 has the pins on the west edge and MY on the east; each column faces the bay of its path unit
    # the north macros sit on an M4 track, which puts each of their pins on one
    set north [expr {0.048 * floor(($core_top - $sram_height) / 0.048)}]
    set south $core_bottom
    set placements [list \
        u_upper_left.u_sram0.u_macro 1 $north MY \
        u_upper_left.u_sram1.u_macro 1 $south MY \
        u_upper_left.u_sram2.u_macro 2 $north R0 \
        u_up.u_sram0.u_macro 3 $north MY \
        u_up.u_sram1.u_macro 4 $north R0 \
        u_up.u_sram2.u_macro 4 $south R0 \
        u_upper_right.u_sram0.u_macro 5 $north MY \
        u_upper_right.u_sram1.u_macro 6 $north R0 \
        u_upper_right.u_sram2.u_macro 6 $south R0]
    foreach {name column y orientation} $placements {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no macro $name in the netlist"
        }
        place_macro -macro_name $name -location [list $column_x($column) $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }

    # minima store, south in the centre bay, pins west
    set store_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
    set store_x [expr {$site_width * round(([dict get $bay_left centre] + ([dict get $bay_width centre] - $store_width) / 2.0) / $site_width)}]
    place_macro -macro_name u_minima_store.u_sram.u_macro -location [list $store_x $south] -orientation R0 -exact
    [$block findInst u_minima_store.u_sram.u_macro] setPlacementStatus FIRM

    # gaps between stacked macros
    set gap [expr {$north - $south - $sram_height}]
    if {$gap < 14.0} {
        foreach column {1 4 6} {
            create_blockage -region [list [expr {$column_x($column) - $halo_x}] [expr {$south + $sram_height}] \
                [expr {$column_x($column) + $sram_width + $halo_x}] $north]
        }
    }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $tap_row_min_width

# rows in the stack gaps
# tapcell fills the row pieces under the gap blockages, where no cell may go, so those pieces and their taps go
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] &&
            [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= [$box xMin] && [$row_box xMax] <= [$box xMax] &&
            [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
            odb::dbRow_destroy $row
        }
    }
}

# plan
set plan [open $report_dir/floorplan.plan w]
puts $plan "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $plan "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $plan "utilization_pct [format %.2f $utilization]"
puts $plan "cell_area_um2 [format %.1f $cell_area]"
puts $plan "macro_area_um2 [format %.1f $macro_area]"
puts $plan "strip_width_um [format %.2f $strip_width]"
puts $plan "stack_gap_um [format %.2f $gap]"
dict for {bay width} $bay_width {
    puts $plan "bay $bay [format %.3f [dict get $bay_left $bay]] [format %.3f $width] [format %.1f [dict get $bay_area $bay]]"
}
foreach column [lsort -integer [array names column_x]] {
    puts $plan "column $column [format %.3f $column_x($column)]"
}
if {[info exists bay_density]} {
    dict for {bay density} $bay_density {
        puts $plan "bay_density_pct $bay [format %.1f $density]"
    }
    dict for {unit area} $unit_area {
        puts $plan "unit_area_um2 $unit [format %.1f $area]"
    }
}
close $plan

save_stage floorplan
report_stage floorplan
