# Make room beside the new cells that the legalizer moved far from where the repair put them
#
# With every unchanged cell locked, the legalizer finds no gap beside many new cells in the spine and
# moves them away. In run R8 the slew buffer g_lane[1].u_lane/u_shared/eco_slewbuf_411577, which
# eco_slew.tcl puts beside its driver, ended away from it with 14.73 ns at its input, and the hold
# buffer u_taps/hold11698 drove 289.1 fF against 100.7: the resizer sized both for the place it chose.
# A new cell that lies more than ECO_MAX_DISPLACEMENT um from that place goes back to it, and the
# unchanged cells whose places overlap a window of ECO_ROOM_WINDOW um on each side of it, in its row and
# the rows above and below, are unlocked for the next legalization, so that they shift aside. Those
# cells count as moved, and their nets are routed again.
#
# Sourced by flow/eco.tcl. The caller keeps two dicts: places, the place that the repair gave each new
# cell (note_new_places fills it before each legalization), and free, the unchanged cells unlocked.

# Note the place of every new cell that has none noted yet
proc note_new_places {block cells_before places_var} {
  upvar $places_var places
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] || [dict exists $places $name]} continue
    dict set places $name [$inst getLocation]
  }
}

# Send each far new cell back to its noted place once and unlock its neighbours
# Returns the number of cells sent back. tried holds the cells already sent back, which are not sent
# back again, since a place that is inside a macro column or a blockage has no room to make.
proc make_room_for_new_cells {block cells_before clock_cells places free_var tried_var} {
  upvar $free_var free
  upvar $tried_var tried
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_MAX_DISPLACEMENT) * $dbu}]
  set window [expr {round($::env(ECO_ROOM_WINDOW) * $dbu)}]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set far {}
  set farthest 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $tried $name] || [dict exists $clock_cells $name]} continue
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance <= $reach} continue
    set farthest [expr {max($farthest, $distance)}]
    lappend far $inst
  }
  if {![llength $far]} {
    return 0
  }
  # The windows, as rectangles, and the new cells put back
  set windows {}
  foreach inst $far {
    set name [$inst getName]
    lassign [dict get $places $name] x y
    $inst setLocation $x $y
    dict set tried $name 1
    set width [[$inst getMaster] getWidth]
    lappend windows [list [expr {$x - $window}] [expr {$y - $row_height}] \
      [expr {$x + $width + $window}] [expr {$y + 2 * $row_height}]]
  }
  # Unlock the unchanged standard cells in the windows, but no clock cell and nothing fixed
  set unlocked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict exists $free $name] || [dict exists $clock_cells $name]
        || [info exists ::room_pinned] && [dict exists $::room_pinned $name]} continue
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach w $windows {
      lassign $w wx0 wy0 wx1 wy1
      if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
        dict set free $name 1
        incr unlocked
        break
      }
    }
  }
  puts [format "ECO sent back %d new cells that the legalizer moved more than %s um (farthest %.2f um) and\
    unlocked %d cells beside them" [llength $far] $::env(ECO_MAX_DISPLACEMENT) \
    [expr {$farthest / double($dbu)}] $unlocked]
  return [llength $far]
}

# Report how far the new cells and the unlocked cells lie from their noted places
proc report_new_places {block cells_before places free} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_MAX_DISPLACEMENT) * $dbu}]
  set far 0
  set farthest 0
  set farthest_name ""
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > $reach} {
      incr far
    }
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name $name
    }
  }
  set shifted 0
  set shift_max 0
  dict for {name -} $free {
    set inst [$block findInst $name]
    lassign [dict get $cells_before $name] - x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance} {
      incr shifted
      set shift_max [expr {max($shift_max, $distance)}]
    }
  }
  puts [format "ECO new cells: %d of %d more than %s um from the repair's place (farthest %.2f um, %s);\
    %d of %d unlocked cells shifted (farthest %.2f um)" $far [dict size $places] \
    $::env(ECO_MAX_DISPLACEMENT) [expr {$farthest / double($dbu)}] $farthest_name \
    $shifted [dict size $free] [expr {$shift_max / double($dbu)}]]
}

# Put each unlocked cell that the legalizer shifted more than ECO_MAX_DISPLACEMENT um back in its old
# place and lock it from then on, so that making room moves no cell far. Returns the number put back.
proc pin_far_free_cells {block cells_before free_var pinned_var} {
  upvar $free_var free
  upvar $pinned_var pinned
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_MAX_DISPLACEMENT) * $dbu}]
  set back 0
  set farthest 0
  foreach name [dict keys $free] {
    set inst [$block findInst $name]
    lassign [dict get $cells_before $name] - x y orient
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance <= $reach} continue
    set farthest [expr {max($farthest, $distance)}]
    $inst setOrient $orient
    $inst setLocation $x $y
    dict unset free $name
    dict set pinned $name 1
    incr back
  }
  if {$back} {
    puts [format "ECO put back %d unlocked cells that the legalizer shifted more than %s um (farthest %.2f um)" \
      $back $::env(ECO_MAX_DISPLACEMENT) [expr {$farthest / double($dbu)}]]
  }
  return $back
}
