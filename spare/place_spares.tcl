source flow/corners.tcl
source flow/clock_report.tcl

# release 1.1's routed database before fill
set base_dir $::env(SPARE_BASE_DIR)
read_corner_libraries
read_db $base_dir/eco.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# a trial places the first clusters of the plan only
set cluster_limit 0
if {[info exists ::env(SPARE_CLUSTERS)] && $::env(SPARE_CLUSTERS) ne ""} {
    set cluster_limit $::env(SPARE_CLUSTERS)
}

# grid of the clusters: the farthest cell of a bay is at most this far (Manhattan) from a cluster's centre, which
# leaves 2 um of the 30 um bound to legalization
set reach 28.0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set instances_before {}
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# columns and bays
# path SRAMs whose x spans overlap form a column; the core between columns holds a bay, and a column with one
# macro leaves an open slot of rows beside it; the minima store stands inside the centre bay
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    set box [$inst getBBox]
    lappend spans [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
set columns {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1 y0 y1
    set last [lindex $columns end]
    if {[llength $columns] && $x0 < [lindex $last 1]} {
        lset columns end [list [lindex $last 0] [expr {max($x1, [lindex $last 1])}] \
            [concat [lindex $last 2] [list [list $y0 $y1]]]]
    } else {
        lappend columns [list $x0 $x1 [list [list $y0 $y1]]]
    }
}
if {[llength $columns] != 6} {
    error "spare: [llength $columns] macro columns, six expected"
}

set bay_names {west upper_left centre upper_right east}
set regions {}
set west [lindex $core_box 0]
foreach column [concat $columns [list [list [lindex $core_box 2] 0 {}]]] {
    lassign $column x0 x1
    # back-to-back columns leave no bay between them
    if {$x0 - $west > 2.0} {
        set name [lindex $bay_names [llength $regions]]
        lappend regions [list $name $west [lindex $core_box 1] $x0 [lindex $core_box 3]]
    }
    set west $x1
}
if {[llength $regions] != 5} {
    error "spare: [llength $regions] bays, five expected"
}

# open slots: columns with one macro, joined where two stand back to back, below the macro
set slots {}
set index 0
foreach column $columns {
    incr index
    lassign $column x0 x1 macros
    if {[llength $macros] != 1} {
        continue
    }
    set top [lindex $macros 0 0]
    set last [lindex $slots end]
    if {[llength $slots] && abs($x0 - [lindex $last 3]) < 2.0} {
        lset slots end [list "[lindex $last 0]_$index" [lindex $last 1] [lindex $last 2] $x1 $top]
    } else {
        lappend slots [list slot_$index $x0 [lindex $core_box 1] $x1 $top]
    }
}
set regions [concat $regions $slots]

proc region_of {x y} {
    foreach region $::regions {
        lassign $region name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return ""
}

# cells of release 1.1 by region, and the threshold voltage that most of each region's cells use
set region_cells {}
set region_vt {}
set region_vt_count {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set region [region_of $x $y]
    if {$region eq ""} {
        error "spare: [$inst getName] at $x $y stands in no bay or slot"
    }
    dict lappend region_cells $region [list $x $y]
    if {![string match TAPCELL* [$master getName]] && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        set key $region,$vt
        dict incr region_vt_count $key
        dict set region_vt $region $vt [dict get $region_vt_count $key]
    }
}
proc majority_vt {region} {
    set best R
    set count -1
    dict for {vt number} [dict get $::region_vt $region] {
        if {$number > $count} {
            set best $vt
            set count $number
        }
    }
    return $best
}

# cluster centres
# each region gets the grid of fewest clusters that keeps its farthest point within reach, nx by ny cells with a
# cluster in the middle of each
set targets {}
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best {}
    for {set nx 1} {$nx <= 8} {incr nx} {
        for {set ny 1} {$ny <= 16} {incr ny} {
            if {$width / (2.0 * $nx) + $height / (2.0 * $ny) <= $reach} {
                if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
                    set best [list $nx $ny]
                }
                break
            }
        }
    }
    lassign $best nx ny
    for {set i 0} {$i < $nx} {incr i} {
        for {set j 0} {$j < $ny} {incr j} {
            lappend targets [list $name [expr {$x0 + ($i + 0.5) * $width / $nx}] [expr {$y0 + ($j + 0.5) * $height / $ny}] grid]
        }
    }
}

# denser where late changes are likeliest: a cluster at the middle of the registers of the AHB slave, of the
# configuration synchronizers and of the output ports, and one in each half of the check unit's registers
proc register_points {names} {
    set points {}
    foreach name $names {
        set inst [$::block findInst $name]
        lassign [$inst getLocation] x y
        lappend points [list [um $x] [um $y]]
    }
    return $points
}
proc centre_of {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc unit_register_names {unit} {
    lmap cell [unit_registers $unit] {get_full_name $cell}
}

# output registers: from each res_ port back through its buffers to the flop that drives it
set output_registers {}
foreach port [$block getBTerms] {
    if {![string match res_* [$port getName]]} {
        continue
    }
    set net [$port getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "spare: no register drives [$port getName]"
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            lappend output_registers [$driver getName]
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}
set check_points [lsort -real -index 1 [register_points [unit_register_names u_check]]]
set half [expr {[llength $check_points] / 2}]
foreach {label points} [list \
        ahb [register_points [unit_register_names u_ahb_regs]] \
        configuration [register_points [unit_register_names u_config_sync]] \
        outputs [register_points $output_registers] \
        check_south [lrange $check_points 0 [expr {$half - 1}]] \
        check_north [lrange $check_points $half end]] {
    if {![llength $points]} {
        error "spare: no registers for the $label cluster"
    }
    lassign [centre_of $points] x y
    lappend targets [list [region_of $x $y] $x $y $label]
}

# clocks
# a leaf is a net of the tree that reaches register clock pins; it is ungated when the way back to its clock port
# passes buffers and inverters alone
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc leaf_root {net} {
    while {1} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [um $x] [um $y]]
    }
    if {![llength $sinks]} {
        continue
    }
    set root [leaf_root $net]
    if {$root in {clk hclk}} {
        dict lappend leaves $root [list $net $sinks]
    }
}
foreach clock {clk hclk} {
    if {![dict exists $leaves $clock]} {
        error "spare: no ungated leaf of $clock"
    }
}

# a cluster among the AHB slave's registers takes hclk, every other clk: the clock of most registers within 10 um
set register_clock {}
foreach clock {clk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend register_clock [list [um $x] [um $y] $clock]
    }
}
proc cluster_clock {x y} {
    set votes {clk 0 hclk 0}
    foreach register $::register_clock {
        lassign $register rx ry clock
        if {abs($rx - $x) + abs($ry - $y) <= 10.0} {
            dict incr votes $clock
        }
    }
    return [expr {[dict get $votes hclk] > [dict get $votes clk] ? "hclk" : "clk"}]
}

# the nearest sink of a leaf to a point, and its distance
proc leaf_distance {leaf x y} {
    set distance 1e9
    foreach sink [lindex $leaf 1] {
        set distance [expr {min($distance, abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y))}]
    }
    return $distance
}

# free sites
# a spare goes only where no cell stands and no wire or via of release 1.1 lies on M1, since the router has put
# M1 over empty sites and a cell there would short to it, and where at most one wire of 1.1 crosses on M2, so
# that the router finds M2 tracks to reach its pins
set m1 [[ord::get_db_tech] findLayer M1]
set m2 [[ord::get_db_tech] findLayer M2]
set m2_crossings {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc take_box {x0 y0 x1 y1} {
    global occupied core row_height
    for {set y [expr {($y0 - [$core yMin]) / $row_height * $row_height + [$core yMin]}]} {$y < $y1} {incr y $row_height} {
        if {$y + $row_height > $y0} {
            dict lappend occupied $y [list $x0 $x1]
        }
    }
}
set occupied {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# placement blockages: the macros' halos and the gaps between stacked macros
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set margin 36
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[$via getBottomLayer] ne $m1} {
                continue
            }
        } elseif {[$shape getTechLayer] eq $m2} {
            set box [$shape getBox]
            set y [expr {([$box yMin] - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
            dict lappend m2_crossings $y [list [$box xMin] [$box xMax]]
            continue
        } elseif {[$shape getTechLayer] ne $m1} {
            continue
        }
        set box [$shape getBox]
        take_box [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
            [expr {[$box yMax] + $margin}]
    }
}

# stretches of each row under M2 wires: under two or more for cells without M2 of their own, under any for cells
# with M2 shapes (scan flops, clock gates, XOR), which would short to them
proc crowded {intervals least} {
    global margin
    set edges {}
    foreach interval $intervals {
        lappend edges [list [expr {[lindex $interval 0] - $margin}] 1] [list [expr {[lindex $interval 1] + $margin}] -1]
    }
    set found {}
    set depth 0
    foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge x step
        set before $depth
        incr depth $step
        if {$before < $least && $depth >= $least} {
            set start $x
        } elseif {$before >= $least && $depth < $least} {
            lappend found [list $start $x]
        }
    }
    return $found
}

# free intervals of each row on the site grid, as {x0 x1} in database units
proc free_intervals {taken x0 x1 site} {
    set found {}
    set free $x0
    foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval start end
        if {$end <= $free} {
            continue
        }
        if {$start > $free} {
            set left [expr {$x0 + (($free - $x0 + $site - 1) / $site) * $site}]
            set right [expr {min($x1, $x0 + (($start - $x0) / $site) * $site)}]
            if {$right > $left} {
                lappend found [list $left $right]
            }
        }
        set free [expr {max($free, $end)}]
        if {$free >= $x1} {
            return $found
        }
    }
    set left [expr {$x0 + (($free - $x0 + $site - 1) / $site) * $site}]
    if {$x1 > $left} {
        lappend found [list $left $x1]
    }
    return $found
}

set gaps {loose {} strict {}}
set row_orient {}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set x0 [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    set x1 [expr {$x0 + [$row getSiteCount] * $site}]
    dict set row_orient $y [$row getOrient]
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set wires [expr {[dict exists $m2_crossings $y] ? [dict get $m2_crossings $y] : {}}]
    foreach {kind least} {loose 2 strict 1} {
        set free [free_intervals [concat $taken [crowded $wires $least]] $x0 $x1 $site]
        if {[llength $free]} {
            dict set gaps $kind $y [concat [expr {[dict exists $gaps $kind $y] ? [dict get $gaps $kind $y] : {}}] $free]
        }
    }
}

# masters with shapes of their own on M2
proc has_m2 {master} {
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq "M2"} {
            return 1
        }
    }
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                    return 1
                }
            }
        }
    }
    return 0
}

# a placed cell's sites leave the free intervals of both kinds
proc take_sites {y left right} {
    global gaps
    foreach kind {loose strict} {
        if {![dict exists $gaps $kind $y]} {
            continue
        }
        set kept {}
        foreach gap [dict get $gaps $kind $y] {
            lassign $gap start end
            if {$end <= $left || $start >= $right} {
                lappend kept $gap
                continue
            }
            if {$start < $left} {
                lappend kept [list $start $left]
            }
            if {$end > $right} {
                lappend kept [list $right $end]
            }
        }
        dict set gaps $kind $y $kept
    }
}

# the free place nearest a point (database units)
proc place_in_gap {cell x y} {
    global gaps row_height row_orient
    set master [$cell getMaster]
    set kind [expr {[has_m2 $master] ? "strict" : "loose"}]
    set width [$master getWidth]
    set best ""
    set cost 1e12
    dict for {row_y row_gaps} [dict get $gaps $kind] {
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$dy >= $cost} {
            continue
        }
        foreach gap $row_gaps {
            lassign $gap left right
            if {$right - $left >= $width} {
                set at [expr {min(max($x - $width / 2, $left), $right - $width)}]
                set at [expr {$left + (($at - $left) / 54) * 54}]
                set distance [expr {abs($at + $width / 2 - $x) + $dy}]
                if {$distance < $cost} {
                    set cost $distance
                    set best [list $row_y $at]
                }
            }
        }
    }
    if {$best eq ""} {
        error "spare: no free place for [$cell getName]"
    }
    lassign $best row_y at
    take_sites $row_y $at [expr {$at + $width}]
    $cell setOrient [dict get $row_orient $row_y]
    $cell setLocation $at $row_y
    $cell setPlacementStatus PLACED
}

# the cluster
# inputs tied low: flops and clock gate (data, scan input and scan enable), inverters, buffer, NORs; tied high:
# NANDs and the complex gates; the kit has no 2:1 multiplexer cell, so AO22 with a spare inverter on the select
# stands in for one
set cluster_cells {
    inv_0 INVx1 {A low}
    inv_1 INVx1 {A low}
    buf BUFx2 {A low}
    nand_0 NAND2x1 {A high B high}
    nand_1 NAND2x1 {A high B high}
    nor_0 NOR2x1 {A low B low}
    nor_1 NOR2x1 {A low B low}
    ao21 AO21x1 {A1 high A2 high B high}
    oa21 OA21x2 {A1 high A2 high B high}
    xor XOR2x1 {A high B high}
    mux AO22x1 {A1 high A2 high B1 high B2 high}
    flop_0 SDFHx1 {D low SI low SE low}
    flop_1 SDFHx1 {D low SI low SE low}
}
set gate_cell {gate ICGx1 {ENA low SE low}}

set added {}
set clusters {}
set rerouted {}
set index 0
set region_count {}
foreach target $targets {
    if {$cluster_limit > 0 && $index >= $cluster_limit} {
        break
    }
    lassign $target region x y label
    dict incr region_count $region
    set number [dict get $region_count $region]
    set name spare_${region}_[format %02d $number]
    set vt [majority_vt $region]
    set clock [cluster_clock $x $y]
    set cells $cluster_cells
    # a clock gate in every other cluster
    if {$index % 2 == 0} {
        lappend cells {*}$gate_cell
    }
    incr index

    # ties first, then the cells, each in the free place nearest the centre
    set nets {}
    foreach {value master} {high TIEHIx1 low TIELOx1} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_$vt] ${name}_tie_$value]
        set net [odb::dbNet_create $block ${name}_$value]
        [$tie findITerm [expr {$value eq "high" ? "H" : "L"}]] connect $net
        dict set nets $value $net
        lappend added $tie
        lappend rerouted $net
    }
    set members {}
    foreach {suffix master inputs} $cells {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_$vt] ${name}_$suffix]
        if {$cell eq "NULL"} {
            error "spare: cannot create ${name}_$suffix"
        }
        foreach {pin value} $inputs {
            [$cell findITerm $pin] connect [dict get $nets $value]
        }
        lappend members $cell
        lappend added $cell
    }
    foreach cell [concat [list [$block findInst ${name}_tie_high] [$block findInst ${name}_tie_low]] $members] {
        place_in_gap $cell [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    dict set clusters $name [list $region $x $y $label $clock $vt $members]
}

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# clock pins
# each cluster's flops and clock gate go on one ungated leaf of the cluster's clock, and no leaf takes more than
# three clusters (one, for a leaf of port registers, below): four on one leaf took its slew at the spares over 60 ps at TT (run 035). Pairs are taken
# shortest first, measured from the mean of the cluster's clocked cells to the leaf's nearest register
set clocked {}
dict for {name cluster} $clusters {
    set xs {}
    set ys {}
    foreach cell [lindex $cluster 6] {
        if {[$cell findITerm CLK] ne "NULL"} {
            lassign [$cell getLocation] cx cy
            lappend xs [um $cx]
            lappend ys [um $cy]
        }
    }
    dict set clocked $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set pairs {}
dict for {name cluster} $clusters {
    lassign [dict get $clocked $name] x y
    set clock [lindex $cluster 4]
    foreach leaf [dict get $leaves $clock] {
        lappend pairs [list [leaf_distance $leaf $x $y] $name [[lindex $leaf 0] getName]]
    }
}
# leaves to spare: those of the start and end registers of each group's worst path, and those of the port
# registers, since each group's figure and the port budgets count from these registers' clock. A leaf of port
# registers takes one cluster within 5 um at most; the output registers' leaf with three clusters, one 35 um away,
# cost the res_ outputs 7.8 ps (run 036)
read_spef $base_dir/eco.spef
proc path_registers {paths} {
    set found {}
    foreach path $paths {
        foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
            set name [get_full_name $point]
            if {[string first / $name] > 0} {
                lappend found [string range $name 0 [expr {[string last / $name] - 1}]]
            }
        }
    }
    return $found
}
set loop [unit_registers u_path_horizontal]
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set critical {}
foreach {min_max scene selection} [list \
        max slow {} min slow {} min fast {} max slow [list -from $loop -to $loop] \
        max slow [list -from $macro_clocks] max slow [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"]] \
        min fast [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"]] \
        max slow [list -from [get_ports px_*]] max slow [list -to [get_ports res_*]] \
        max slow [list -from [get_ports ahb_* -filter "direction == input"]] \
        min fast [list -from [get_ports ahb_* -filter "direction == input"]] \
        max slow [list -to [get_ports ahb_* -filter "direction == output"]] \
        min fast [list -to [get_ports ahb_* -filter "direction == output"]]] {
    foreach name [path_registers [find_timing_paths -path_delay $min_max -scene $scene -group_path_count 1 \
            -sort_by_slack {*}$selection]] {
        dict set critical $name 1
    }
}
set port_leaves {}
set avoided {}
set registers [port_registers]
foreach clock {clk hclk} {
    foreach leaf [dict get $leaves $clock] {
        foreach iterm [[lindex $leaf 0] getITerms] {
            set name [[$iterm getInst] getName]
            if {[dict exists $critical $name]} {
                dict set avoided [[lindex $leaf 0] getName] 1
            }
            if {[dict exists $registers $name]} {
                dict set port_leaves [[lindex $leaf 0] getName] 1
            }
        }
    }
}
puts "spare: [dict size $avoided] leaves of the groups' worst paths kept free, [dict size $port_leaves] leaves of port registers"
set leaf_of {}
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance name leaf
    set most [expr {[dict exists $port_leaves $leaf] ? 1 : 3}]
    if {[dict exists $leaf_of $name] || [dict exists $avoided $leaf] || ([dict exists $port_leaves $leaf] && $distance > 5.0) || \
            ([dict exists $taken $leaf] && [dict get $taken $leaf] >= $most)} {
        continue
    }
    dict set leaf_of $name $leaf
    dict incr taken $leaf
}

# a cluster more than 40 um from its leaf takes its clock through a buffer of its own beside its flops, since a
# branch of 90 um took the slew at their clock pins to 114.6 ps at TT (run 037)
set connections [open $report_dir/spare.clock w]
puts $connections "instance\tclock\tnet\tdistance_um"
set clock_buffers 0
dict for {name cluster} $clusters {
    lassign $cluster region x y label clock vt members
    if {![dict exists $leaf_of $name]} {
        error "spare: no free leaf of $clock for $name"
    }
    set leaf [$block findNet [dict get $leaf_of $name]]
    set sinks [lindex [lsearch -inline -index 0 [dict get $leaves $clock] $leaf] 1]
    set clocked {}
    set farthest 0.0
    foreach cell $members {
        if {[$cell findITerm CLK] ne "NULL"} {
            lappend clocked $cell
            lassign [$cell getLocation] cx cy
            set farthest [expr {max($farthest, [leaf_distance [list $leaf $sinks] [um $cx] [um $cy]])}]
        }
    }
    set net $leaf
    if {$farthest > 40.0} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] ${name}_clock_buffer]
        set xs [lmap cell $clocked {lindex [$cell getLocation] 0}]
        set ys [lmap cell $clocked {lindex [$cell getLocation] 1}]
        place_in_gap $buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $leaf
        lappend added $buffer
        lappend rerouted $net
        incr clock_buffers
        lassign [$buffer getLocation] bx by
        puts $connections "[$buffer getName]\t$clock\t[$leaf getName]\t[format %.2f [leaf_distance [list $leaf $sinks] [um $bx] [um $by]]]"
    }
    if {[lsearch -exact $rerouted $leaf] < 0} {
        lappend rerouted $leaf
    }
    foreach cell $clocked {
        lassign [$cell getLocation] cx cy
        if {$net eq $leaf} {
            set distance [leaf_distance [list $leaf $sinks] [um $cx] [um $cy]]
        } else {
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($cx - $bx) / double($dbu) + abs($cy - $by) / double($dbu)}]
        }
        [$cell findITerm CLK] connect $net
        puts $connections "[$cell getName]\t$clock\t[$net getName]\t[format %.2f $distance]"
    }
}
close $connections
global_connect

set nets_file [open $report_dir/spare.nets w]
foreach net $rerouted {
    puts $nets_file [$net getName]
}
close $nets_file

# clusters and their centres after legalization
set table [open $report_dir/spare.clusters w]
puts $table "cluster\tregion\tlabel\tclock\tvt\tcells\tx_um\ty_um"
dict for {name cluster} $clusters {
    lassign $cluster region x y label clock vt members
    set cells [concat [list [$block findInst ${name}_tie_high] [$block findInst ${name}_tie_low]] $members]
    set xs {}
    set ys {}
    foreach cell $cells {
        set box [$cell getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f" $name $region $label $clock $vt [llength $cells] \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
close $table

set regions_file [open $report_dir/spare.regions w]
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    puts $regions_file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $name $x0 $y0 $x1 $y1 [majority_vt $name]]
}
close $regions_file

# what the stage added and moved
set kinds {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]} {
        dict incr kinds [[$inst getMaster] getName]
    } elseif {[dict get $instances_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr moved
    }
}
set summary [open $report_dir/spare.summary w]
puts $summary "spare_clusters [dict size $clusters]"
puts $summary "spare_cells_added [tcl::mathop::+ 0 {*}[dict values $kinds]]"
dict for {kind count} [lsort -stride 2 $kinds] {
    puts $summary "spare_added_$kind $count"
}
puts $summary "spare_cells_moved_or_resized $moved"
puts $summary "spare_cells_removed [expr {[dict size $instances_before] + [tcl::mathop::+ 0 {*}[dict values $kinds]] - [llength [$block getInsts]]}]"
puts $summary "spare_nets_to_route [llength $rerouted]"
puts $summary "spare_clock_buffers $clock_buffers"
puts $summary "spare_leaves_with_spare_sinks [expr {[llength $rerouted] - 2 * [dict size $clusters] - $clock_buffers}]"
close $summary

write_db $flow_dir/spare_placed.odb
write_def $flow_dir/spare_placed.def
puts "spare: [dict size $clusters] clusters, [llength $added] cells, [llength $rerouted] nets to route"
