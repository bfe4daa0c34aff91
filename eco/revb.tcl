# Revision B ECO on revision A's routed database

# Read both corners, the database and revision B's constraints
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
puts "Database $::env(ECO_INPUT)"
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)

proc pin_box {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Report the worst setup and hold slack of each port group, and return the worst of all
proc report_ports {title} {
  puts "Port paths $title"
  puts [format "  %-22s %10s %10s" Ports "Setup (ns)" "Hold (ns)"]
  set worst {setup 1e9 hold 1e9}
  foreach {name ports} {
    "est inputs" {est_valid est_last est_data[*]}
    "est_ready" {est_ready}
    "sym_ready" {sym_ready}
    "sym outputs" {sym_valid sym_stream sym_last sym_data[*] sym_code[*]}
  } {
    set ports [get_ports $ports]
    set direction [get_property [lindex $ports 0] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} check {setup hold} {
      set path [find_timing_paths $side $ports -path_delay $delay]
      if {[llength $path]} {
        set slack [get_property $path slack]
        dict set worst $check [expr {min([dict get $worst $check], $slack)}]
        lappend slacks [format %.3f $slack]
      } else {
        lappend slacks "-"
      }
    }
    puts [format "  %-22s %10s %10s" $name {*}$slacks]
  }
  return $worst
}

# Follow every edit for the incremental global route
source $::env(PROJECT_ROOT)/flow/global_route.tcl
global_route -start_incremental

# Remove the metal fill, which the finish stage puts back
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "Removed [llength $fills] fill shapes"

# Find the rows above u_ws1 that hold the soft-symbol FIFO
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ws1/* [$inst getName]]} {
    set macro [$inst getBBox]
  }
}
set north_left [$macro xMin]
set north_right [$macro xMax]

# Fix every other pin, so that the pin placer moves only the soft symbols
set symbol_pins {}
set others {}
foreach bterm [$block getBTerms] {
  if {[string match sym_* [$bterm getName]]} {
    lappend symbol_pins [$bterm getName]
    continue
  }
  if {![llength [$bterm getBPins]]} continue
  lappend others $bterm [pin_box $bterm] [[lindex [$bterm getBPins] 0] getPlacementStatus]
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# Place the soft symbols on the north edge above u_ws1
# They take met2, the layer that the pin placer gives the north and south edges in revision A.
clear_io_pin_constraints
set region [format "%.2f-%.2f" [expr {$north_left / double($dbu)}] [expr {$north_right / double($dbu)}]]
set_io_pin_constraint -region top:$region -pin_names $symbol_pins
place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 -min_distance_in_tracks

# Check that no other pin moved, and give them back their status
set moved 0
foreach {bterm box status} $others {
  if {[pin_box $bterm] ne $box} {
    puts "FAIL: [$bterm getName] moved"
    incr moved
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus $status
  }
}
if {$moved} {
  utl::error ECO 1 "$moved pins outside the soft-symbol bus moved"
}

# Strip the soft-symbol nets
# Each port is disconnected and connected again, which marks its net for the incremental route. The
# router is not told of a moved pin or a destroyed wire.
set top [[$block getDieArea] yMax]
foreach name $symbol_pins {
  set bterm [$block findBTerm $name]
  lassign [pin_box $bterm] x0 - x1 y1
  if {$y1 != $top || $x0 < $north_left || $x1 > $north_right} {
    utl::error ECO 2 "$name is not on the north edge above u_ws1"
  }
  set net [$bterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $bterm disconnect
  $bterm connect $net
}
puts [format "Moved %d soft-symbol pins to the north edge from %.2f to %.2f um and stripped their nets" \
  [llength $symbol_pins] [expr {$north_left / double($dbu)}] [expr {$north_right / double($dbu)}]]
write_db $results/eco_1_pins.odb

# Report how far each new pin lies from its port buffer
set longest 0
foreach name $symbol_pins {
  set bterm [$block findBTerm $name]
  lassign [pin_box $bterm] x0 y0 x1 y1
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(($x0 + $x1) / 2 - ([$box xMin] + [$box xMax]) / 2) + abs(($y0 + $y1) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
    if {$distance > $longest} {
      set longest $distance
      set farthest "$name to [[$iterm getInst] getName]"
    }
  }
}
puts [format "Longest soft-symbol port net %.2f um, %s" [expr {$longest / double($dbu)}] $farthest]

# Time the port paths with revision A's extracted wires
# The soft-symbol nets keep revision A's parasitics here, from east pins beside their buffers, so the
# wire to the north edge is left out. A database without parasitics (a trial on the global route)
# is timed with wires estimated from placement.
if {$::env(ECO_SPEF) ne ""} {
  read_spef $::env(ECO_SPEF)
} else {
  puts "No parasitics given, so wires are estimated from placement"
  estimate_parasitics -placement
}
report_ports "at revision B's budgets before repair"

# Collect the cells between the ports and their registers
# Registers, macros, clock gates and every cell with a pin on a clock net end the walk and stay out,
# so that the tree keeps its cells and sinks.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc walk_cone {nets direction registers} {
  set cells [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[dict exists $registers $name] || [[$inst getMaster] isBlock] || [string match *dlclkp* [[$inst getMaster] getName]]} continue
      if {[dict exists $cells $name] || [on_clock $inst]} continue
      dict set cells $name $inst
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next isSpecial]} continue
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets $next
        }
      }
    }
  }
  return $cells
}
set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
  if {![string match sym_* [$bterm getName]] && ![string match est_* [$bterm getName]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend input_nets [$bterm getNet]
  } else {
    lappend output_nets [$bterm getNet]
  }
}
set port_cells [dict merge [walk_cone $input_nets forward $registers] [walk_cone $output_nets backward $registers]]

# Allow repair on those cells and on the nets between them
# A net that also reaches a register or a cell outside the paths stays fixed, because the resizer
# stops with an error where it would buffer in front of a load that it must not touch.
set port_nets [dict create]
dict for {name inst} $port_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $port_nets [$net getName]]} continue
    set inside 1
    foreach other [$net getITerms] {
      if {![dict exists $port_cells [[$other getInst] getName]]} {
        set inside 0
      }
    }
    if {$inside} {
      dict set port_nets [$net getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $port_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $port_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "Repair may change [dict size $port_cells] cells and [dict size $port_nets] nets on the port paths"

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew and capacitance on the port paths
repair_design -verbose
set after_design [report_ports "after slew and capacitance repair"]

# Repair setup and hold only where a port path misses its margin
# Both repairs walk every failing endpoint of the block, and revision A's internal misses, which they
# cannot touch here, would take them hours on the held design.
if {[dict get $after_design setup] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
} else {
  puts "Port paths meet the setup margin of $::env(ECO_SETUP_MARGIN) ns, so setup is not repaired"
}
if {[dict get $after_design hold] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
  puts "Port paths meet the hold margin of $::env(ECO_HOLD_MARGIN) ns, so hold is not repaired"
}

# Release the other cells and nets
foreach object $held {
  $object setDoNotTouch 0
}

# Clear the fill cells within 20 um of each new or resized cell
# remove_fillers leaves the fill of revision A's database in place, so the cells are destroyed here,
# and only near the changes, to keep every other fill cell and its name.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set margin [expr {20 * $dbu}]
set windows {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "Cleared $cleared fill cells around [llength $changed] new and resized cells"

# Place the new and resized cells, holding every other cell where it is
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(ECO_FILL_CELLS)
check_placement -verbose

# Count the cells that repair added, resized and moved
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Repair added $added cells, resized $resized and moved $moved"
report_ports "after repair"
write_db $results/eco_2_repair.odb

# Strip the nets of the changed cells and route them again with the soft symbols
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Stripped [dict size $touched] nets of changed cells"
global_route -end_incremental -verbose
write_db $results/eco_3_grt.odb
write_sdc -no_timestamp $results/eco_3_grt.sdc
