# Revision B pin edges

read_db $::env(PINS_DB)
puts "Database $::env(PINS_DB)"
if {[info exists ::env(PINS_CASE)] && $::env(PINS_CASE) ne ""} {
  puts "Applying $::env(PINS_CASE)"
  source $::env(PINS_CASE)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set results {}

# Find the east column's top macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ws1/* [$inst getName]]} {
    set macro [$inst getBBox]
  }
}

# Note each pin's edge and layers, and check the soft symbols against the north edge above u_ws1
set misplaced 0
set symbols 0
set layers [dict create]
set boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    puts "FAIL: $name is not placed"
    incr misplaced
    continue
  }
  set box [$bterm getBBox]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "other"}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict lappend layers $side [[$shape getTechLayer] getName]
      lappend boxes [list $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {![string match sym_* $name]} {
    if {$side eq "north"} {
      puts "FAIL: $name is on the north edge, which only the soft symbols take"
      incr misplaced
    }
    continue
  }
  incr symbols
  if {$side ne "north" || [$box xMin] < [$macro xMin] || [$box xMax] > [$macro xMax]} {
    puts [format "FAIL: %s at (%.2f, %.2f) um is not on the north edge above u_ws1 (x %.2f to %.2f um)" $name \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$macro xMin] / $dbu}] [expr {[$macro xMax] / $dbu}]]
    incr misplaced
  }
}
lappend results [expr {$symbols == 40 && $misplaced == 0}] "the $symbols soft-symbol pins lie on the north edge above u_ws1, and no other pin does ($misplaced misplaced)"

# Compare the north edge's layers with the south edge's
foreach side {north south} {
  set used($side) [expr {[dict exists $layers $side] ? [lsort -unique [dict get $layers $side]] : {}}]
}
lappend results [expr {[llength $used(north)] && $used(north) eq $used(south)}] "north pins on $used(north), as the south pins on $used(south)"

# Look for pins that overlap on one layer
set overlaps 0
set sorted [lsort -integer -index 2 $boxes]
for {set i 0} {$i < [llength $sorted]} {incr i} {
  lassign [lindex $sorted $i] name layer x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $sorted]} {incr j} {
    lassign [lindex $sorted $j] other other_layer ox0 oy0 ox1 oy1
    if {$ox0 >= $x1} break
    if {$other ne $name && $other_layer eq $layer && $oy0 < $y1 && $oy1 > $y0} {
      puts "FAIL: $name and $other overlap on $layer"
      incr overlaps
    }
  }
}
lappend results [expr {$overlaps == 0}] "no two pins overlap ($overlaps pairs do)"

# Report the three rules
set failures 0
foreach {passed message} $results {
  puts "[expr {$passed ? "PASS" : "FAIL"}]: $message"
  incr failures [expr {!$passed}]
}
if {$failures} {
  puts "PIN EDGES FAIL: $failures failed"
  exit 1
}
puts "PIN EDGES PASS"
