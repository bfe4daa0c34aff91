# Flow constraints

# Time at the functional periods with test_mode and scan_en left free, so that repair also sees the shift paths.
set core_period 13.333
set smp_period 32.552
set reg_period 40.0
set test_modes 0

source $::env(PROJECT_ROOT)/constraints/blencathra_eq.sdc

# Test controls
# test_mode and scan_en are held still in each mode and fixed by case analysis at sign-off, so the flow only bounds them to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]
