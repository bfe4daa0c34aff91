# Timing after the clock tree

# Balance the core clock first, since its delay cells move the mean arrival that port delays count from
set ::clock_tree_built 1
source [file join [file dirname [info script]] clock_balance.tcl]

# Read the constraints again, so that port delays count from the mean clock arrival, then repair
read_sdc $::env(SDC_SOURCE)
repair_timing_helper
detailed_placement
check_placement -verbose

# Join the new clock and repair buffers to the supply nets
global_connect
