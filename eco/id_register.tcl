source flow/corners.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1

# release that ID reads: block code, major and minor
set id_value 0x53470101

# the routed 1.0 database before fill, with its extraction
set base_dir $::env(ECO_BASE_DIR)
read_corner_libraries
read_db $base_dir/eco.odb
read_constraints
set_wire_rc -clock -layer M5
read_spef $base_dir/eco.spef
set block [ord::get_db_block]

# worst setup and hold of the AHB ports' paths
proc ahb_slacks {} {
    set inputs [get_ports ahb_* -filter "direction == input"]
    set outputs [get_ports ahb_* -filter "direction == output"]
    set slacks {}
    foreach {group option ports} [list inputs -from $inputs outputs -to $outputs] {
        foreach {check min_max scene} {setup max slow hold_ss min slow hold_ff min fast} {
            set paths [find_timing_paths $option $ports -path_delay $min_max -scene $scene -group_path_count 1 \
                -sort_by_slack]
            dict set slacks ${group}_$check [format %.1f [get_property [lindex $paths 0] slack]]
        }
    }
    return $slacks
}

set slacks_before [ahb_slacks]
set instances_before {}
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# nets of the base
proc base_net {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin is unconnected"
    }
    return $net
}

# an input port reaches the logic through its port buffer
proc port_input_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getMTerm] getMaster] getName]]} {
        error "eco: $port does not drive one port buffer"
    }
    return [base_net [[[lindex $loads 0] getInst] getName] Y]
}

# an output port is driven by its port buffer, whose input carries the value
proc port_output_buffer {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: no port buffer drives $port"
}

# a new cell, its inputs given as pin and net, and its output on a new net unless it is a spare
set added {}
proc add_cell {name master inputs {spare 0}} {
    global added
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] eco_id_$name]
    if {$cell eq "NULL"} {
        error "eco: cannot create eco_id_$name"
    }
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
    }
    lappend added $cell
    if {$spare} {
        return ""
    }
    set output [lindex [lmap iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set net [odb::dbNet_create $block eco_id_${name}_net]
    $output connect $net
    return $net
}

# a register input or port buffer input moved from its net to a new one
proc rewire {inst_name pin net} {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

global_route -start_incremental

# transfers to 0x01C
# address and size of a legal word at 0x01C, as the 1.0 decode lacked it: taken, above bit 4 zero, bits 4 to 2 all
# ones, and a legal size
set hsel [port_input_net ahb_hsel]
set hready [port_input_net ahb_hready]
set htrans [port_input_net ahb_htrans[1]]
set hresetn [port_input_net hresetn]
set hwrite [port_input_net ahb_hwrite]
foreach bit {0 2 3 4 5 6 7 8 9 10 11} {
    set haddr($bit) [port_input_net ahb_haddr[$bit]]
}
foreach bit {0 1 2} {
    set hsize($bit) [port_input_net ahb_hsize[$bit]]
}
set taken [add_cell taken AND4x1 [list A $hsel B $hready C $htrans D $hresetn]]
set word [add_cell word AND3x1 [list A $haddr(4) B $haddr(3) C $haddr(2)]]
set high_upper [add_cell high_upper OR4x1 [list A $haddr(11) B $haddr(10) C $haddr(9) D $haddr(8)]]
set high_lower [add_cell high_lower OR3x1 [list A $haddr(7) B $haddr(6) C $haddr(5)]]
set odd_half [add_cell odd_half OA21x2 [list A1 $hsize(1) A2 $haddr(0) B $hsize(0)]]
set refused [add_cell refused OR4x1 [list A $high_upper B $high_lower C $odd_half D $hsize(2)]]
set not_taken_word [add_cell not_taken_word NAND2x1 [list A $taken B $word]]
set hit [add_cell hit NOR2x1 [list A $not_taken_word B $refused]]
set miss [add_cell miss OR2x2 [list A $not_taken_word B $refused]]

# data phase and response
# the 1.0 next states answered ERROR at 0x01C; a hit now starts a read or write data phase, keeps hreadyout high
# and clears the error response
set read_hit [add_cell read_hit NOR2x1 [list A $miss B $hwrite]]
set write_hit [add_cell write_hit AND2x2 [list A $hit B $hwrite]]
set ready [[[port_output_buffer ahb_hreadyout] findITerm A] getNet]
set ready_hit [add_cell ready_hit NAND2x1 [list A $hit B $ready]]
set data_read_next [add_cell data_read_next OR2x2 [list A [base_net u_ahb_regs.data_read\$_SDFF_PP0_ D] B $read_hit]]
set data_write_next [add_cell data_write_next OR2x2 [list A [base_net u_ahb_regs.data_write\$_SDFF_PP0_ D] B $write_hit]]
set ready_next [add_cell ready_next OR2x2 [list A [base_net u_ahb_regs.ready_out\$_SDFF_PP1_ D] B $hit]]
set error_next [add_cell error_next AND2x2 [list A [base_net u_ahb_regs.error_out\$_SDFF_PP0_ D] B $ready_hit]]
rewire u_ahb_regs.data_read\$_SDFF_PP0_ D $data_read_next
rewire u_ahb_regs.data_write\$_SDFF_PP0_ D $data_write_next
rewire u_ahb_regs.ready_out\$_SDFF_PP1_ D $ready_next
rewire u_ahb_regs.error_out\$_SDFF_PP0_ D $error_next

# read data
# the registers hold their values inverted at QN; a read of index 7 selects ID
set select_inputs {}
foreach {pin register} {A data_read\$_SDFF_PP0_ B data_index[0]\$_SDFFE_PP0P_ C data_index[1]\$_SDFFE_PP0P_
                        D data_index[2]\$_SDFFE_PP0P_} {
    lappend select_inputs $pin [base_net u_ahb_regs.$register QN]
}
set not_selected [add_cell not_selected OR4x1 $select_inputs]
set selected [add_cell selected INVx3 [list A $not_selected]]

# the block code: bits that read 1 join the read data; 30 and 28 were tied low and now follow the select alone
for {set bit 16} {$bit < 32} {incr bit} {
    if {!(($id_value >> $bit) & 1)} {
        continue
    }
    set buffer [port_output_buffer ahb_hrdata[$bit]]
    set old [[$buffer findITerm A] getNet]
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [string match TIELO* [[[$driver getMTerm] getMaster] getName]]} {
        rewire [$buffer getName] A $selected
    } else {
        rewire [$buffer getName] A [add_cell read_$bit OR2x2 [list A $old B $selected]]
    }
}

# the release number: each bit has its own input, driven by a tie cell of its value, so that a later release
# changes only the wires from the ties
for {set bit 0} {$bit < 16} {incr bit} {
    set tie_net [add_cell tie_$bit [expr {($id_value >> $bit) & 1 ? "TIEHIx1" : "TIELOx1"}] {}]
    set buffer [port_output_buffer ahb_hrdata[$bit]]
    set old [[$buffer findITerm A] getNet]
    rewire [$buffer getName] A [add_cell read_$bit AO21x1 [list A1 $selected A2 $tie_net B $old]]
}

# a spare tie of each value, unconnected, for a metal-only change of the release
add_cell spare_high TIEHIx1 {} 1
add_cell spare_low TIELOx1 {} 1

# placement
# each new cell starts at the mean of the base cells it connects to, or of new cells placed so far, and is then
# legalized into free sites while every base cell stays locked
proc neighbours {cell} {
    set found {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $cell} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set place {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach cell $added {
        set xs {}
        set ys {}
        foreach other [neighbours $cell] {
            if {[lsearch -exact $added $other] < 0} {
                lassign [$other getLocation] x y
            } elseif {[dict exists $place [$other getName]]} {
                lassign [dict get $place [$other getName]] x y
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set place [$cell getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

# the spares sit beside the ties of the release number
set spare_x [lindex [dict get $place eco_id_tie_0] 0]
set spare_y [lindex [dict get $place eco_id_tie_0] 1]
dict set place eco_id_spare_high [list $spare_x $spare_y]
dict set place eco_id_spare_low [list $spare_x $spare_y]
foreach cell $added {
    $cell setLocation {*}[dict get $place [$cell getName]]
    $cell setPlacementStatus PLACED
}

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# legalize the new cells alone, every base cell locked in its place
proc legalize_new_cells {} {
    global instances_before
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $instances_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize_new_cells

# repair of the new nets only
# the base cells are held, so that repair buffers and sizes only what the ECO added; the placement estimate
# stands in for the new nets' wires, which have no extraction yet
set base_cells [get_cells -filter "name !~ eco_id_*" *]
set_dont_touch $base_cells
estimate_parasitics -placement
with_test_controls_free { repair_design }
if {[worst_slack -max] < 0.0} {
    repair_timing -setup -skip_buffer_removal
}
if {min([worst_slack -min -scene slow], [worst_slack -min -scene fast]) < 0.0} {
    repair_timing -hold
}
unset_dont_touch $base_cells
legalize_new_cells

# nets to route again: every net on a new cell, and every net whose pins changed
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set touched [string match eco_id_* [$net getName]]
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![dict exists $instances_before $name]} {
            set touched 1
            break
        }
    }
    if {$touched} {
        lappend rerouted $net
    }
}
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set_thread_count $threads
detailed_route -output_drc $report_dir/eco.drc -droute_end_iter 64 -verbose 1

save_stage eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
set slacks_after [ahb_slacks]
report_routed_timing eco
report_routed_layout eco $report_dir/eco.drc
report_clock_tree eco $report_dir/eco.summary

# what the change added and moved
set kinds {}
set moved 0
set removed 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $instances_before $name]} {
        dict incr kinds [[$inst getMaster] getName]
    } elseif {[lrange [dict get $instances_before $name] 1 2] ne [$inst getLocation]} {
        incr moved
    }
}
foreach name [dict keys $instances_before] {
    if {![dict exists $present $name]} {
        incr removed
    }
}
set summary [open $report_dir/eco.summary a]
puts $summary "eco_cells_added [tcl::mathop::+ 0 {*}[dict values $kinds]]"
dict for {kind count} $kinds {
    puts $summary "eco_added_$kind $count"
}
puts $summary "eco_cells_moved $moved"
puts $summary "eco_cells_removed $removed"
puts $summary "eco_rerouted_nets [llength $rerouted]"
dict for {key slack} $slacks_before {
    puts $summary "eco_ahb_${key}_before_ps $slack"
    puts $summary "eco_ahb_${key}_after_ps [dict get $slacks_after $key]"
}
close $summary
