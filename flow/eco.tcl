# Post-route ECO

source [file join [file dirname [info script]] eco_report.tcl]
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]

proc lock_placed {insts} {
  set locked {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc place_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair antennas with the clock tree locked, and route afresh the nets of every cell moved for a diode
# The incremental global route after the diodes keeps the congestion. Without -allow_congestion it
# searches for nets near the congested cells and had not ended after 49 minutes in run R6, and with it
# one round on R6n's global route took 236 s. A round that fails removes its diodes again.
proc repair_antennas_in_place {block clock_cells} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [place_of $inst]
  }
  set locked [lock_placed [dict values $clock_cells]]
  set failed [catch {log_cmd repair_antennas -allow_congestion} message]
  unlock $locked
  if {$failed} {
    foreach inst [$block getInsts] {
      if {![dict exists $places [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    error $message
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] eq [place_of $inst]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "ECO antenna repair moved $moved cells, whose nets are routed afresh"
}

# Check that every cell that drove a clock net keeps its master and place, and every clock net its driver,
# from the clock buffers of flow/eco_clock.tcl on
proc check_clock_tree {block clock_cells clock_places} {
  set changes 0
  dict for {name inst} $clock_cells {
    if {[$block findInst $name] eq "NULL" || [dict get $clock_places $name] ne [place_of $inst]} {
      puts "FAIL: clock cell $name was resized, moved or removed"
      incr changes
    }
  }
  set nets 0
  foreach net [sta::find_all_clk_nets] {
    if {[$net isSpecial]} continue
    incr nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![dict exists $clock_cells [[$iterm getInst] getName]]} {
        puts "FAIL: [[$iterm getInst] getName] now drives clock net [$net getName]"
        incr changes
      }
    }
  }
  if {$changes} {
    error "the ECO changed the clock tree ($changes changes)"
  }
  puts "Clock tree held: [dict size $clock_cells] cells and $nets nets as routed"
}

# Route, and route again without the wires of pins that lost their access points
source [file join [file dirname [info script]] eco_route.tcl]

log_cmd remove_fillers

# Note every cell's master and place, and every net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [place_of $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Open the incremental global route, so that the router routes every net that the ECO changes
# The resizer crashes in addDirtyNet without it.
log_cmd global_route -start_incremental
est::set_parasitics_src placement

# Buffer the clock wires that the tree left too long, and note every cell's place afterwards
# A later round (ECO_CLOCK_STEP = 0) skips this: the clock buffers that the first round put beside the
# leaf buffers still drive their pins over the long wires, and would get a second buffer each.
if {![info exists ::env(ECO_CLOCK_STEP)] || $::env(ECO_CLOCK_STEP)} {
  source [file join [file dirname [info script]] eco_clock.tcl]
} else {
  puts "ECO clock step skipped: the clock tree stays as it is"
}
set clock_places [dict create]
foreach inst [$block getInsts] {
  dict set clock_places [$inst getName] [place_of $inst]
}

# Hold the clock tree
# Its nets, as the timer traces them from the clock sources, and the cells that drive them are
# dont_touch, but for the clock gates. The resizer stops with RSZ-3006 where it would buffer a net
# that feeds a dont_touch cell, so the gates' enables could not get hold buffers. The check after
# legalization makes sure that no clock cell was added, removed, resized or moved.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  if {![$net isSpecial]} {
    lappend clock_nets $net
  }
}
set clock_cells [dict create]
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set held $clock_nets
dict for {name inst} $clock_cells {
  set gate 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $clock_nets [$iterm getNet]] < 0} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend held $inst
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "Held [llength $clock_nets] clock nets and [expr {[llength $held] - [llength $clock_nets]}] of the\
  [dict size $clock_cells] cells that drive them"

# Repair on the extracted wires
# The resizer estimates the nets that it changes from Steiner trees, and the other nets keep their
# extracted parasitics. The routes that the global router rebuilds from a routed database's guides
# miss pins of some nets, on which the resizer stops with RSZ-0074 when it estimates from them, and
# repair_timing takes them whenever the block is routed, so design_is_routed answers 0 meanwhile.
rename design_is_routed design_is_routed_flow
proc design_is_routed {args} {
  return 0
}

log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
source [file join [file dirname [info script]] eco_slew.tcl]
report_eco_figures "after repair_design"

# Legalize the new and resized cells with every other cell locked
# The clock buffers that the ECO added stay where they were legalized.
# The cells in free (flow/eco_room.tcl) stay unlocked.
proc legalize_eco {block cells_before clock_cells free} {
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && ![dict exists $free $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      lappend unchanged $inst
    }
  }
  set locked [lock_placed [concat $unchanged [dict values $clock_cells]]]
  # Run the flow's own hook ahead of the legalizer, which moves new cells off the macro columns
  # The locked cells count as fixed there, so they stay.
  source_env_var_if_exists PRE_DETAIL_PLACE_TCL
  log_cmd detailed_placement
  unlock $locked
}

# Put back each resized cell that the legalizer moved farther than ECO_MAX_DISPLACEMENT um
# In the spine a larger cell finds no room beside its old place while the other cells are locked. In
# run R7 the legalizer moved 90 of the 271 resized cells more than 5 um and 45 more than 15 um
# (u_despreader/_14943_ 150 um, scan_en_buffer_93 45 um), and their nets came back from the router
# much longer: operand_i[9], whose flop moved 28 um, went from 92 to 439 fF. A cell put back has its
# old master and place, so its nets keep their wires. Returns the number put back.
proc put_back_far_cells {block cells_before} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_MAX_DISPLACEMENT) * $dbu}]
  set back 0
  set farthest 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master x y orient
    if {$master eq [[$inst getMaster] getName]} continue
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance <= $reach} continue
    set farthest [expr {max($farthest, $distance)}]
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
      utl::error FLW 84 "could not give $name its master $master back"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr back
  }
  puts [format "ECO put back %d resized cells that the legalizer moved more than %s um (farthest %.2f um)" \
    $back $::env(ECO_MAX_DISPLACEMENT) [expr {$farthest / double($dbu)}]]
  return $back
}

# Legalize until no resized cell lies far from its old place, and no new cell far from the repair's
# place while room can still be made for it
# A cell put back may overlap a new or resized cell, which the next legalization moves. Returns the
# number of resized cells put back.
source [file join [file dirname [info script]] eco_room.tcl]
set new_places [dict create]
set free_cells [dict create]
set room_tried [dict create]
set room_pinned [dict create]
proc settle_eco {block cells_before clock_cells} {
  global new_places free_cells room_tried room_pinned
  set total 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    note_new_places $block $cells_before new_places
    legalize_eco $block $cells_before $clock_cells $free_cells
    set back [put_back_far_cells $block $cells_before]
    incr total $back
    set pinned [pin_far_free_cells $block $cells_before free_cells room_pinned]
    set sent [make_room_for_new_cells $block $cells_before $clock_cells $new_places free_cells room_tried]
    if {!$back && !$sent && !$pinned} {
      report_new_places $block $cells_before $new_places $free_cells
      return $total
    }
  }
  legalize_eco $block $cells_before $clock_cells $free_cells
  report_new_places $block $cells_before $new_places $free_cells
  return $total
}

# Repair setup and hold, legalize, and repair again where cells were put back
# Buffers are kept, since removing one rewires routed nets on both sides of it.
for {set round 1} {$round <= $::env(ECO_PLACE_ROUNDS)} {incr round} {
  repair_timing_helper -setup -skip_buffer_removal
  report_eco_figures "after setup repair, round $round"
  repair_timing_helper -hold
  report_eco_figures "after hold repair, round $round"
  if {$round == 1 && [info exists ::env(ECO_CASE)] && $::env(ECO_CASE) ne ""} {
    puts "Applying $::env(ECO_CASE)"
    source $::env(ECO_CASE)
  }
  set back [settle_eco $block $cells_before $clock_cells]
  report_eco_figures "after legalization, round $round"
  if {!$back} break
}

rename design_is_routed ""
rename design_is_routed_flow design_is_routed

# Free the clock tree again, since antenna repair stops with ODB-0373 on a dont_touch net
foreach object $held {
  $object setDoNotTouch 0
}
check_placement -verbose

# Count the cells that the ECO added, resized or moved
set added 0
set resized 0
set moved 0
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne [place_of $inst]} {
    incr moved
  } else {
    continue
  }
  dict set changed_cells $name 1
}
set removed 0
dict for {name place} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO cells: $added added, $resized resized, $moved moved, $removed removed"

check_clock_tree $block $clock_cells $clock_places

# Strip the wires of every net whose pins changed or moved
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {$touched || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr stripped
  }
}
puts "ECO nets: $stripped stripped for rerouting"
log_cmd global_route -end_incremental

# Route the changed nets
# With most nets routed, the router's first rounds route only the nets without wires.
set route_args [list \
  -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUT)]_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -verbose 1]
route_eco $block {*}$route_args

# Repair antennas and route again while any net breaks a rule
# A round whose diodes found no room (DPL-0036 on gcd) ends the repair, and nets that lost their wires
# meanwhile are routed.
set round 0
while {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {
  incr round
  puts "Antenna repair round $round"
  if {[catch {repair_antennas_in_place $block $clock_cells} message]} {
    puts "ECO antenna repair round $round stopped with $message, and its diodes were removed"
    set bare 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr bare
      }
    }
    if {$bare} {
      puts "Routing $bare nets without wires"
      route_eco $block {*}$route_args
    }
    break
  }
  route_eco $block {*}$route_args
}
check_clock_tree $block $clock_cells $clock_places
check_antennas -report_file $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUT)]_antennas.log

# Fill, connect and save
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
