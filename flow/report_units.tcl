# Cells by unit

# Group the standard cells by their top-level instance and write the table beside the synthesis reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set unit [string map {\\ {}} [lindex [split [$inst getName] /] 0]]
  if {$unit eq [$inst getName]} {
    set unit (top)
  }
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  dict incr cells $unit
  dict set area $unit [expr {[dict get $area $unit] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set report [open $::env(REPORTS_DIR)/synth_units.txt w]
set total_cells 0
set total_area 0.0
puts $report [format "%-24s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $cells]] {
  puts $report [format "%-24s %8d %12.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
  incr total_cells [dict get $cells $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $report [format "%-24s %8d %12.1f" total $total_cells $total_area]
close $report
puts [exec cat $::env(REPORTS_DIR)/synth_units.txt]
