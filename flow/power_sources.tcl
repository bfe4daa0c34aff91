# Supply feed points for sign-off

# Read the floorplan and print a [power] table with a feed point at each end of every met5 strap
# that spans the die, since the chip grid continues the straps only at the west and east edges.
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] / double($dbu) + 1.0}]
set east [expr {[$die xMax] / double($dbu) - 1.0}]

foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      lappend points [format {["met5", %.2f, %.2f], ["met5", %.2f, %.2f]} $west $y $east $y]
    }
  }
  if {![llength $points]} {
    utl::error FLW 50 "no met5 strap of $net_name spans the die"
  }
  puts "sources.$net_name = \[\n  [join [lsort -dictionary $points] ",\n  "],\n\]"
}
