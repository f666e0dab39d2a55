source flow/common.tcl

set handoff_dir $flow_dir/handoff

# read-back check of a written file, in a session of its own on the hand-off netlist and the SS libraries
if {[info exists ::env(HANDOFF_CHECK)]} {
    set sdc_file $::env(HANDOFF_CHECK)
    read_libraries
    read_verilog $handoff_dir/sgm_engine.v
    link_design sgm_engine

    # the reader only warns about an object that matches nothing, so its messages are caught and counted
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc_file} message]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    set warnings [regexp -all -line {^\[WARNING} $messages]
    if {$failed} {
        puts "handoff sdc check: $sdc_file stops the reader: $message"
        exit 1
    }
    if {$warnings} {
        puts "handoff sdc check: $sdc_file draws $warnings warnings on the hand-off netlist"
        exit 1
    }
    puts "handoff sdc check: $sdc_file reads on the hand-off netlist without a warning"
    exit
}

# the environment would override the mode and corner chosen below
unset -nocomplain ::env(SIGNOFF_MODE) ::env(SIGNOFF_CORNER)
set mode $::env(HANDOFF_MODE)
read_libraries
read_db $flow_dir/final.odb

# the typical-only SRAM views take the late derate of SS and the early one of FF, the pair that bounds both corners
set ::sdc_mode $mode
set ::flow_corner {SS FF}
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $constraints_file

file mkdir $handoff_dir
set sdc_file $handoff_dir/sgm_engine_$mode.sdc
write_sdc $sdc_file.written

# the writer's own comments give way to a header, and the units are named, so that the file reads alone
set written [open $sdc_file.written]
set lines [split [string trimright [read $written] \n] \n]
close $written
file delete $sdc_file.written
set sdc [open $sdc_file w]
puts $sdc "# constraints of sgm_engine in mode $mode, written by make handoff with flow/handoff_sdc.tcl from $constraints_file on the routed database"
puts $sdc "# the SRAM arcs carry the late derate of SS and the early derate of FF, the pair that bounds both corners"
puts $sdc "# port delays count from the clock arrival at the register that -reference_pin names, the one nearest the mean"
puts $sdc "set_units -time ps -capacitance fF"
foreach line $lines {
    if {![string match #* $line]} {
        puts $sdc $line
    }
}
close $sdc
