# Port cells held beside their pins

# Hold the cells on the soft-symbol and estimate ports beside their pins
# The soft-symbol pins sit at the north end of the east edge, above u_ws1, and the estimate pins at
# the north end of the west edge, above u_cb0. The port buffers go into the rows above those
# macros, which reach both the east or west edge and the north edge, so that the revised port budgets
# of the ECO are met by short wires. The rows are kept free during global placement, and the cells
# are moved there afterwards and legalized with the rest. The soft-symbol FIFO and the first flops
# behind the estimate ports are already in those rows, held there by flow/hold_fifo.tcl and
# flow/hold_estimates.tcl before the second global placement.
proc hold_port_cells {pattern wrapper} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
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
  set lowest [expr {[$macro yMax] + round($::env(MACRO_HALO) * $dbu) + $row_height}]
  set highest [expr {[$core yMax] - $row_height}]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 20 * $dbu, ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max($lowest, min($highest, ([$pin yMin] + [$pin yMax]) / 2))}]
    foreach iterm [[$bterm getNet] getITerms] {
      [$iterm getInst] setLocation $x $y
      incr moved
    }
  }
  puts "Held $moved cells on the $pattern ports beside their pins above $wrapper"
}
hold_port_cells sym_* u_ws1
hold_port_cells est_* u_cb0

# Release the held cells to the legalizer
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released held cells to the legalizer"

# Open the reserved rows to the legalizer
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0 && [$blockage getInstance] eq "NULL" && [$box yMax] == [[$block getCoreArea] yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}
