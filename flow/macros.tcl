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

proc round_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

# Stack the columns from the south with port-1 edges paired across the outer channels and port-0 edges across the middle one
# Orientations keep each macro's port-0 control pins on the spine side.
set columns {
  west {u_cb3 MY u_cb2 R180 u_cb1 MY u_cb0 R180}
  east {u_rb0 R0 u_rb1 MX u_ws0 R0 u_ws1 MX}
}
set big sky130_sram_2kbyte_1rw1r_32x512_8
dict for {side stack} $columns {
  set bottom [round_up $channel $row_height]
  foreach {wrapper orientation} $stack {
    set inst [find_macro $wrapper $big]
    set master [$inst getMaster]
    if {$side eq "west"} {
      set x [$core xMin]
    } else {
      set x [expr {[$core xMax] - [$master getWidth]}]
    }
    set y [expr {[$core yMin] + $bottom}]
    place_at $inst $x $y $orientation
    puts "Placed [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation"
    set top [expr {$bottom + [$master getHeight]}]
    set bottom [round_up [expr {$top + $channel}] $row_height]
  }
  set clearance [expr {([$core dy] - $top) / double($dbu)}]
  if {$clearance < $::env(MACRO_CHANNEL)} {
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
set rows_below [expr {([$core dy] - $channel - [$master getHeight]) / $row_height}]
set y [expr {[$core yMin] + $rows_below * $row_height}]
place_at $taps $x $y MX
puts "Placed [$taps getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] MX"

# Check the clearances around u_taps
set side [expr {($x - $spine_left) / double($dbu)}]
set above [expr {([$core yMax] - $y - [$master getHeight]) / double($dbu)}]
if {$side < $::env(TAPS_CLEARANCE) || $above < $::env(TAPS_CLEARANCE)} {
  utl::error FLW 3 "u_taps has $side um beside it and $above um above it"
}
puts "u_taps clearance: $side um on each side, $above um above"

# Thin out the placement in the channels so that their mouths keep routing room
# Partial blockages cover the gaps beside and above u_taps and every channel between stacked macros.
set box [$taps getBBox]
set density $::env(CHANNEL_MAX_DENSITY)
set channels [list \
  [list $spine_left [$box yMin] [$box xMin] [$core yMax]] \
  [list [$box xMax] [$box yMin] [expr {[$core xMax] - $big_width}] [$core yMax]] \
  [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $big} continue
  set lower [$inst getBBox]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ne $big} continue
    set upper [$other getBBox]
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {[$upper xMin] == [$lower xMin] && $gap > 0 && $gap < 2 * $channel} {
      lappend channels [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    }
  }
}
foreach channel_box $channels {
  set blockage [odb::dbBlockage_create $block {*}$channel_box]
  $blockage setMaxDensity $density
}
puts "Added [llength $channels] channel blockages at $density% density"
