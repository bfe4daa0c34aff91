# Die and core outline

set limit $::env(OUTLINE_ASPECT)
read_db $::env(OUTLINE_DB)
puts "Database $::env(OUTLINE_DB)"
if {[info exists ::env(OUTLINE_CASE)] && $::env(OUTLINE_CASE) ne ""} {
  puts "Applying $::env(OUTLINE_CASE)"
  source $::env(OUTLINE_CASE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Die and core figures
puts [format "%-6s %10s %10s %10s %10s %12s %7s" Box "x (um)" "y (um)" "Width" "Height" "Area (um2)" Aspect]
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set width [expr {[$box dx] / $dbu}]
  set height [expr {[$box dy] / $dbu}]
  if {$width <= 0 || $height <= 0} {
    puts "FAIL: the $name is empty"
    exit 1
  }
  set aspect [expr {max($width, $height) / min($width, $height)}]
  dict set figures $name [list $width $height $aspect]
  puts [format "%-6s %10.2f %10.2f %10.2f %10.2f %12.0f %7.3f" $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    $width $height [expr {$width * $height}] $aspect]
}

# Margins between die and core
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Routing margin west %.2f, east %.2f, south %.2f, north %.2f um" \
  [expr {([$core xMin] - [$die xMin]) / $dbu}] [expr {([$die xMax] - [$core xMax]) / $dbu}] \
  [expr {([$core yMin] - [$die yMin]) / $dbu}] [expr {([$die yMax] - [$core yMax]) / $dbu}]]
if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
  puts "FAIL: the core reaches outside the die"
  incr failures
}

# Macro footprints inside the core
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] / $dbu * [$box getDY] / $dbu}]
  incr macros
}
lassign [dict get $figures core] width height
puts [format "%d macros cover %.0f um2, which leaves %.0f um2 of the core for standard cells" $macros $macro_area \
  [expr {$width * $height - $macro_area}]]

# Aspect of die and core
foreach name {die core} {
  lassign [dict get $figures $name] width height aspect
  set message [format "%s aspect %.3f:1 (%.2f x %.2f um), limit %s:1" $name $aspect $width $height $limit]
  if {$aspect > $limit} {
    puts "FAIL: $message"
    incr failures
  } else {
    puts "PASS: $message"
  }
}
if {$failures} {
  puts "Outline: $failures failed"
  exit 1
}
puts "Outline: all passed"
