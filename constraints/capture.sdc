# Scan capture mode

set core_period 40.0
set smp_period 40.0
set test_modes 1
set reg_period 40.0

# Select the functional path with resets and clock gates under test control
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
