# Placement density map

read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bin [expr {round($::env(DENSITY_BIN) * $dbu)}]
set core [$block getCoreArea]

# Sum standard-cell area by bin, and list the macros
set area [dict create]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts [format "macro %-16s %8.1f %8.1f %8.1f %8.1f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    continue
  }
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set key "$column,$row"
  set sum [expr {[dict exists $area $key] ? [dict get $area $key] : 0.0}]
  dict set area $key [expr {$sum + $cell_area}]
  set total [expr {$total + $cell_area}]
}
puts [format "standard-cell area %.0f um2" $total]

# Print one line per row of bins, north first, a digit per bin for tenths of its area
set bin_area [expr {double($bin) * $bin / $dbu / $dbu}]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set rows [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
puts "density in tenths per [expr {$bin / double($dbu)}] um bin, blank under 5%, west on the left"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    set fill 0.0
    if {[dict exists $area "$column,$row"]} {
      set fill [expr {[dict get $area "$column,$row"] / $bin_area}]
    }
    append line [expr {$fill < 0.05 ? " " : min(9, int($fill * 10))}]
  }
  puts [format "%7.0f %s" [expr {([$core yMin] + $row * $bin) / double($dbu)}] $line]
}
