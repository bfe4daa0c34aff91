# Timing after the clock tree

# Read the constraints again, so that port delays count from the mean clock arrival, then repair
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
repair_timing_helper
detailed_placement
check_placement -verbose

# Join the new clock and repair buffers to the supply nets
global_connect
