# Global-route congestion probe

# Read the placed design and the flow's routing layers
read_db $::env(PROBE_DB)
source [file join [file dirname [info script]] global_route.tcl]
set out $::env(PROBE_OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return a macro's outline in microns by its wrapper instance
proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper/*" [$inst getName]]} {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  utl::error FLW 40 "no macro inside $wrapper"
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Move the soft-symbol pins to the north edge above u_ws1 for the ECO pin set
set pin_set $::env(PROBE_PINS)
puts "Pin set $pin_set"
if {$pin_set eq "eco"} {
  set symbol_pins {}
  set others {}
  foreach bterm [$block getBTerms] {
    if {[string match sym_* [$bterm getName]]} {
      lappend symbol_pins [$bterm getName]
    } else {
      lappend others $bterm [pin_location $bterm]
    }
  }

  # Fix every other pin so that place_pins leaves it where it is
  foreach {bterm -} $others {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }

  # Drop the edge constraints that the database keeps from pin placement
  clear_io_pin_constraints
  lassign [macro_box u_ws1] north_left - north_right -
  set_io_pin_constraint -region top:[format "%.2f-%.2f" $north_left $north_right] -pin_names $symbol_pins
  place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 -min_distance_in_tracks

  # Check that only the soft-symbol pins moved
  set moved 0
  foreach {bterm location} $others {
    if {[pin_location $bterm] ne $location} {
      incr moved
    }
  }
  if {$moved > 0} {
    utl::error FLW 41 "$moved pins outside the soft-symbol bus moved"
  }
  set die_top [[$block getDieArea] yMax]
  foreach name $symbol_pins {
    lassign [pin_location [$block findBTerm $name]] x0 - x1 y1
    if {$y1 != $die_top || $x0 < $north_left * $dbu || $x1 > $north_right * $dbu} {
      utl::error FLW 42 "$name is not on the north edge above u_ws1"
    }
  }
  puts "Moved [llength $symbol_pins] soft-symbol pins to the north edge from $north_left to $north_right um"
} elseif {$pin_set ne "base"} {
  utl::error FLW 43 "unknown pin set $pin_set, expected base or eco"
}

# Route with congestion allowed, so that the overflow can be measured
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# Find the regions from the macro outlines
lassign [macro_box u_taps] taps_left taps_bottom taps_right taps_top
lassign [macro_box u_cb0] - - spine_left west_top
lassign [macro_box u_ws1] spine_right - - east_top
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set north_depth 100
set regions [list \
  "west of u_taps" [list $spine_left $taps_bottom $taps_left $taps_top] \
  "east of u_taps" [list $taps_right $taps_bottom $spine_right $taps_top] \
  "above u_taps" [list $taps_left $taps_top $taps_right $core_top] \
  "above u_cb0" [list $core_left $west_top $spine_left $core_top] \
  "above u_ws1" [list $spine_right $east_top $core_right $core_top] \
  "north 100 um" [list $core_left [expr {$core_top - $north_depth}] $core_right $core_top]]

# Add the channel between each pair of stacked macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set wrapper [lindex [split [$inst getName] /] 0]
    lappend macros [list $wrapper {*}[macro_box $wrapper]]
  }
}
foreach column {u_cb u_rb|u_ws} {
  set stack [lsort -real -index 2 [lsearch -all -inline -regexp $macros "^($column)\[0-9\]"]]
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    lassign $lower lower_name left - right lower_top
    lassign $upper upper_name - upper_bottom - -
    lappend regions "$lower_name to $upper_name" [list $left $lower_top $right $upper_bottom]
  }
}

# Write the macro outlines and regions for the picture
set outlines [open $out/outlines.txt w]
foreach macro $macros {
  puts $outlines "macro $macro"
}
foreach {name box} $regions {
  puts $outlines "region [string map {" " _} $name] $box"
}
close $outlines

# Read the overflowing GCells from the congestion report
set cells {}
set report [open $out/congestion.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {violation type: (\w+) congestion} $line - direction]} {
    continue
  }
  if {[regexp {capacity:(\d+) usage:(\d+) overflow:(\d+)} $line - capacity usage overflow]} {
    continue
  }
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line - x0 y0 x1 y1]} {
    lappend cells [list $direction $x0 $y0 $x1 $y1 $capacity $usage $overflow]
  }
}
close $report

# Write each GCell's overflow for the picture
set overflow_map [open $out/overflow.csv w]
foreach cell $cells {
  lassign $cell - x0 y0 x1 y1 - - overflow
  puts $overflow_map [join [list $x0 $y0 $x1 $y1 $overflow] ,]
}
close $overflow_map

# Sum the overflow by region, counting a GCell whose centre is inside a macro as over the macros
lappend regions "over the macros" {}
foreach {name -} $regions {
  foreach direction {Horizontal Vertical} {
    set stats($name,$direction) {0 0 0 0.0}
  }
}
foreach cell $cells {
  lassign $cell direction x0 y0 x1 y1 capacity usage overflow
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set inside {}
  foreach macro $macros {
    lassign $macro - left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set inside "over the macros"
    }
  }
  foreach {name box} $regions {
    if {$inside ne ""} {
      if {$name ne $inside} {
        continue
      }
    } else {
      if {$box eq ""} {
        continue
      }
      lassign $box left bottom right top
      if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
        continue
      }
    }
    lassign $stats($name,$direction) count total blocked worst
    if {$capacity == 0} {
      incr blocked
    } else {
      set worst [expr {max($worst, 100.0 * $usage / $capacity)}]
    }
    set stats($name,$direction) [list [incr count] [expr {$total + $overflow}] $blocked $worst]
  }
}

# Report the overflow by region
puts [format "\nOverflowing GCells by region, [llength $cells] in all"]
puts [format "%-16s %-10s %6s %8s %10s %12s" Region Direction GCells Overflow "No track" "Worst use"]
foreach {name -} $regions {
  foreach direction {Horizontal Vertical} {
    lassign $stats($name,$direction) count total blocked worst
    puts [format "%-16s %-10s %6d %8d %10d %11.0f%%" $name $direction $count $total $blocked $worst]
  }
}

# Draw the congestion picture
puts [exec python3 [file join [file dirname [info script]] congestion_image.py] $out/overflow.csv $out/outlines.txt $out/congestion.png]
