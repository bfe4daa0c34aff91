# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

# Find a macro by its wrapper instance and its master
proc find_macro {wrapper master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$wrapper/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "expected one $master inside $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro with the lower-left corner of its outline at x y
proc place_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Return how far an edge at a position reaches into the GCell that it cuts
# The global router gives a GCell only the tracks beside a macro, so an edge that cuts deep into a
# GCell leaves the pins along it almost no room. Edges are therefore kept near a GCell boundary.
set gcell [expr {round($::env(GCELL_SIZE) * $dbu)}]
proc cover_below {position} {
  return [expr {$position % $::gcell}]
}
proc cover_above {position} {
  return [expr {($::gcell - $position % $::gcell) % $::gcell}]
}

# Find the lowest bottom edge at or above a position for a macro of a height, with both of its
# horizontal edges cutting the least into their GCells
proc aligned_bottom {lowest height} {
  set best_residue 0
  set best_cover $::gcell
  for {set residue 0} {$residue < $::gcell} {incr residue 10} {
    set cover [expr {max([cover_above $residue], [cover_below [expr {$residue + $height}]])}]
    if {$cover < $best_cover} {
      set best_cover $cover
      set best_residue $residue
    }
  }
  set bottom [expr {$lowest - $lowest % $::gcell + $best_residue}]
  if {$bottom < $lowest} {
    incr bottom $::gcell
  }
  return $bottom
}

# Stack the columns from the south with port-1 edges paired across the outer channels and port-0 edges across the middle one
# Orientations keep each macro's port-0 control pins on the spine side.
set columns {
  west {u_cb3 MY u_cb2 R180 u_cb1 MY u_cb0 R180}
  east {u_rb0 R0 u_rb1 MX u_ws0 R0 u_ws1 MX}
}
set big sky130_sram_2kbyte_1rw1r_32x512_8
set end_rows [expr {round($::env(MACRO_END) * $dbu)}]
set cover_limit [expr {round($::env(MACRO_EDGE_COVER) * $dbu)}]
dict for {side stack} $columns {
  set lowest [expr {[$core yMin] + $end_rows}]
  set widths $::env(MACRO_CHANNELS_[string toupper $side])
  foreach {wrapper orientation} $stack {
    set inst [find_macro $wrapper $big]
    set master [$inst getMaster]
    if {$side eq "west"} {
      set x [$core xMin]
      set spine_edge [cover_below [expr {$x + [$master getWidth]}]]
    } else {
      set x [expr {[$core xMax] - [$master getWidth]}]
      set spine_edge [cover_above $x]
    }
    set y [aligned_bottom $lowest [$master getHeight]]
    place_at $inst $x $y $orientation
    set top [expr {$y + [$master getHeight]}]
    puts [format "Placed %s at %.2f %.2f %s, edges cut %.2f, %.2f and %.2f um into their GCells (south, north, spine side)" \
      [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation \
      [expr {[cover_above $y] / double($dbu)}] [expr {[cover_below $top] / double($dbu)}] [expr {$spine_edge / double($dbu)}]]
    if {max([cover_above $y], [cover_below $top], $spine_edge) > $cover_limit} {
      utl::error FLW 4 "[$inst getName] cuts more than $::env(MACRO_EDGE_COVER) um into a GCell"
    }
    set width [lindex $widths 0]
    set widths [lrange $widths 1 end]
    if {$width ne "" && $width < $::env(MACRO_CHANNEL)} {
      utl::error FLW 5 "$side channel above [$inst getName] asks for $width um, less than $::env(MACRO_CHANNEL)"
    }
    set lowest [expr {$top + round(($width eq "" ? 0 : $width) * $dbu)}]
  }
  set clearance [expr {([$core yMax] - $top) / double($dbu)}]
  if {$clearance < $::env(MACRO_END)} {
    utl::error FLW 2 "$side column leaves $clearance um above its top macro"
  }
}

# Put u_taps at the north end of the spine with its read port facing south
set taps [find_macro u_taps sky130_sram_1kbyte_1rw1r_32x256_8]
set master [$taps getMaster]
set big_width [[[find_macro u_cb0 $big] getMaster] getWidth]
set spine_left [expr {[$core xMin] + $big_width}]
set spine_width [expr {[$core dx] - 2 * $big_width}]
set x [expr {$spine_left + ($spine_width - [$master getWidth]) / 2 / $site_width * $site_width}]
# Keep its north edge, which faces the narrow channel, near a GCell boundary
set highest_top [expr {[$core yMax] - round($::env(TAPS_CLEARANCE) * $dbu)}]
set top [expr {$highest_top - max(0, [cover_below $highest_top] - $cover_limit)}]
set y [expr {$top - [$master getHeight]}]
place_at $taps $x $y MX
puts "Placed [$taps getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] MX"

# Check the clearances around u_taps
set side [expr {($x - $spine_left) / double($dbu)}]
set above [expr {([$core yMax] - $y - [$master getHeight]) / double($dbu)}]
if {$side < $::env(TAPS_CLEARANCE) || $above < $::env(TAPS_CLEARANCE)} {
  utl::error FLW 3 "u_taps has $side um beside it and $above um above it"
}
puts "u_taps clearance: $side um on each side, $above um above"

# Thin out the placement in the gaps beside and above u_taps so that their mouths keep routing room
set box [$taps getBBox]
set density $::env(CHANNEL_MAX_DENSITY)
set gaps [list \
  [list $spine_left [$box yMin] [$box xMin] [$core yMax]] \
  [list [$box xMax] [$box yMin] [expr {[$core xMax] - $big_width}] [$core yMax]] \
  [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]]
foreach gap $gaps {
  set blockage [odb::dbBlockage_create $block {*}$gap]
  $blockage setMaxDensity $density
}
puts "Added [llength $gaps] blockages at $density% density beside and above u_taps"

# Close each channel between stacked macros, and the rows below each column, to placement
# Cells placed in a channel pulled nets straight across the neighbouring macros, where no track is
# free. The rows below a column are a dead end that opens only toward the spine, and the logic that
# the placer put there routed across u_cb3 and u_rb0 (run G13). flow/capture_flops.tcl puts the
# read-data flops back beside their pins after global placement.
set channels 0
set ends 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $big} continue
  set upper [$inst getBBox]
  set floor [$core yMin]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ne $big} continue
    set lower [$other getBBox]
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {[$upper xMin] == [$lower xMin] && $gap > 0 && $gap < 2 * $channel} {
      set floor [$lower yMax]
    }
  }
  odb::dbBlockage_create $block [$upper xMin] $floor [$upper xMax] [$upper yMin]
  if {$floor == [$core yMin]} {
    incr ends
  } else {
    incr channels
  }
}
puts "Closed $channels channels and the rows below $ends column ends to placement"

# Keep the rows above u_cb0 and u_ws1 free for the port cells and the soft-symbol FIFO
# flow/hold_fifo.tcl and flow/hold_units.tcl move those cells there, and hold_units.tcl removes these blockages.
foreach wrapper {u_cb0 u_ws1} {
  set macro [[find_macro $wrapper $big] getBBox]
  set blockage [odb::dbBlockage_create $block [$macro xMin] [$macro yMax] [$macro xMax] [$core yMax]]
  puts "Reserved the rows above $wrapper for the port cells"
}
