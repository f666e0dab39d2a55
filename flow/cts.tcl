source flow/corners.tcl
source flow/clock_report.tcl
open_corner_stage place

set block [ord::get_db_block]

# port buffers
# every switching port gets a buffer of its own, which placement under the router's aim leaves out where the
# constraints give the port's outside
buffer_ports -inputs -outputs
detailed_placement

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
}

# whether a clock net hangs from its port through buffers alone, with no clock gate above it
proc ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {![is_buffer $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# leaf buffers of a clock's register tree that hang from another buffer on an ungated branch, with that parent
proc leaf_buffers {block clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set leaf [driver_of [[$block findITerm [get_full_name $pin]] getNet]]
        if {![is_buffer $leaf] || [dict exists $found [$leaf getName]]} {
            continue
        }
        set parent [driver_of [[$leaf findITerm A] getNet]]
        if {[is_buffer $parent] && [ungated [[$parent findITerm A] getNet]]} {
            dict set found [$leaf getName] [$parent getName]
        }
    }
    return $found
}

proc clock_of_port {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} {
                return [get_full_name $clock]
            }
        }
    }
    error "no clock on port $port"
}

# macro clock pins
# the tree builder would give the SRAMs a tree of their own, balanced apart from the registers, so their
# clock pins leave the net until the register tree stands and then join it near its leaves
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}

# trees for clk and hclk
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} {*}[flow_tree_options]

# each macro gets a twin of the leaf buffer nearest its clock pin, fed from the net one level above that leaf;
# the SRAMs then see their clock one buffer ahead of the registers, which eases the 50 ps of hold that their
# inputs ask and gives the read data that buffer's delay more, without loading a leaf with the 25 fF of a clock pin;
# leaves behind a clock gate are passed over, or the SRAM would lose the cycles in which the gate is shut
set leaves {}
set index 0
dict for {name clock_net} $macro_clocks {
    set clock [clock_of_port $clock_net]
    if {![dict exists $leaves $clock]} {
        dict set leaves $clock [leaf_buffers $block $clock]
    }
    set macro_pin [[$block findInst $name] findITerm clk]
    lassign [$macro_pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e12
    dict for {leaf parent} [dict get $leaves $clock] {
        lassign [[$block findInst $leaf] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest [$block findInst $leaf]
            set feed [[[$block findInst $parent] findITerm A] getNet]
        }
    }
    set twin [odb::dbInst_create $block [$nearest getMaster] clock_macro_$index]
    set net [odb::dbNet_create $block clock_macro_${index}_net]
    $net setSigType CLOCK
    [$twin findITerm A] connect $feed
    [$twin findITerm Y] connect $net
    $macro_pin connect $net
    lassign [$nearest getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    incr index
}

# port delays now count from the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_tree cts_built

# repair
# the SRAM inputs ask 50 ps of hold, which their library states; the margin covers what wires add at extraction
hold_threshold_voltages
repair_timing -setup {*}$repair_vt
repair_timing -hold -hold_margin 5 {*}$repair_vt

# room for the hold buffers moves cells on late paths; the second pass may not take the hold buffers out again
repair_timing -setup -skip_buffer_removal {*}$repair_vt
detailed_placement
estimate_parasitics -placement

save_stage cts
report_stage cts
report_hold cts
report_clock_tree cts $report_dir/cts.summary
