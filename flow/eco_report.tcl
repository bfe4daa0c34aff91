# ECO timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Read each corner's extracted wires
# The divider comes from the SPEF header, which eco_extract.tcl sets to | where flat names hold slashes.
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)_$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  log_cmd read_spef -corner $corner $spef
  sta::set_path_divider /
}
report_parasitic_annotation

# Report setup at the slow corner, hold at the fast one, and the electrical limits
proc report_eco_figures {title} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "ECO figures %s: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast),\
    setup endpoints %d, hold endpoints %d, slew pins %d, capacitance pins %d" $title \
    [expr {min(0, [sta::worst_slack_scene $slow max]) * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    [expr {min(0, [sta::worst_slack_scene $fast min]) * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

puts "Timing of $::env(ECO_DB) on $::env(ECO_SPEF_STEM)_*.spef"
report_checks -path_delay max -corner slow -fields {slew cap} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap} -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
report_eco_figures $::env(ECO_SPEF_STEM)
