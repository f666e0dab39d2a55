# constraints that name a port and a register which the netlist lacks, so that the hand-off SDC check must refuse them
set_units -time ps -capacitance fF
current_design sgm_engine
create_clock -name clk -period 841.7000 [get_ports {clk}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max [get_ports {px_valid px_vaild}]
set_false_path -hold -from [get_clocks {clk}] -to [get_cells {u_config_sync.u_apply_req_sync.captured$_DFF_P_}]
