create_clock -name clk_core -period 40.0000 [get_ports {clk_core}]
create_clock -name clk_smp -period 40.0000 [get_ports {clk_smp}]
create_clock -name clk_reg -period 40.0000 [get_ports {clk_reg}]
