source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# pin table: flow/pins.csv, or the file that FLOW_PINS names (the compact derivative's)
set pin_table flow/pins.csv
if {[info exists ::env(FLOW_PINS)] && $::env(FLOW_PINS) ne ""} {
    set pin_table $::env(FLOW_PINS)
}
set table [open $pin_table]
set rows [lmap line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line]} continue
    split $line ,
}]
close $table
if {[lindex $rows 0] ne {port edge layer order position_um}} {
    error "$pin_table does not start with the columns port, edge, layer, order and position_um"
}

# each pin at its position along its edge, on the die boundary
foreach row [lrange $rows 1 end] {
    lassign $row port edge layer order position
    switch $edge {
        north { set location [list $position $die_height] }
        south { set location [list $position 0] }
        west { set location [list 0 $position] }
        east { set location [list $die_width $position] }
        default { error "pin $port is on no edge of the die: $edge" }
    }
    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    if {$position < 0 || $position > $length} {
        error "pin $port at $position um lies beyond the $edge edge"
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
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
