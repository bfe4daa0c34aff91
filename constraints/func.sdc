# Functional mode

set core_period 13.333
set smp_period 32.552
set test_modes 0
set reg_period 40.0

# Hold the test controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
