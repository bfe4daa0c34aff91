# Probe: which parasitics the ECO's timer uses for a net whose cell it resized and then put back
#
# flow/eco.tcl repairs on extracted wires, legalizes, and gives a resized cell that the legalizer moved
# more than ECO_MAX_DISPLACEMENT um its old master and place back (put_back_far_cells). Such a cell keeps
# its routed wires, so after the route its nets have the extracted parasitics again. This probe loads
# the database and extracted parasitics as the ECO does, resizes one cell through the timer, puts it
# back through the database as put_back_far_cells does, and prints the load and slack of its output at
# each step. If the last step shows a smaller load than the first, the ECO times the put-back cell
# on an estimate and not on its wires. Then repair_design runs as in the ECO, every cell that it
# resized gets its old master back, and the figures are printed before and after the extracted wires
# are read again. The cells that it added stay.

source [file join [file dirname [info script]] eco_report.tcl]
set block [ord::get_db_block]
log_cmd global_route -start_incremental
est::set_parasitics_src placement
rename design_is_routed design_is_routed_flow
proc design_is_routed {args} {
  return 0
}

set probe_cell $::env(PROBE_CELL)
set probe_master $::env(PROBE_MASTER)
set inst [$block findInst $probe_cell]
if {$inst eq "NULL"} {
  utl::error FLW 90 "no cell $probe_cell"
}
set old_master [[$inst getMaster] getName]
set out_pin [get_pins -of_objects [get_cells $probe_cell] -filter "direction == output"]

proc probe_report {title inst out_pin} {
  puts "Probe $title: [get_full_name $out_pin] on [[$inst getMaster] getName]"
  report_net -digits 4 [get_full_name [get_nets -of_objects $out_pin]]
  report_checks -path_delay max -corner slow -through $out_pin -fields {slew cap} -digits 3 -format end
  report_eco_figures $title
}

probe_report "extracted, $old_master" $inst $out_pin
log_cmd replace_cell $probe_cell $probe_master
probe_report "resized by the timer to $probe_master" $inst $out_pin
if {![$inst swapMaster [[ord::get_db] findMaster $old_master]]} {
  utl::error FLW 91 "could not give $probe_cell its master $old_master back"
}
probe_report "put back to $old_master through the database" $inst $out_pin

# Every cell that repair_design resizes, put back the same way
set masters [dict create]
foreach other [$block getInsts] {
  dict set masters [$other getName] [[$other getMaster] getName]
}
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
report_eco_figures "after repair_design"
set resized {}
foreach other [$block getInsts] {
  set name [$other getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$other getMaster] getName]} {
    lappend resized $other
  }
}
foreach other $resized {
  $other swapMaster [[ord::get_db] findMaster [dict get $masters [$other getName]]]
}
report_eco_figures "after putting back the [llength $resized] cells that repair_design resized"
# Read the extracted wires again
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)_$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
report_eco_figures "after reading the extracted wires again"
