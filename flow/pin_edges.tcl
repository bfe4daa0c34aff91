# Pins by edge and layer

read_db $::env(PINS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Group the pins of each bus by edge and layer
set groups {}
foreach bterm [$block getBTerms] {
  set bus [regsub {\[\d+\]$} [$bterm getName] {}]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set along $middle_y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set along $middle_y
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set along $middle_x
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set along $middle_x
    } else {
      utl::error FLW 91 "[$bterm getName] has a pin off the die edge"
    }
    dict lappend groups [list $bus $edge [$layer getName]] [expr {$along / $dbu}]
  }
}

# Print one row per bus, edge and layer, with the span of the pin centres along the edge
puts [format "%-12s %-6s %-6s %5s %9s %9s" Pins Edge Layer Count From To]
foreach key [lsort [dict keys $groups]] {
  lassign $key bus edge layer
  set places [dict get $groups $key]
  puts [format "%-12s %-6s %-6s %5d %9.2f %9.2f" $bus $edge $layer [llength $places] \
    [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
}
