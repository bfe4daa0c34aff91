# Soft-symbol FIFO above u_ws1

# Hold the FIFO beside the soft-symbol pins before the scan chains are stitched
# The FIFO goes into a block at the east end of the rows above u_ws1, beside the soft-symbol pins on
# the east edge, so that the revised port budgets of the ECO are met by short wires from its output
# register. This runs after global placement without the pins and before the scan chains are
# stitched, so that the chains, the pin order and the second global placement all see the FIFO where
# it stays. The cells are fixed (FIRM) until flow/hold_units.tcl releases them to the legalizer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Collect the cells of u_sym_out and the scan-enable buffers that serve only its flops
set fifo [lmap cell [get_cells u_sym_out/*] {sta::sta_to_db_inst $cell}]
set members [dict create]
foreach inst $fifo {
  dict set members $inst 1
}
foreach inst [$block getInsts] {
  if {![string match scan_en_buffer_* [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  set strangers [lmap load $loads {
    if {[dict exists $members $load]} continue
    set load
  }]
  if {[llength $loads] > 0 && [llength $strangers] == 0} {
    lappend fifo $inst
  }
}
set flops 0
set area 0
foreach inst $fifo {
  set master [$inst getMaster]
  if {[string match *__sdf* [$master getName]]} {
    incr flops
  }
  incr area [expr {[$master getWidth] * [$master getHeight]}]
}
if {$flops == 0} {
  utl::error FLW 62 "no flip-flop under u_sym_out"
}

# Find the rows above u_ws1, clear of its halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ws1/* [$inst getName]]} {
    set macro [$inst getBBox]
  }
}
set bottom [expr {[$macro yMax] + round($::env(MACRO_HALO) * $dbu) + $row_height}]
set top [$core yMax]

# Size the block at the placement density and as tall as the rows
set width [expr {round($area / $::env(PLACE_DENSITY) / ($top - $bottom))}]
set right [$core xMax]
set left [expr {$right - $width}]
if {$left < [$macro xMin]} {
  utl::error FLW 61 "the soft-symbol FIFO needs [expr {$width / $dbu}] um of rows above u_ws1"
}

# Return each cell's position along one axis, spread over a span by area in the order of global placement
proc spread {cells axis low high} {
  set ranked {}
  set total 0
  foreach inst $cells {
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    lappend ranked [list [lindex [$inst getLocation] $axis] $inst $area]
    incr total $area
  }
  set passed 0
  set positions [dict create]
  foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry - inst area
    dict set positions $inst [expr {$low + round(($high - $low) * double($passed) / $total)}]
    incr passed $area
  }
  return $positions
}

# Spread the FIFO over the block, keeping each cell's rank along x and along y
# Ranks rather than a scaled outline keep the order of global placement and give the legalizer an
# even spread, also where a few cells lay far from the rest.
set xs [spread $fifo 0 $left [expr {$right - 20 * $dbu}]]
set ys [spread $fifo 1 $bottom [expr {$top - $row_height}]]

# Put the cells on the soft-symbol ports at the east end, against the pins
set ported 0
foreach bterm [$block getBTerms] {
  if {![string match sym_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[dict exists $xs [$iterm getInst]]} {
      dict set xs [$iterm getInst] [expr {$right - 20 * $dbu}]
      incr ported
    }
  }
}

# Move the FIFO into the block and fix it there
foreach inst $fifo {
  $inst setLocation [dict get $xs $inst] [dict get $ys $inst]
  $inst setPlacementStatus FIRM
}
puts [format "Held %d cells of the soft-symbol FIFO (%d flip-flops, %.0f um2, %d on its ports) from %.1f to %.1f um above u_ws1" \
  [llength $fifo] $flops [expr {$area / double($dbu * $dbu)}] $ported [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
