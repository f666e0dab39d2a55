source flow/common.tcl

set view $::env(HANDOFF_VIEW)
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

# the environment would override the functional mode and the corner of each session
unset -nocomplain ::env(SIGNOFF_MODE) ::env(SIGNOFF_CORNER)

# the tool's stamp gives way to a line that names the make target and script, so that a rebuild differs in nothing
proc label_view {file comment} {
    set input [open $file]
    set lines [split [read $input] \n]
    close $input
    if {[string match *generated-by:* [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set output [open $file w]
    puts $output $comment
    puts -nonewline $output [join $lines \n]
    close $output
}

# one corner a session, so that each timing view keeps its own delays
if {$view eq "SS" || $view eq "FF"} {
    set lib_dir $platform_dir/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        # one file a family, the earliest, as the platform's own lists give
        foreach family {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${view}_nldm_*.lib.gz]] 0]
        }
        read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${view}_nldm_*.lib]
    }
    read_liberty $lib_dir/fakeram7_256x256.lib
    read_liberty $lib_dir/fakeram_256x64.lib
    read_db $flow_dir/final.odb
    set ::flow_corner $view
    set ::clock_tree_built 1
    set ::timing_view 1
    read_constraints
    read_spef $flow_dir/final.spef
    # the database keeps the router's aim at sign-off, whose margins belong to the flow and not to the model
    flow_aim_off
    set lib_file $handoff_dir/sgm_engine_$view.lib
    write_timing_model -library_name sgm_engine_$view $lib_file
    label_view $lib_file "/* timing of sgm_engine at $view, written by make handoff with flow/handoff.tcl from the routed database */"
    exit
}

# abstract, netlist, parasitics and layout
read_libraries
read_db $flow_dir/final.odb
write_abstract_lef -bloat_occupied_layers $handoff_dir/sgm_engine.lef
label_view $handoff_dir/sgm_engine.lef "# abstract of sgm_engine, written by make handoff with flow/handoff.tcl from the routed database"
write_verilog $handoff_dir/sgm_engine.v
file copy -force $flow_dir/final.spef $handoff_dir/sgm_engine.spef
file copy -force $flow_dir/final/sgm_engine.gds $handoff_dir/sgm_engine.gds

# scan chains
# a chain is followed from scan_in through buffers and inverters to one scan input at a time, and from the
# last flop to scan_out; the SDFH flops have only QN, so each of them inverts the bit that it passes on
set block [ord::get_db_block]

proc reached_from {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName] $inversions]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $cell]} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $cell -> kind]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next [expr {$inversions + ($kind in {INV CKINV})}]
                }
            }
        }
    }
    return $found
}

# the port that drives a net through buffers, inverters and clock gates, and the inversions on the way
proc source_port {net} {
    global source_ports
    set name [$net getName]
    if {[info exists source_ports($name)]} {
        return $source_ports($name)
    }
    set result {}
    foreach bterm [$net getBTerms] {
        set result [list [$bterm getName] 0]
    }
    if {$result eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName] -> kind]} continue
            set input [$inst findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]]
            if {[$input getNet] eq "NULL"} continue
            lassign [source_port [$input getNet]] port inversions
            set result [list $port [expr {$inversions + ($kind in {INV CKINV})}]]
        }
    }
    set source_ports($name) $result
    return $result
}

set summary [open $handoff_dir/sgm_engine_scan_chains.csv w]
puts $summary "# scan chains of sgm_engine, written by make handoff with flow/handoff.tcl from the routed database"
puts $summary "# polarity tells whether scan_out gives the bit taken at scan_in length shifts before (true) or its complement (inverted)"
puts $summary "chain,clock,length,scan_in,scan_out,polarity"
set order [open $handoff_dir/sgm_engine_scan_order.csv w]
puts $order "# order of the flops in each scan chain of sgm_engine, from scan_in, written by make handoff with flow/handoff.tcl"
puts $order "chain,position,instance"
set on_chain {}
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set scan_in scan_in\[$chain\]
    set scan_out scan_out\[$chain\]
    set net [[$block findBTerm $scan_in] getNet]
    set flops {}
    set inversions 0
    set clocks {}
    while {1} {
        set reached [reached_from $net]
        set onward [lsearch -all -inline -index 0 $reached flop]
        set ends [lsearch -all -inline -exact -index 1 $reached $scan_out]
        if {[llength $onward] == 1 && [llength $ends] == 0} {
            lassign [lindex $onward 0] kind flop step
            if {[dict exists $on_chain [$flop getName]]} {
                error "chain $chain reaches [$flop getName] a second time"
            }
            dict set on_chain [$flop getName] $chain
            lappend flops $flop
            incr inversions [expr {$step + 1}]

            lassign [source_port [[$flop findITerm SE] getNet]] port enable_inversions
            if {$port ne "scan_en" || $enable_inversions % 2} {
                error "scan enable of [$flop getName] in chain $chain comes from '$port', not from scan_en"
            }
            lassign [source_port [[$flop findITerm CLK] getNet]] clock clock_inversions
            if {$clock ni {clk hclk} || $clock_inversions % 2} {
                error "[$flop getName] in chain $chain is clocked from '$clock', not by the rising edge of clk or hclk"
            }
            dict set clocks $clock 1
            set net [[$flop findITerm QN] getNet]
        } elseif {[llength $onward] == 0 && [llength $ends] == 1} {
            incr inversions [lindex $ends 0 2]
            break
        } else {
            set ports [lmap found [lsearch -all -inline -index 0 $reached port] {lindex $found 1}]
            error "chain $chain stops after [llength $flops] flops at net [$net getName], which reaches [llength $onward] scan inputs and the ports {[join $ports ", "]}"
        }
    }
    if {[dict size $clocks] != 1} {
        error "chain $chain shifts on [dict size $clocks] clocks: [dict keys $clocks]"
    }
    set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
    puts $summary [join [list $chain [dict keys $clocks] [llength $flops] $scan_in $scan_out $polarity] ,]
    set position 0
    foreach flop $flops {
        puts $order [join [list $chain [incr position] [string map {\\ ""} [$flop getName]]] ,]
    }
}
close $summary
close $order

# spare flops (release 1.2) stand outside the chains with their scan input on a tie-low cell
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_input [[$inst findITerm SI] getNet]
    set driver ""
    if {$scan_input ne "NULL"} {
        foreach iterm [$scan_input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            }
        }
    }
    if {[string match TIELO* $driver] && ![dict exists $on_chain [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
if {$scan_flops != [dict size $on_chain]} {
    error "[dict size $on_chain] of the $scan_flops scan flops lie on the $chain chains"
}
puts "handoff: $chain scan chains hold all $scan_flops scan flops; $spare_flops flops with their scan input tied low stand outside"
