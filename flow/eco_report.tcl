# ECO timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Read each corner's extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)_${corner}.spef
}

# Report on the extracted wires
puts "Timing of $::env(ECO_DB) on $::env(ECO_SPEF_STEM)_*.spef"
report_checks -path_delay max -fields {slew cap} -digits 3
report_checks -path_delay min -fields {slew cap} -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -digits 3
puts "ECO figures: setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min],\
  slew pins [sta::max_slew_violation_count], capacitance pins [sta::max_capacitance_violation_count]"
