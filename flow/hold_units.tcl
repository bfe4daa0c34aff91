# Units held beside their pins

# Hold the soft-symbol output and the estimate input beside their pins
# The soft-symbol FIFO goes into the rows above u_ws1, which reach both the east and the north edge,
# and the estimate input into the rows above u_cb0 at the west pins, so that the revised port budgets
# are met by short wires. The cells are moved there after global placement and legalized with the
# rest. A region fence is not used: the global placer diverged with one, and the legalizer could not
# move the other cells out of a fenced strip within its displacement limit.
proc hold_in_rows {unit wrapper side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set macro {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper/*" [$inst getName]]} {
      set macro [$inst getBBox]
    }
  }
  if {$macro eq ""} {
    utl::error FLW 60 "no macro inside $wrapper"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y0 [expr {[$macro yMax] + round($::env(MACRO_HALO) * $dbu) + $row_height}]
  set y1 [$core yMax]
  if {$side eq "west"} {
    set x0 [$core xMin]
    set x1 [$macro xMax]
  } else {
    set x0 [$macro xMin]
    set x1 [$core xMax]
  }

  # Spread the unit's cells over the rows
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match "$unit/*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  set columns [expr {int(ceil(sqrt([llength $cells] * double($x1 - $x0) / ($y1 - $y0 - $row_height))))}]
  set rows [expr {int(ceil([llength $cells] / double($columns)))}]
  set index 0
  foreach inst $cells {
    set x [expr {$x0 + ($index % $columns) * ($x1 - $x0 - 10 * $dbu) / $columns}]
    set y [expr {$y0 + ($index / $columns) * ($y1 - $y0 - $row_height) / max(1, $rows)}]
    $inst setLocation $x $y
    incr index
  }
  puts [format "Held %d cells of %s in the rows above %s (%.1f to %.1f, %.1f to %.1f um)" [llength $cells] $unit $wrapper \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
hold_in_rows u_sym_out u_ws1 east
hold_in_rows u_est_in u_cb0 west
