source flow/common.tcl

# a scratch database from the placed DEF, in which every wire of release 1.1 is held as a special wire, so that the
# router can neither rip up nor move it and routes the spare ties and the leaves that gained spare sinks alone
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $flow_dir/spare_placed.def
set block [ord::get_db_block]

set routed {}
set file [open $report_dir/spare.nets]
foreach name [split [string trim [read $file]] \n] {
    dict set routed $name 1
}
close $file

# branches
# a leaf that gained spare sinks keeps its wiring: its spare clock pins and the leaf's sink nearest to them go on a
# net of their own here, whose wiring is then added to the leaf's
set branches {}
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
set file [open $report_dir/spare.branches w]
dict for {leaf branch} $branches {
    puts $file "$leaf $branch"
}
close $file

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

# ties and branches are short, so the spare routing stays below V5 and leaves every layer from V5 up unchanged
set_routing_layers -signal M2-M5
global_route -verbose
set_thread_count $threads
detailed_route -output_drc $report_dir/spare_route.drc -droute_end_iter 64 -verbose 1

write_def $flow_dir/spare_scratch.def
