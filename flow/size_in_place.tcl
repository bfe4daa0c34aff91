# Setup repair by sizing in place on the routed database (make size)
#
# The post-route ECO rounds (flow/eco.tcl) size and buffer, legalize, and put back every resized cell
# that the legalizer moved more than ECO_MAX_DISPLACEMENT um. On run R15 the third round put back more
# than 100, and the worst path at ss kept two buf_1 cells that drive 9 and 10 loads at 1.03 and 1.15 ns
# of slew (u_regenerator/g_product[0].u_product/_0853_ and _0854_). This stage only sizes up, and
# keeps a larger master only where it fits in the free sites around the cell in its row, or where the
# cells on one side of it in the row can shift by at most SIZE_ROOM um to make room. A cell that does
# not fit gets its master back and is left alone in the next round. After each round the extracted
# wires are read again, so that no net keeps the resizer's estimate, and the resized cells' nets take
# the wires that they had (on
# R15, a first version without this gave -0.270 ns on its estimates and -0.866 ns once routed, with
# the cells of the worst path unchanged). The nets of the cells that changed or shifted are routed
# afresh.

source [file join [file dirname [info script]] eco_report.tcl]
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

log_cmd remove_fillers

# Cells of each row by their spans, after the fillers are gone
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] rx ry
  set site_width [[$row getSite] getWidth]
  dict lappend rows $ry [list $rx [expr {$rx + [$row getSiteCount] * $site_width}] $site_width]
}
set spans [dict create]
# Tie cells keep one free site on each side, the padding that flow/global_route.tcl gives them
proc note_span {inst} {
  global spans
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set pad 0
  if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
    set pad [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  }
  dict set spans [$inst getName] [list [expr {$x - $pad}] $y [expr {$x + [$master getWidth] + $pad}] [expr {$y + [$master getHeight]}]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} {
    note_span $inst
  }
}

# The free room in a cell's row, from the nearest cells on its left and right, or the row's ends
set row_cells [dict create]
set row_ys [lsort -integer [dict keys $rows]]
dict for {name span} $spans {
  lassign $span x0 y0 x1 y1
  if {[dict exists $rows $y0] && $y1 - $y0 <= [lindex $row_ys 1] - [lindex $row_ys 0]} {
    dict lappend row_cells $y0 $name
    continue
  }
  foreach y $row_ys {
    if {$y >= $y0 && $y < $y1} {
      dict lappend row_cells $y $name
    }
  }
}
proc free_room {inst} {
  global spans rows row_cells
  lassign [dict get $spans [$inst getName]] x0 y0 x1 y1
  if {![dict exists $rows $y0]} {
    return {}
  }
  # The row segment that holds the cell, since macros cut some rows in two
  set left ""
  foreach segment [dict get $rows $y0] {
    lassign $segment a b s
    if {$x0 >= $a && $x1 <= $b} {
      lassign $segment left right site
    }
  }
  if {$left eq ""} {
    return {}
  }
  foreach name [dict get $row_cells $y0] {
    if {$name eq [$inst getName]} continue
    lassign [dict get $spans $name] a0 - a1 -
    if {$a1 <= $x0 && $a1 > $left} { set left $a1 }
    if {$a0 >= $x1 && $a0 < $right} { set right $a0 }
  }
  return [list $left $right $site]
}

# Cells that may shift aside in their row: placed logic cells with no pin on a clock net
set clock_cells [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
proc movable {name} {
  global clock_cells
  set inst [[ord::get_db_block] findInst $name]
  return [expr {![dict exists $clock_cells $name] && [$inst getPlacementStatus] eq "PLACED"
    && [[$inst getMaster] getType] eq "CORE"}]
}

# Make room for a cell to take a larger width by shifting the cells on one side of it in its row, each
# by at most SIZE_ROOM um, and return the cell's new origin and the shifts {name dx}, or nothing
proc push_room {inst width side} {
  global spans rows row_cells
  set limit [expr {$::env(SIZE_ROOM) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [dict get $spans [$inst getName]] x0 y0 x1 y1
  if {![dict exists $rows $y0]} {
    return {}
  }
  set segment ""
  foreach candidate [dict get $rows $y0] {
    lassign $candidate a b
    if {$x0 >= $a && $x1 <= $b} {
      set segment $candidate
    }
  }
  if {$segment eq ""} {
    return {}
  }
  lassign $segment left right
  set others {}
  foreach name [dict get $row_cells $y0] {
    if {$name eq [$inst getName]} continue
    lassign [dict get $spans $name] a0 - a1 -
    lappend others [list $a0 $a1 $name]
  }
  set moves {}
  if {$side eq "right"} {
    set origin $x0
    set edge [expr {$x0 + $width}]
    foreach other [lsort -integer -index 0 $others] {
      lassign $other a0 a1 name
      if {$a0 < $x1} continue
      if {$a0 >= $edge} break
      set shift [expr {$edge - $a0}]
      if {$shift > $limit || ![movable $name]} {
        return {}
      }
      lappend moves [list $name $shift]
      set edge [expr {$a1 + $shift}]
    }
    if {$edge > $right} {
      return {}
    }
  } else {
    set origin [expr {$x1 - $width}]
    if {$x0 - $origin > $limit} {
      return {}
    }
    set edge $origin
    foreach other [lsort -integer -decreasing -index 1 $others] {
      lassign $other a0 a1 name
      if {$a1 > $x0} continue
      if {$a1 <= $edge} break
      set shift [expr {$a1 - $edge}]
      if {$shift > $limit || ![movable $name]} {
        return {}
      }
      lappend moves [list $name [expr {-$shift}]]
      set edge [expr {$a0 - $shift}]
    }
    if {$edge < $left} {
      return {}
    }
  }
  return [list $origin $moves]
}

# Read each corner's extracted wires again, so that the nets of cells given their masters back lose the
# resizer's estimates and those of the resized cells take their routed wires
proc reread_spef {} {
  foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)_$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}

# Hold the clock tree
set held {}
foreach net [sta::find_all_clk_nets] {
  if {[$net isSpecial]} continue
  lappend held $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend held [$iterm getInst]
    }
  }
}
set held [lsort -unique $held]
foreach object $held {
  $object setDoNotTouch 1
}

log_cmd global_route -start_incremental
est::set_parasitics_src placement
rename design_is_routed design_is_routed_flow
proc design_is_routed {args} {
  return 0
}

# Size only to masters that the flow uses
set_dont_use $::env(DONT_USE_CELLS)

set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set kept [dict create]
set shifted [dict create]
set refused {}
report_eco_figures "before sizing"
for {set round 1} {$round <= $::env(SIZE_ROUNDS)} {incr round} {
  log_cmd repair_timing -setup -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
  set back 0
  set fitted 0
  set pushes 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      error "repair_timing added $name, which sizing alone must not do"
    }
    set master [[$inst getMaster] getName]
    set before [dict get $masters_before $name]
    if {$master eq $before && ![dict exists $kept $name]} continue
    if {[dict exists $kept $name] && [dict get $kept $name] eq $master} continue
    # A new size: keep it where it fits in the row's free room
    lassign [dict get $spans $name] x0 y0 x1 y1
    set width [[$inst getMaster] getWidth]
    set room [free_room $inst]
    set fits 0
    if {[llength $room]} {
      lassign $room left right site
      if {$right - $left >= $width} {
        set x [expr {min(max($x0, $left), $right - $width)}]
        set x [expr {$left + (($x - $left) / $site) * $site}]
        if {$x + $width <= $right} {
          set fits 1
        }
      }
    }
    set pushed {}
    if {!$fits} {
      foreach side {right left} {
        set pushed [push_room $inst $width $side]
        if {[llength $pushed]} break
      }
    }
    if {$fits} {
      $inst setLocation $x $y0
      note_span $inst
      dict set kept $name $master
      incr fitted
    } elseif {[llength $pushed]} {
      lassign $pushed x moves
      foreach move $moves {
        lassign $move other dx
        set other_inst [$block findInst $other]
        lassign [$other_inst getLocation] ox oy
        $other_inst setLocation [expr {$ox + $dx}] $oy
        note_span $other_inst
        dict set shifted $other 1
      }
      $inst setLocation $x $y0
      note_span $inst
      dict set kept $name $master
      incr fitted
      incr pushes
    } else {
      set previous [expr {[dict exists $kept $name] ? [dict get $kept $name] : $before}]
      if {![$inst swapMaster [[ord::get_db] findMaster $previous]]} {
        error "could not give $name its master $previous back"
      }
      $inst setLocation $x0 $y0
      $inst setDoNotTouch 1
      lappend refused $inst
      incr back
    }
  }
  puts "Sizing round $round: $fitted cells keep a larger master in their free room ($pushes with their neighbours\
    shifted), $back get their master back"
  reread_spef
  report_eco_figures "after sizing round $round, on the extracted wires"
  if {!$back} break
}
rename design_is_routed ""
rename design_is_routed_flow design_is_routed
foreach object [concat $held $refused] {
  $object setDoNotTouch 0
}

set resized 0
dict for {name master} $kept {
  if {$master ne [dict get $masters_before $name]} {
    incr resized
    puts "Sized $name from [dict get $masters_before $name] to $master"
  }
}
puts "Sizing in place: $resized cells resized, [dict size $shifted] cells shifted aside, [llength $refused] refused for want of room"
# Legalize what the shifts may leave overlapping, with only the resized and shifted cells free
# On R15 a first version of the shifts left one overlap in u_regenerator/u_tree_i.
set free [dict create]
dict for {name master} $kept {
  dict set free $name 1
}
dict for {name -} $shifted {
  dict set free $name 1
}
set locked {}
set places [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $free [$inst getName]]} {
    dict set places [$inst getName] [$inst getLocation]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set farthest 0
set moved 0
dict for {name place} $places {
  lassign $place x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  if {$x1 != $x0 || $y1 != $y0} {
    incr moved
    set farthest [expr {max($farthest, abs($x1 - $x0) + abs($y1 - $y0))}]
  }
}
puts [format "Legalization moved %d of the %d resized and shifted cells, the farthest %.2f um" $moved [dict size $places] [um $farthest]]
check_placement -verbose

# Route afresh the nets of every cell whose master or place changed
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] eq [dict get $places_before $name]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
puts "Sizing in place: $changed cells resized or moved, [llength $nets] nets routed afresh"
log_cmd global_route -end_incremental
global_connect
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_eco $block -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUT)]_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUT)]_antennas.log
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
puts "Wrote $::env(ECO_OUT)"
