# Capture flops beside the macro pins

# Move every flop that captures a macro's read data to the rows beside its pin
# The channels between stacked macros and the rows below the columns are closed to placement, so that
# no logic pulls nets across the macros, and global placement leaves these flops in the spine. Each
# one goes back beside its dout pin, within the halo and one row, and the legalizer settles it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {round($::env(MACRO_HALO) * $dbu) + $row_height}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue

    # Step out of the macro through the edge that the pin lies on
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $gap - $row_height}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![$load isInputSignal]} continue
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "Moved $moved capture flops beside their macro pins"

# Open the closed rows again for the legalizer, which keeps the other cells where they are
set opened 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
puts "Opened $opened channel and column-end blockages"
