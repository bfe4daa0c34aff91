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

proc repair_antennas_in_place {block} {
  set locked [lock_placed [$block getInsts]]
  log_cmd repair_antennas
  unlock $locked
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

log_cmd remove_fillers

# Note every cell's master and place, and every net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Hold the clock tree
# Its nets and the buffers and delay cells that drive them are dont_touch. The clock gates are left
# free, since the resizer stops with RSZ-3006 where it would buffer a net that feeds a dont_touch cell.
# Timing repair finds no clock cell on a data path anyway.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set held [list {*}$clock_nets]
foreach inst $clock_cells {
  set gate 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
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
puts "Held [llength $clock_nets] clock nets and [expr {[llength $held] - [llength $clock_nets]}] of their [llength $clock_cells] driving cells"

# Repair on the extracted wires
# repair_timing switches a routed block to detailed-routing parasitics, which estimate each changed net
# from its global route. The routes that the global router rebuilds from a routed database's guides
# reach only some pins of many nets (RSZ-0074), and without -start_incremental it has no routes at all
# and crashes in addDirtyNet. The changed nets are therefore estimated from Steiner trees, and the
# others keep their extracted parasitics.
log_cmd global_route -start_incremental
est::set_parasitics_src placement
rename design_is_routed design_is_routed_flow
proc design_is_routed {args} {
  return 0
}

repair_design_helper
report_worst_slack -max -digits 3

# Keep buffers, since removing one rewires routed nets on both sides of it
repair_timing_helper -setup -skip_buffer_removal
report_worst_slack -max -digits 3

repair_timing_helper -hold
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

rename design_is_routed ""
rename design_is_routed_flow design_is_routed

# Free the clock tree again, since antenna repair stops with ODB-0373 on a dont_touch net
foreach object $held {
  $object setDoNotTouch 0
}

# Legalize only the new and resized cells
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    lappend unchanged $inst
  }
}
set locked [lock_placed $unchanged]
log_cmd detailed_placement
unlock $locked
check_placement -verbose

# Strip the wires of every net whose pins changed or moved
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set changed_cells $name 1
  }
}
set stripped 0
set stripped_clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set moved 1
      break
    }
  }
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr stripped
    if {[$net getSigType] eq "CLOCK"} {
      incr stripped_clocks
    }
  }
}
set changed_clock_cells 0
foreach inst $clock_cells {
  if {[dict exists $changed_cells [$inst getName]]} {
    incr changed_clock_cells
  }
}
puts "Changed or moved [dict size $changed_cells] cells ($changed_clock_cells clock cells),\
  stripped $stripped nets for rerouting ($stripped_clocks clock nets)"
log_cmd global_route -end_incremental

# Repair antennas on the wires as they stand
# The detailed router reroutes the whole block in its first round, so repairing here saves a round of
# it. Every other cell is locked, so that the legalizer places only the diodes.
repair_antennas_in_place $block

# Route the block again
set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -verbose 1]
log_cmd detailed_route {*}$route_args

# Repair antennas and route again while any net breaks a rule
set round 0
while {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {
  incr round
  puts "Antenna repair round $round"
  repair_antennas_in_place $block
  log_cmd detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill, connect and save
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
