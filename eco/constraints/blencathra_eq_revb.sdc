# Revision B port budgets

# Read after constraints/blencathra_eq.sdc. Each -max here replaces that file's value for the same
# clock, and its -min of 0 stays.

# Channel estimates on clk_core
set est_inputs [get_ports {est_valid est_last est_data[*]}]
set est_outputs [get_ports est_ready]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 6.7 $est_inputs
set_output_delay {*}$outside -max 6.7 $est_outputs

# Soft symbols on clk_core
set sym_inputs [get_ports sym_ready]
set sym_outputs [get_ports {sym_valid sym_stream sym_last sym_data[*] sym_code[*]}]
set_input_delay {*}$outside -max 7.3 $sym_inputs
set_output_delay {*}$outside -max 7.3 $sym_outputs
