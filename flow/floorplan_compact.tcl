# outline, macro columns and bays of the compact derivative, sourced by flow/floorplan.tcl with FLOW_GRADE=compact
# after the netlist is read and its areas measured (unit_area, cell_area, macro_area); the reasoning and the table
# of bays are in doc/floorplan.rst, "Compact derivative"

# outline
# release 1.1's height and pin margins, so that the warp block and the post-filter abut as before; the core width
# followed from 65% utilization for the cells and macros of the derivative's own synthesis (7,188.9 um2 of cells and
# 25,839.2 um2 of macros: 5,329 sites), and was frozen as numbers once the first placement passed (runs/028): a core
# of 287.766 x 176.58 um and a die of 292.086 x 180.90 um, 52,838 um2
set site_width 0.054
set row_height 0.27
set margin 2.16
set core_width 287.766
set core_height 176.58
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# past 66.5%, the floorplan check's tolerance, the standard cells would have grown by more than 760 um2, a tenth,
# over the netlist that the bays were sized for, so it stops
set utilization_limit 66.5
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

# macros
set sram [[ord::get_db] findMaster fakeram7_256x256]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set store [[ord::get_db] findMaster fakeram_256x64]
set store_width [ord::dbu_to_microns [$store getWidth]]
set store_height [ord::dbu_to_microns [$store getHeight]]
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
# the north macros sit on an M4 track, which puts each of their pins on one
set north [expr {0.048 * floor(($core_top - $sram_height) / 0.048)}]
set south $core_bottom
set gap [expr {$north - $south - $sram_height}]

# each pin face needs a strip of capture and launch registers, with room for five hold buffers on every input
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set flop_area [expr {[ord::dbu_to_microns [$scan_flop getWidth]] * $row_height}]
set buffer_area [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]
set strip_area [expr {256 * $flop_area + 266 * ($flop_area + 5 * $buffer_area)}]
set strip_width [expr {$strip_area / ($sram_height * 0.6)}]

# bays
# five columns from west to east: A (upper-left SRAMs 0 and 1, pins east), B (up SRAM 0 pins east over upper-left
# SRAM 2 pins west), C (up SRAMs 1 and 2, pins west), D back to back with C (upper-right SRAM 0, pins east, over an
# open slot) and E (upper-right SRAMs 1 and 2, pins west); the check unit, whose results go east, stands in the
# upper-right bay and D's open slot, which keeps it out of the centre bay
set halo_x 2.16
set halo_y 1.08
set least_bay 14.0
set bay_units {
    west {u_stream_in u_cost}
    upper_left {u_upper_left}
    centre {u_up u_path_horizontal u_sum_wta u_minima_store u_ahb_regs u_config_sync}
    upper_right {u_upper_right u_check}
    east {top}
}
set bay_faces {west 0 upper_left 2 centre 2 upper_right 2 east 0}
# where two SRAM faces look at each other across a bay (A and B's south SRAMs, D and E's north ones) the bay keeps
# release 1.0's 15.39 um: at 14 um the derivative's second layout ended global routing 28 tracks over on 28 gcell
# edges, most of them at those faces
set facing_bays {upper_left upper_right}
set facing_bay 15.39
# cell area grows from synthesis to placement by about 1.21 times (release 1.0, runs/001), and no bay may be over
# 60% full at placement
set growth 1.21
set bay_density_limit 60.0
# back-to-back columns stand two sites apart: the macros' M4 obstructions are wide metal, which needs 72 nm,
# and one site leaves 68 nm
set pair_gap [expr {2 * $site_width}]
set sram_step [expr {$site_width * ceil($sram_width / $site_width)}]
set free_width [expr {$core_width - 5 * $sram_step - $pair_gap - 8 * $halo_x}]
# rows that a bay gains or loses beside its width: the centre bay holds the minima store with its east halo, and the
# upper-right bay reaches west under D's upper-right SRAM 0, from C's halo to D's, below D's halo
set store_footprint [expr {($store_width + $halo_x) * ($store_height + $halo_y)}]
set slot_area [expr {($sram_step + $pair_gap) * ($north - $halo_y - $south)}]
set bay_extra [dict create west 0.0 upper_left 0.0 centre [expr {-$store_footprint}] upper_right $slot_area east 0.0]
dict for {bay units} $bay_units {
    set area 0.0
    foreach unit $units {
        if {[dict exists $unit_area $unit]} {
            set area [expr {$area + [dict get $unit_area $unit]}]
        }
    }
    dict set bay_area $bay $area
    dict set bay_least $bay [expr {max($least_bay, [dict get $bay_faces $bay] * $strip_width)}]
    if {$bay in $facing_bays} {
        dict set bay_least $bay [expr {max([dict get $bay_least $bay], $facing_bay)}]
    }
}

# tapcell keeps a row piece only where it is wider than the least width by more than an end cap (0.108 um): at the
# derivative's first floorplan, rows of 13.986 um were dropped at a least width of 13.946 um and kept at 13.8, so a
# bay held at 14 um and rounded down to the site grid needs four sites of slack
set tap_row_min_width [expr {$least_bay - 4 * $site_width}]

# widths for one density at placement in every bay that is wider than its least width
set fixed {}
while {1} {
    set open_room [expr {$free_width * $core_height}]
    set open_area 0.0
    dict for {bay area} $bay_area {
        if {$bay in $fixed} {
            set open_room [expr {$open_room - [dict get $bay_least $bay] * $core_height}]
        } else {
            set open_room [expr {$open_room + [dict get $bay_extra $bay]}]
            set open_area [expr {$open_area + $growth * $area}]
        }
    }
    set density [expr {$open_area / $open_room}]
    set changed 0
    dict for {bay area} $bay_area {
        if {$bay in $fixed} {
            dict set bay_width $bay [dict get $bay_least $bay]
            continue
        }
        set width [expr {($growth * $area / $density - [dict get $bay_extra $bay]) / $core_height}]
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
set x $core_left
dict set bay_left west $x
set x [expr {$x + [dict get $bay_width west] + $halo_x}]
set column_x(1) $x
set x [expr {$x + $sram_step + $halo_x}]
dict set bay_left upper_left $x
set x [expr {$x + [dict get $bay_width upper_left] + $halo_x}]
set column_x(2) $x
set x [expr {$x + $sram_step + $halo_x}]
dict set bay_left centre $x
set x [expr {$x + [dict get $bay_width centre] + $halo_x}]
set column_x(3) $x
set column_x(4) [expr {$x + $sram_step + $pair_gap}]
set x [expr {$x + 2 * $sram_step + $pair_gap + $halo_x}]
dict set bay_left upper_right $x
set x [expr {$x + [dict get $bay_width upper_right] + $halo_x}]
set column_x(5) $x
set x [expr {$x + $sram_step + $halo_x}]
dict set bay_left east $x
dict set bay_width east [expr {$margin + $core_width - $x}]

# density of each bay at placement, with the growth from synthesis
dict for {bay width} $bay_width {
    set room [expr {$width * $core_height + [dict get $bay_extra $bay]}]
    dict set bay_density $bay [expr {100.0 * $growth * [dict get $bay_area $bay] / $room}]
    if {[dict get $bay_density $bay] > $bay_density_limit} {
        error "the $bay bay would be [format %.1f [dict get $bay_density $bay]]% full at placement, over $bay_density_limit%"
    }
}

# macros
# R0 has the pins on the west edge and MY on the east; each SRAM faces the bay of its path unit
set placements [list \
    u_upper_left.u_sram0.u_macro 1 $north MY \
    u_upper_left.u_sram1.u_macro 1 $south MY \
    u_up.u_sram0.u_macro 2 $north MY \
    u_upper_left.u_sram2.u_macro 2 $south R0 \
    u_up.u_sram1.u_macro 3 $north R0 \
    u_up.u_sram2.u_macro 3 $south R0 \
    u_upper_right.u_sram0.u_macro 4 $north MY \
    u_upper_right.u_sram1.u_macro 5 $north R0 \
    u_upper_right.u_sram2.u_macro 5 $south R0]
foreach {name column y orientation} $placements {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no macro $name in the netlist"
    }
    place_macro -macro_name $name -location [list $column_x($column) $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# minima store, south in the centre bay against column B's halo, pins east: in the middle of a 40 um bay it left
# two row pieces of 9.7 um on either side, narrower than tapcell keeps (first floorplan of the derivative), and
# column B's south SRAM turns its back to the centre bay
set store_x [dict get $bay_left centre]
place_macro -macro_name u_minima_store.u_sram.u_macro -location [list $store_x $south] -orientation MY -exact
[$block findInst u_minima_store.u_sram.u_macro] setPlacementStatus FIRM

# gaps between stacked macros
if {$gap < 14.0} {
    set gap_spans {}
    foreach column {1 2 3 5} {
        set west [expr {$column_x($column) - $halo_x}]
        set east [expr {$column_x($column) + $sram_width + $halo_x}]
        create_blockage -region [list $west [expr {$south + $sram_height}] $east $north]
        lappend gap_spans [list $west $east]
    }

    # rows across the gaps
    # the rows at the height of the gaps run the whole core, and the taps that fall under the blockages go with
    # them, so that cells in a bay's piece of such a row stood up to 62 um from a tap (sign-off, first layout of the
    # derivative); each row is cut at the blockages here, and tapcell caps and taps every piece
    set gap_bottom [ord::microns_to_dbu [expr {$south + $sram_height}]]
    set gap_top [ord::microns_to_dbu $north]
    set site_dbu [ord::microns_to_dbu $site_width]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $gap_bottom || [$box yMax] > $gap_top} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set row_west [$box xMin]
        set row_east [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set from $row_west
        foreach span [lsort -real -index 0 $gap_spans] {
            set to [expr {$site_dbu * int(floor(([ord::microns_to_dbu [lindex $span 0]] - $row_west) / double($site_dbu))) + $row_west}]
            if {$to > $from} {
                odb::dbRow_create $block ${name}_$from $site $from $y $orient HORIZONTAL [expr {($to - $from) / $site_dbu}] $site_dbu
            }
            set from [expr {$site_dbu * int(ceil(([ord::microns_to_dbu [lindex $span 1]] - $row_west) / double($site_dbu))) + $row_west}]
        }
        if {$row_east > $from} {
            odb::dbRow_create $block ${name}_$from $site $from $y $orient HORIZONTAL [expr {($row_east - $from) / $site_dbu}] $site_dbu
        }
    }
}

