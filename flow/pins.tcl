source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# pins stand on the M4 and M5 tracks, 0.012 um off a 0.048 um grid
proc on_track {position} {
    expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}
}

proc bus {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits $name\[$i\]
    }
    return $bits
}

proc place_along {ports edge start step} {
    global die_width die_height
    set position $start
    foreach port $ports {
        if {$edge eq "north"} {
            place_pin -pin_name $port -layer M5 -location [list [on_track $position] $die_height] -force_to_die_boundary
        } else {
            set x [expr {$edge eq "west" ? 0 : $die_width}]
            place_pin -pin_name $port -layer M4 -location [list $x [on_track $position]] -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

# stream on the west edge, north to south around the middle
set stream [concat px_valid px_first_col px_first_row [bus px_left 0 23] [bus px_right 0 23] \
    [bus px_prior 0 23] [bus px_prior_disp 0 5] px_prior_valid]
set step 0.96
set top [expr {$die_height / 2.0 + $step * ([llength $stream] - 1) / 2.0}]
place_along $stream west $top -$step

# results on the east edge
set results [concat res_valid res_first_col res_first_row [bus res_disp 0 5] res_disp_valid \
    [bus res_change 0 4] res_change_valid]
set top [expr {$die_height / 2.0 + $step * ([llength $results] - 1) / 2.0}]
place_along $results east $top -$step

# clk in the middle of the north edge, the bus and fabric clock west of it, outputs and test east of it
# clk keeps 2 um to its neighbours for the wider spacing of the clock root
set middle [on_track [expr {$die_width / 2.0}]]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
set north_step 0.48
set clock_space 2.0
set west_of_clk [concat hresetn hclk ahb_hsel [bus ahb_htrans 0 1] ahb_hwrite [bus ahb_hsize 0 2] ahb_hready \
    [bus ahb_haddr 0 11] [bus ahb_hwdata 0 31]]
set east_of_clk [concat rst_n ahb_hreadyout ahb_hresp [bus ahb_hrdata 0 31] scan_in\[16\] scan_out\[16\] \
    test_mode scan_en]
set group_west [expr {$middle - $clock_space - $north_step * ([llength $west_of_clk] - 1)}]
place_along $west_of_clk north $group_west $north_step
set group_east [expr {$middle + $clock_space + $north_step * ([llength $east_of_clk] - 1)}]
place_along $east_of_clk north [expr {$middle + $clock_space}] $north_step

# scan chains 0 to 7 over the west half and 8 to 15 over the east half, each chain entering west of where it leaves
set scan_space 4.0
set slot [expr {($group_west - $scan_space - $core_left - $scan_space) / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
    set x [expr {$core_left + $scan_space + $slot * ($chain + 0.25)}]
    place_along [list scan_in\[$chain\] scan_out\[$chain\]] north $x [expr {$slot / 2.0}]
}
set slot [expr {($core_right - $scan_space - $group_east - $scan_space) / 8.0}]
for {set chain 8} {$chain < 16} {incr chain} {
    set x [expr {$group_east + $scan_space + $slot * ($chain - 8 + 0.25)}]
    place_along [list scan_in\[$chain\] scan_out\[$chain\]] north $x [expr {$slot / 2.0}]
}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place"
    }
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus "FIRM"
    }
}

save_stage pins
report_stage pins
