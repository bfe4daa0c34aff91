create_clock -name clk_core -period 40.0000 [get_ports {clk_core}]
create_clock -name clk_smp -period 40.0000 [get_ports {clk_smp}]
create_clock -name clk_reg -period 40.0000 [get_ports {clk_reg}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} [get_ports {est_data[0]}]
