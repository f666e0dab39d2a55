source flow/common.tcl
read_libraries
read_db $flow_dir/power.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# every flop becomes SDFHx1 of its own threshold; both cells give QN as the inverse of the stored bit
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped to SDFHx1"

# constraints name registers, so they are read once the flops have their new cells
read_constraints

# first placement, to stitch by
global_placement -density 0.6

# clock domains
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
}

set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $flops $port]} {
            error "flop [$inst getName] has no clock from clk or hclk"
        }
        dict lappend flops $port $inst
    }
}

# synchronizers
# a first stage is followed in its chain by its second stage, so that a chain never ends on it
# and its output feeds nothing outside the synchronizer
set first_stage_pattern *_sync.capture*
proc second_stage {block inst} {
    set name [string map {.capture .settled} [$inst getName]]
    return [$block findInst $name]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# order of a chain: the west half of its flops from north to south, then the east half back north,
# so that the chain starts and ends under its pins on the north edge
proc chain_order {members} {
    set by_x [lsort -real -index 1 [lmap inst $members {list $inst [lindex [location $inst] 0]}]]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -real -decreasing -index 1 [lmap pair [lrange $by_x 0 $half-1] {
        set inst [lindex $pair 0]
        list $inst [lindex [location $inst] 1]
    }]]
    set up [lsort -real -index 1 [lmap pair [lrange $by_x $half end] {
        set inst [lindex $pair 0]
        list $inst [lindex [location $inst] 1]
    }]]
    lmap pair [concat $down $up] {lindex $pair 0}
}

proc place_second_stages {order seconds} {
    set result {}
    foreach inst $order {
        lappend result $inst
        if {[dict exists $seconds [$inst getName]]} {
            lappend result [dict get $seconds [$inst getName]]
        }
    }
    return $result
}

# the scan output ports are driven low until now, each through its own buffer from a tie cell
proc stitch {block chain order} {
    set scan_in [[$block findBTerm scan_in\[$chain\]] getNet]
    if {$scan_in eq "NULL"} {
        set scan_in [odb::dbNet_create $block scan_in\[$chain\]]
        [$block findBTerm scan_in\[$chain\]] connect $scan_in
    }
    set previous $scan_in
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    [$buffer findITerm A] connect $previous
}

# second stages leave the flops to be cut into chains and come back behind their first stages
set seconds {}
dict for {clock members} $flops {
    foreach inst $members {
        if {[string match $first_stage_pattern [$inst getName]]} {
            dict set seconds [$inst getName] [second_stage $block $inst]
        }
    }
}
set second_names [lmap inst [dict values $seconds] {$inst getName}]
dict for {clock members} $flops {
    dict set flops $clock [lmap inst $members {
        if {[$inst getName] in $second_names} continue
        set inst
    }]
}

# sixteen chains of equal length on clk, cut west to east, and one on hclk
set clk_flops [lsort -real -index 1 [lmap inst [dict get $flops clk] {list $inst [lindex [location $inst] 0]}]]
set count [llength $clk_flops]
set chains [open $report_dir/scan.chains w]
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $count / 16}]
    set last [expr {($chain + 1) * $count / 16 - 1}]
    set members [lmap pair [lrange $clk_flops $first $last] {lindex $pair 0}]
    set order [place_second_stages [chain_order $members] $seconds]
    stitch $block $chain $order
    puts $chains "$chain clk [llength $order] [join [lmap inst $order {$inst getName}] { }]"
}
set order [place_second_stages [chain_order [dict get $flops hclk]] $seconds]
stitch $block 16 $order
puts $chains "16 hclk [llength $order] [join [lmap inst $order {$inst getName}] { }]"
close $chains

# scan_en tree
# the loads are cut by position, across x and y in turn, into as few groups as their fanout allows;
# each group gets a buffer at its centre, leaves of up to 16 enables and trunks of up to 16 leaves
proc split_by_place {items fanout axis} {
    set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
    if {$groups <= 1} {
        return [list $items]
    }
    set sorted [lsort -real -index $axis $items]
    set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
    set next [expr {3 - $axis}]
    concat [split_by_place [lrange $sorted 0 $cut-1] $fanout $next] \
        [split_by_place [lrange $sorted $cut end] $fanout $next]
}

proc buffer_tree {block net loads fanout master prefix} {
    set items [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]
    set drivers {}
    set index 0
    foreach group [split_by_place $items $fanout 1] {
        set name ${prefix}_$index
        incr index
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block ${name}_net]
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $iterm connect $branch
        }
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend drivers [$buffer findITerm A]
    }
    return $drivers
}
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set enables {}
foreach iterm [$scan_en getITerms] {
    if {[$iterm isInputSignal]} {
        lappend enables $iterm
    }
}
set leaves [buffer_tree $block $scan_en $enables 16 $buffer scan_enable_leaf]
set trunks [buffer_tree $block $scan_en $leaves 16 $buffer scan_enable_trunk]
puts "scan: scan_en drives [llength $trunks] trunk buffers and [llength $leaves] leaf buffers"

detailed_placement
save_stage scan
report_stage scan
