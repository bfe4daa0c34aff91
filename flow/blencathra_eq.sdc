# Flow constraints

# Time at the functional periods with test_mode and scan_en left free, so that repair also sees the shift paths.
set mode flow
set core_period 13.333
set smp_period 32.552
set reg_period 40.0

source $::env(PROJECT_ROOT)/constraints/blencathra_eq.sdc
