# Floorplan and scan check

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

# Read the flow settings, a later file overriding an earlier one
set settings [dict create]
foreach path $::env(FLOW_SETTINGS) {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS TARGET_UTILIZATION UTILIZATION_TOLERANCE MACRO_CHANNEL MACRO_END MACRO_HALO TAPS_CLEARANCE CHANNEL_MAX_DENSITY} {
  if {![dict exists $settings $name]} {
    puts "FAIL: $::env(FLOW_SETTINGS) does not set $name"
    exit 1
  }
}
puts "Settings from $::env(FLOW_SETTINGS)"

# Read the placed database and any case applied to it
read_db $::env(FLOORPLAN_DB)
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
  puts "Applying $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Routing layers
check {[dict get $settings MIN_ROUTING_LAYER] eq "met1" && [dict get $settings MAX_ROUTING_LAYER] eq "met4"} \
  "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], expected met1 to met4"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 4} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check {![llength $high_pins]} "signal pins lie on met4 or below ([llength $high_pins] above)"

# Macros by wrapper instance
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [lindex [split [$inst getName] /] 0] $inst
  }
}
set expected {u_cb0 u_cb1 u_cb2 u_cb3 u_rb0 u_rb1 u_ws0 u_ws1 u_taps}
check {[lsort [dict keys $macros]] eq [lsort $expected]} "the nine macros are present ([lsort [dict keys $macros]])"

# Utilization at the floorplan
set macro_area 0.0
dict for {name inst} $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set cell_area ""
set file [open $::env(SYNTH_UNITS)]
foreach line [split [read $file] \n] {
  if {[regexp {^total\s+\d+\s+([0-9.]+)} $line -> cell_area]} break
}
close $file
if {$cell_area eq ""} {
  check 0 "no total cell area in $::env(SYNTH_UNITS)"
} else {
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set target [dict get $settings TARGET_UTILIZATION]
  set tolerance [dict get $settings UTILIZATION_TOLERANCE]
  check {abs($utilization - $target) <= $tolerance} \
    [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 free), target %s +- %s%%" $utilization $cell_area $free_area $target $tolerance]
}

# Columns, channels and the spine
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channel [expr {round([dict get $settings MACRO_CHANNEL] * $dbu)}]
set end_rows [expr {round([dict get $settings MACRO_END] * $dbu)}]
foreach {side stack} {west {u_cb3 u_cb2 u_cb1 u_cb0} east {u_rb0 u_rb1 u_ws0 u_ws1}} {
  set below [$core yMin]
  set need $end_rows
  foreach name $stack {
    if {![dict exists $macros $name]} continue
    lassign [box_of [dict get $macros $name]] x1 y1 x2 y2
    set edge [expr {$side eq "west" ? $x1 == [$core xMin] : $x2 == [$core xMax]}]
    check $edge "$name is flush with the $side core edge"
    check {$y1 - $below >= $need} [format "%.2f um of rows or channel below %s, at least %.1f" [um [expr {$y1 - $below}]] $name [um $need]]
    set below $y2
    set need $channel
  }
  check {[$core yMax] - $below >= $end_rows} [format "%.2f um of rows above the $side column, at least %.1f" [um [expr {[$core yMax] - $below}]] [um $end_rows]]
}
if {[dict exists $macros u_cb0] && [dict exists $macros u_rb0] && [dict exists $macros u_taps]} {
  set spine_left [lindex [box_of [dict get $macros u_cb0]] 2]
  set spine_right [lindex [box_of [dict get $macros u_rb0]] 0]
  check {[um [expr {$spine_right - $spine_left}]] >= 560.0} [format "spine %.2f um wide, at least 560" [um [expr {$spine_right - $spine_left}]]]
  lassign [box_of [dict get $macros u_taps]] x1 y1 x2 y2
  set clearance [expr {round([dict get $settings TAPS_CLEARANCE] * $dbu)}]
  check {$x1 - $spine_left >= $clearance && $spine_right - $x2 >= $clearance && [$core yMax] - $y2 >= $clearance} \
    [format "u_taps clearances %.2f, %.2f and %.2f um" [um [expr {$x1 - $spine_left}]] [um [expr {$spine_right - $x2}]] [um [expr {[$core yMax] - $y2}]]]
}

# Keep-outs around the macros and partial blockages over the channels
# Rows carry the keep-out, and a legal placement keeps every cell on them. Global placement leaves
# cells off their rows, so a database from it is held to its rows alone.
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
proc in_keepout {box macros halo} {
  dict for {name macro} $macros {
    lassign [box_of $macro] x1 y1 x2 y2
    if {[$box xMax] > $x1 - $halo && [$box xMin] < $x2 + $halo && [$box yMax] > $y1 - $halo && [$box yMin] < $y2 + $halo} {
      return 1
    }
  }
  return 0
}
set row_intruders 0
foreach row [$block getRows] {
  incr row_intruders [in_keepout [$row getBBox] $macros $halo]
}
check {$row_intruders == 0} "no row reaches into the [dict get $settings MACRO_HALO] um keep-out of a macro ($row_intruders do)"
if {[info exists ::env(FLOORPLAN_LEGAL)] && !$::env(FLOORPLAN_LEGAL)} {
  puts "NOTE: cells are globally placed, so the keep-out is held to the rows only"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    incr intruders [in_keepout [$inst getBBox] $macros $halo]
  }
  check {$intruders == 0} "no cell lies within the [dict get $settings MACRO_HALO] um keep-out of a macro ($intruders do)"
}

# The gaps beside and above u_taps hold no more cells than their blockages allowed
if {[dict exists $macros u_taps]} {
  lassign [box_of [dict get $macros u_taps]] x1 y1 x2 y2
  set gaps [list [list $spine_left $y1 $x1 [$core yMax]] [list $x2 $y1 $spine_right [$core yMax]] [list $x1 $y2 $x2 [$core yMax]]]
  foreach gap $gaps {
    lassign $gap gx1 gy1 gx2 gy2
    set used 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      lassign [$inst getLocation] x y
      if {$x >= $gx1 && $x < $gx2 && $y >= $gy1 && $y < $gy2} {
        set used [expr {$used + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
      }
    }
    set density [expr {100.0 * $used / ([um [expr {$gx2 - $gx1}]] * [um [expr {$gy2 - $gy1}]])}]
    check {$density <= [dict get $settings CHANNEL_MAX_DENSITY] + 10} [format "cells fill %.0f%% of the gap at %.0f,%.0f beside u_taps, limit %s%% with 10 points for repair" $density [um $gx1] [um $gy1] [dict get $settings CHANNEL_MAX_DENSITY]]
  }
}

# Macro orientations
# Port 0 runs along the south edge in R0 and MY and along the north edge in MX and R180.
proc port_on {orientation edge} {
  set port0_south [expr {$orientation in {R0 MY}}]
  if {$edge eq "south"} {
    return [expr {$port0_south ? 0 : 1}]
  }
  return [expr {$port0_south ? 1 : 0}]
}
foreach {side stack allowed} {west {u_cb3 u_cb2 u_cb1 u_cb0} {MY R180} east {u_rb0 u_rb1 u_ws0 u_ws1} {R0 MX}} {
  set previous ""
  foreach name $stack {
    if {![dict exists $macros $name]} continue
    set orientation [[dict get $macros $name] getOrient]
    check {$orientation in $allowed} "$name is $orientation, with its port-0 control pins toward the spine"
    if {$previous ne ""} {
      set lower [port_on [[dict get $macros $previous] getOrient] north]
      set upper [port_on $orientation south]
      check {$lower == $upper} "$previous and $name face the channel between them with port $lower and port $upper"
    }
    set previous $name
  }
}
if {[dict exists $macros u_taps]} {
  set orientation [[dict get $macros u_taps] getOrient]
  check {[port_on $orientation south] == 1} "u_taps is $orientation, with its read port facing south"
}

# Pin sides
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
set sides {
  clk_smp west rst_smp_n west smp_* west est_* west
  sym_* east
  clk_core south clk_reg south rst_core_n south rst_reg_n south reg_* south test_mode south scan_* south
}
if {[info exists ::env(FLOORPLAN_SIDES)] && $::env(FLOORPLAN_SIDES) ne ""} {
  set sides $::env(FLOORPLAN_SIDES)
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {![llength [$bterm getBPins]]} {
    puts "FAIL: $name is not placed"
    incr misplaced
    continue
  }
  set side [side_of $bterm]
  if {$side ne $wanted} {
    puts "FAIL: $name is on the $side edge, expected $wanted"
    incr misplaced
  }
  if {[string match sym_* $name] && [dict exists $macros u_ws1]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] < [lindex [box_of [dict get $macros u_ws1]] 1]} {
      puts "FAIL: $name is south of u_ws1, expected at the north end"
      incr misplaced
    }
  }
}
check {$misplaced == 0} "every signal pin is on its edge ($misplaced are not)"

# Scan chains
# Follow each chain from its scan_in port through SCD and Q to its scan_out port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {lclkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# Return the port that drives a net through buffers, or an empty string
proc port_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
# Return the SCD pins and ports that a net reaches through buffers, and through the AND gate that
# holds each scan output low unless test_mode is high
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {__and2_} [[$inst getMaster] getName]]} {
        set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
        set output [[$inst findITerm X] getNet]
        if {[port_root [$other getNet]] eq "test_mode" && $output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set chains 0
set on_chain [dict create]
set broken 0
for {set index 0} {$index < [dict get $settings SCAN_CHAINS]} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL: scan_in\[$index\] drives nothing"
    incr broken
    continue
  }
  set net [$bterm getNet]
  set domains {}
  set last ""
  set length 0
  set ends 0
  while {$net ne "NULL"} {
    set next ""
    foreach load [scan_loads $net] {
      lassign $load kind object
      if {$kind eq "flop"} {
        set next $object
      } elseif {$object eq "scan_out\[$index\]"} {
        set ends 1
      }
    }
    if {$next eq "" || [dict exists $on_chain $next]} break
    dict set on_chain $next $index
    lappend domains [clock_root [$next findITerm CLK]]
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  set domain_list [lsort -unique $domains]
  if {!$ends || [llength $domain_list] != 1 || [lindex $domain_list 0] eq ""} {
    puts "FAIL: chain $index ($length flip-flops, clocks $domain_list) does not run from scan_in to scan_out in one domain"
    incr broken
    continue
  }

  # A chain must not end on a synchronizer's first stage, whose D input comes from another domain
  set source [[[$last findITerm D] getNet] getFirstOutput]
  if {$source ne "NULL" && [[[$source getInst] getMaster] getName] ne "" && [[$source getInst] findITerm CLK] ne "NULL"} {
    if {[clock_root [[$source getInst] findITerm CLK]] ne $domain_list} {
      puts "FAIL: chain $index ends on [$last getName], which samples another clock domain"
      incr broken
      continue
    }
  }
  incr chains
  puts "Chain $index: $length flip-flops on $domain_list"
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__s(e?)df} $master]} {
    incr flops
  } elseif {[regexp {__e?df} $master]} {
    incr plain
  }
}
check {$broken == 0 && $chains == [dict get $settings SCAN_CHAINS]} "$chains whole scan chains, expected [dict get $settings SCAN_CHAINS]"
check {$plain == 0 && [dict size $on_chain] == $flops} "[dict size $on_chain] of $flops scan flip-flops are on a chain, and $plain flip-flops have no scan input"

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
