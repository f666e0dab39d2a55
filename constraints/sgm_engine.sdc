set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
}
if {$mode ni {func shift}} {
    error "no mode $mode in these constraints"
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
# synthesis keeps the units apart and names their cells with a slash; the flat layout joins the names with a dot
if {![info exists ::unit_separator]} {
    set ::unit_separator .
}

set_units -time ps -capacitance fF

# clocks
if {$mode eq "shift"} {
    set clk_period 10000.0
    set hclk_period 10000.0
} else {
    # releases 1.0 and 1.1 run clk at 841.7 ps; the fast grade's constraints (sgm_engine_fast.sdc) set its period first
    set clk_period 841.7
    if {[info exists ::grade_clk_period]} {
        set clk_period $::grade_clk_period
    }
    set hclk_period 2500.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAM models have a typical view only; flow/corner_ratios.py reads the kit's RVT flops and buffers at 1.485 times
# their TT delay at SS and 0.713 times at FF, so the late side at SS is 1.485 x 1.05 and the early side at FF 0.713 x 0.95,
# with 10% on the other side of each corner; a flow session with both corners loaded takes the late SS and early FF figures
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set corners $::env(SIGNOFF_CORNER)
} elseif {[info exists ::flow_corner]} {
    set corners $::flow_corner
} else {
    set corners SS
}
set sram_late 1.10
set sram_early 0.90
if {"SS" in $corners} {
    set sram_late 1.56
}
if {"FF" in $corners} {
    set sram_early 0.677
}
set_timing_derate -early $sram_early -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late $sram_late -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# test mode
if {$mode eq "shift"} {
    # scan shift holds both test controls high, which selects the scan inputs of every flop
    set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
    # functional operation holds both test controls low
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# drivers and loads
# the timing views leave the driver out, since it would count into every arc of the macro's model
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# pixel stream, results and reset on clk
set stream_inputs [get_ports {px_valid px_first_col px_first_row px_left[*] px_right[*] px_prior[*] px_prior_disp[*] px_prior_valid}]
set_input_delay {*}$at_clk -max 380 $stream_inputs
set_input_delay {*}$at_clk -min 0 $stream_inputs
set_input_delay {*}$at_clk -max 380 [get_ports rst_n]
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]

set result_outputs [get_ports res_*]
set_output_delay {*}$at_clk -max 420 $result_outputs
set_output_delay {*}$at_clk -min 0 $result_outputs

# AHB-Lite and reset on hclk
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$at_hclk -max 1250 $bus_inputs
set_input_delay {*}$at_hclk -min 0 $bus_inputs
set_input_delay {*}$at_hclk -max 1250 [get_ports hresetn]
set_input_delay {*}$at_hclk -min 0 [get_ports hresetn]

set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$at_hclk -max 1250 $bus_outputs
set_output_delay {*}$at_hclk -min 0 $bus_outputs

# scan ports
# chains 0 to 15 shift on clk and chain 16 on hclk; in functional operation nothing outside samples the chain ends,
# so they get a token budget of 100 ps, which keeps their paths timed
if {$mode eq "shift"} {
    set scan_input_delay 2000
    set scan_output_delay 2000
} else {
    set scan_input_delay 100
    set scan_output_delay 100
}
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_inputs [get_ports scan_in\[$chain\]]
    lappend clk_scan_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$at_clk -max $scan_input_delay $clk_scan_inputs
set_input_delay {*}$at_clk -min 0 $clk_scan_inputs
set_output_delay {*}$at_clk -max $scan_output_delay $clk_scan_outputs
set_output_delay {*}$at_clk -min 0 $clk_scan_outputs
set_input_delay {*}$at_hclk -max $scan_input_delay [get_ports {scan_in[16]}]
set_input_delay {*}$at_hclk -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$at_hclk -max $scan_output_delay [get_ports {scan_out[16]}]
set_output_delay {*}$at_hclk -min 0 [get_ports {scan_out[16]}]

# clock domain crossings
set request_sync [get_cells u_config_sync${::unit_separator}u_apply_req_sync.capture*]
set hresetn_sync [get_cells u_config_sync${::unit_separator}u_hresetn_sync.capture*]
set status_sync [get_cells u_ahb_regs${::unit_separator}u_*_sync.capture*]
set applied_set [get_cells u_ahb_regs${::unit_separator}applied*]

# apply_req reaches clk through a two-flop synchronizer; the bound keeps the first stage within one clk period of its source
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
# the request is asynchronous to clk, so its hold check means nothing
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# the ack, the reload request and the status levels reach hclk through two-flop synchronizers, bounded alike
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $status_sync
# these levels are asynchronous to hclk, so their hold checks mean nothing
set_false_path -hold -from [get_clocks clk] -to $status_sync

# the applied set enters clk without a synchronizer; the handshake holds it from before the request rises until it is
# acknowledged, and the bound makes it settle within one clk period of any change
set_max_delay $clk_period -ignore_clock_latency -from $applied_set -to [get_clocks clk]
# the handshake holds the applied set long after every copy, so no hold check applies
set_false_path -hold -from $applied_set -to [get_clocks clk]

# hresetn enters clk only through its own synchronizer; the bound adds one clk period to the port's budget
set_max_delay [expr {1250 + $clk_period}] -ignore_clock_latency -from [get_ports hresetn] -to $hresetn_sync
# hresetn is asynchronous to clk, so its hold check into the synchronizer means nothing
set_false_path -hold -from [get_ports hresetn] -to $hresetn_sync
