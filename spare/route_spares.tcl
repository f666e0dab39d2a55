source flow/common.tcl

# a scratch database from a DEF, in which every wire but those of the pass is held as a special wire, so that the
# router can neither rip up nor move it: the ties first, from the placed DEF, then the branches of the leaves that
# gained spare sinks, from the ties' scratch DEF
set pass $::env(SPARE_ROUTE_PASS)
set source [dict get {ties spare_placed branches spare_scratch_ties} $pass]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $flow_dir/$source.def
set block [ord::get_db_block]

set routed {}
set file [open $report_dir/spare.nets]
foreach name [split [string trim [read $file]] \n] {
    if {[string match spare_* $name] == ($pass eq "ties")} {
        dict set routed $name 1
    }
}
close $file

# branches
# a leaf that gained spare sinks keeps its wiring: its spare clock pins and the leaf's sink nearest to them go on a
# net of their own here, whose wiring is then added to the leaf's
set branches {}
set obstructions 0
dict for {name unused} $routed {
    set net [$block findNet $name]
    if {[string match spare_* $name]} {
        continue
    }
    set spares {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match spare_* [[$iterm getInst] getName]]} {
            lappend spares $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {![llength $spares]} {
        error "spare: $name has no spare sink"
    }
    set xs {}
    set ys {}
    foreach iterm $spares {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set anchor ""
    set distance 1e12
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $cx) + abs($y - $cy) < $distance} {
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            set anchor $iterm
        }
    }
    # the router keeps a new V1 on the anchor pin clear of the leaf's V1 there by edge spacing alone, and the
    # kit's rule on the corners of two V1 cuts failed three times (run 035), so a V1 obstruction 60 nm wider than
    # each of the leaf's vias on that pin keeps the branch's via away from it
    set pin_box [$anchor getBBox]
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
            if {[$box xMax] < [$pin_box xMin] || [$box xMin] > [$pin_box xMax] || [$box yMax] < [$pin_box yMin] || \
                    [$box yMin] > [$pin_box yMax]} {
                continue
            }
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer V1] [expr {[$box xMin] - 60}] \
                [expr {[$box yMin] - 60}] [expr {[$box xMax] + 60}] [expr {[$box yMax] + 60}]
            incr obstructions
        }
    }

    set branch [odb::dbNet_create $block ${name}_spare_branch]
    $branch setSigType CLOCK
    foreach iterm [concat $spares [list $anchor]] {
        $iterm disconnect
        $iterm connect $branch
    }
    dict set branches $name [$branch getName]
    dict unset routed $name
    dict set routed [$branch getName] 1
}
if {$pass eq "branches"} {
    puts "spare: $obstructions V1 obstructions about the leaves' vias on the anchor pins"
    set file [open $report_dir/spare.branches w]
    dict for {leaf branch} $branches {
        puts $file "$leaf $branch"
    }
    close $file
}

# held wires
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $routed [$net getName]]} {
        continue
    }
    # nets without a wire (one pin) are held as well, or global routing would take them up
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "spare: $held nets held as special wires ($boxes shapes), [dict size $routed] nets to route, [dict size $branches] of them branches of leaves"

# the spare routing stays below V5 and leaves every layer from V5 up unchanged; a branch runs on M4 and M5 alone
# outside its pins, since one of 39 um on M2 and M3 took the spares' clock slew to 61.2 ps at TT (run 035)
set_routing_layers -signal [dict get {ties M2-M5 branches M4-M5} $pass]
global_route -verbose
set_thread_count $threads
detailed_route -output_drc $report_dir/spare_route_$pass.drc -droute_end_iter 64 -verbose 1

write_def $flow_dir/spare_scratch_$pass.def
