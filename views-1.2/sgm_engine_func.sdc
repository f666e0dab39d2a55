# constraints of sgm_engine in mode func, written by make handoff with flow/handoff_sdc.tcl from constraints/sgm_engine.sdc on the routed database
# the SRAM arcs carry the late derate of SS and the early derate of FF, the pair that bounds both corners
# port delays count from the clock arrival at the register that -reference_pin names, the one nearest the mean
set_units -time ps -capacitance fF
current_design sgm_engine
create_clock -name clk -period 841.7000 [get_ports {clk}]
set_clock_uncertainty -setup 25.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name hclk -period 2500.0000 [get_ports {hclk}]
set_clock_uncertainty -setup 75.0000 hclk
set_clock_uncertainty -hold 8.0000 hclk
set_propagated_clock [get_clocks {hclk}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[0]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[10]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[11]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[1]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[2]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[3]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[4]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[5]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[6]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[7]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[8]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[9]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hready}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hready}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hsel}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hsel}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hsize[0]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hsize[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hsize[1]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hsize[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hsize[2]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hsize[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_htrans[0]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_htrans[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_htrans[1]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_htrans[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[0]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[10]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[11]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[12]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[13]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[14]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[15]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[16]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[17]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[18]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[19]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[1]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[20]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[21]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[22]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[23]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[24]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[25]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[26]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[27]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[28]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[29]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[2]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[30]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[31]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[3]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[4]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[5]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[6]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[7]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[8]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[9]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwrite}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hwrite}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {hresetn}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {hresetn}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_first_col}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_first_col}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_first_row}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_first_row}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[0]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[10]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[11]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[12]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[13]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[14]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[15]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[16]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[17]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[18]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[19]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[1]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[20]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[21]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[22]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[23]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[2]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[3]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[4]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[5]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[6]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[7]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[8]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[9]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_left[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[0]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[10]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[11]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[12]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[13]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[14]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[15]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[16]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[17]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[18]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[19]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[1]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[20]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[21]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[22]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[23]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[2]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[3]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[4]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[5]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[6]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[7]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[8]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[9]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_disp[0]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_disp[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_disp[1]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_disp[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_disp[2]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_disp[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_disp[3]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_disp[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_disp[4]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_disp[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_disp[5]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_disp[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_valid}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_prior_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[0]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[10]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[11]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[12]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[13]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[14]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[15]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[16]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[17]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[18]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[19]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[1]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[20]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[21]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[22]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[23]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[2]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[3]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[4]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[5]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[6]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[7]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[8]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[9]}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_right[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_valid}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {px_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 100.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[0]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[10]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[11]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[12]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[13]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[14]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[15]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[16]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[17]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[18]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[19]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[1]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[20]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[21]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[22]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[23]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[24]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[25]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[26]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[27]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[28]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[29]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[2]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[30]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[31]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[3]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[4]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[5]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[6]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[7]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[8]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[9]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hrdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hreadyout}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hreadyout}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hresp}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {ahb_hresp}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_change[0]}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_change[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_change[1]}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_change[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_change[2]}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_change[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_change[3]}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_change[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_change[4]}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_change[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_change_valid}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_change_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp[0]}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp[1]}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp[2]}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp[3]}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp[4]}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp[5]}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp_valid}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_disp_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_first_col}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_first_col}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_first_row}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_first_row}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_valid}]
set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {res_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 100.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_regs.applied[13]$_DFFE_PP_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_up.d1_cost[3]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [list [get_cells {u_ahb_regs.u_ack_sync.capture$_DFF_P_}]\
           [get_cells {u_ahb_regs.u_reload_sync.capture$_DFF_P_}]\
           [get_cells {u_ahb_regs.u_status_sync.capture[0]$_DFF_P_}]\
           [get_cells {u_ahb_regs.u_status_sync.capture[1]$_DFF_P_}]\
           [get_cells {u_ahb_regs.u_status_sync.capture[2]$_DFF_P_}]\
           [get_cells {u_ahb_regs.u_status_sync.capture[3]$_DFF_P_}]] 841.7000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {hclk}]\
    -to [get_cells {u_config_sync.u_apply_req_sync.capture$_DFF_P_}] 841.7000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_ahb_regs.applied[0]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[10]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[11]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[12]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[13]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[14]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[15]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[16]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[17]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[18]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[19]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[1]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[20]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[21]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[22]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[23]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[24]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[25]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[26]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[27]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[28]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[29]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[2]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[30]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[31]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[32]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[33]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[34]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[35]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[36]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[37]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[38]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[39]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[3]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[40]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[41]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[42]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[43]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[44]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[45]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[46]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[47]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[48]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[49]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[4]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[50]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[51]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[52]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[53]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[54]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[55]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[56]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[57]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[58]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[59]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[5]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[60]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[61]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[62]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[6]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[7]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[8]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[9]$_DFFE_PP_}]]\
    -to [get_clocks {clk}] 841.7000
set_max_delay -ignore_clock_latency\
    -from [get_ports {hresetn}]\
    -to [get_cells {u_config_sync.u_hresetn_sync.capture$_DFF_P_}] 2091.7000
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_cells {u_ahb_regs.u_ack_sync.capture$_DFF_P_}]\
           [get_cells {u_ahb_regs.u_reload_sync.capture$_DFF_P_}]\
           [get_cells {u_ahb_regs.u_status_sync.capture[0]$_DFF_P_}]\
           [get_cells {u_ahb_regs.u_status_sync.capture[1]$_DFF_P_}]\
           [get_cells {u_ahb_regs.u_status_sync.capture[2]$_DFF_P_}]\
           [get_cells {u_ahb_regs.u_status_sync.capture[3]$_DFF_P_}]]
set_false_path -hold\
    -from [get_clocks {hclk}]\
    -to [get_cells {u_config_sync.u_apply_req_sync.capture$_DFF_P_}]
set_false_path -hold\
    -from [list [get_cells {u_ahb_regs.applied[0]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[10]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[11]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[12]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[13]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[14]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[15]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[16]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[17]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[18]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[19]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[1]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[20]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[21]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[22]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[23]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[24]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[25]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[26]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[27]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[28]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[29]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[2]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[30]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[31]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[32]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[33]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[34]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[35]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[36]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[37]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[38]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[39]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[3]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[40]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[41]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[42]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[43]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[44]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[45]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[46]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[47]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[48]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[49]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[4]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[50]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[51]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[52]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[53]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[54]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[55]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[56]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[57]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[58]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[59]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[5]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[60]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[61]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[62]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[6]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[7]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[8]$_DFFE_PP_}]\
           [get_cells {u_ahb_regs.applied[9]$_DFFE_PP_}]]\
    -to [get_clocks {clk}]
set_false_path -hold\
    -from [get_ports {hresetn}]\
    -to [get_cells {u_config_sync.u_hresetn_sync.capture$_DFF_P_}]
set_load -pin_load 4.0000 [get_ports {ahb_hreadyout}]
set_load -pin_load 4.0000 [get_ports {ahb_hresp}]
set_load -pin_load 4.0000 [get_ports {res_change_valid}]
set_load -pin_load 4.0000 [get_ports {res_disp_valid}]
set_load -pin_load 4.0000 [get_ports {res_first_col}]
set_load -pin_load 4.0000 [get_ports {res_first_row}]
set_load -pin_load 4.0000 [get_ports {res_valid}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[31]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[30]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[29]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[28]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[27]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[26]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[25]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[24]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[23]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[22]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[21]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[20]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[19]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[18]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[17]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[16]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[15]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[14]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[13]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[12]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[11]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[10]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[9]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[8]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[7]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[6]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[5]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[4]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[3]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[2]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[1]}]
set_load -pin_load 4.0000 [get_ports {ahb_hrdata[0]}]
set_load -pin_load 4.0000 [get_ports {res_change[4]}]
set_load -pin_load 4.0000 [get_ports {res_change[3]}]
set_load -pin_load 4.0000 [get_ports {res_change[2]}]
set_load -pin_load 4.0000 [get_ports {res_change[1]}]
set_load -pin_load 4.0000 [get_ports {res_change[0]}]
set_load -pin_load 4.0000 [get_ports {res_disp[5]}]
set_load -pin_load 4.0000 [get_ports {res_disp[4]}]
set_load -pin_load 4.0000 [get_ports {res_disp[3]}]
set_load -pin_load 4.0000 [get_ports {res_disp[2]}]
set_load -pin_load 4.0000 [get_ports {res_disp[1]}]
set_load -pin_load 4.0000 [get_ports {res_disp[0]}]
set_load -pin_load 4.0000 [get_ports {scan_out[16]}]
set_load -pin_load 4.0000 [get_ports {scan_out[15]}]
set_load -pin_load 4.0000 [get_ports {scan_out[14]}]
set_load -pin_load 4.0000 [get_ports {scan_out[13]}]
set_load -pin_load 4.0000 [get_ports {scan_out[12]}]
set_load -pin_load 4.0000 [get_ports {scan_out[11]}]
set_load -pin_load 4.0000 [get_ports {scan_out[10]}]
set_load -pin_load 4.0000 [get_ports {scan_out[9]}]
set_load -pin_load 4.0000 [get_ports {scan_out[8]}]
set_load -pin_load 4.0000 [get_ports {scan_out[7]}]
set_load -pin_load 4.0000 [get_ports {scan_out[6]}]
set_load -pin_load 4.0000 [get_ports {scan_out[5]}]
set_load -pin_load 4.0000 [get_ports {scan_out[4]}]
set_load -pin_load 4.0000 [get_ports {scan_out[3]}]
set_load -pin_load 4.0000 [get_ports {scan_out[2]}]
set_load -pin_load 4.0000 [get_ports {scan_out[1]}]
set_load -pin_load 4.0000 [get_ports {scan_out[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.6770 [get_lib_cells {fakeram7_256x256/fakeram7_256x256}]
set_timing_derate -cell_delay -late 1.5600 [get_lib_cells {fakeram7_256x256/fakeram7_256x256}]
set_timing_derate -cell_delay -early 0.6770 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.5600 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
