# Timing at a stage

# Read one corner's libraries, the stage's database and its constraints
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(TIMING_ROUTED)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Report the worst paths and the design rule violations
puts "Timing of $::env(TIMING_DB) at $::env(TIMING_CORNER)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
