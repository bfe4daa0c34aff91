# Cell and pin dump of a database

read_db $::env(DUMP_DB)
puts "Database $::env(DUMP_DB)"
if {[info exists ::env(DUMP_CASE)] && $::env(DUMP_CASE) ne ""} {
  puts "Applying $::env(DUMP_CASE)"
  source $::env(DUMP_CASE)
}
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]

# Write each instance with its master's type, master, place and orientation
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out [join [list inst [$inst getName] [$master getType] [$master getName] {*}[$inst getLocation] [$inst getOrient]] "\t"]
}

# Write each pin box with its layer
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [join [list pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    }
  }
}

# Write the supply wiring of each special net as a sum of its shapes
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set count 0
  set sum 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr count
      set sum [expr {$sum + [$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
    }
  }
  puts $out [join [list supply [$net getName] $count $sum] "\t"]
}

close $out
puts "Wrote $::env(DUMP_FILE)"
