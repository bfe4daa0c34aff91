# Timing after the clock tree

# Hang the SRAM clock pins on the nearest leaf buffer of their clock
# A leaf buffer drives flip-flop clock pins. The walk stops at the root gates, whose outputs are clocks
# of their own.
set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 1e18
  set pending [list [$block findNet $net_name]]
  if {$pending eq "NULL"} {
    utl::error FLW 75 "no net $net_name for $inst_name/$pin_name after the tree"
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    set drives_flops 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[regexp {__s?e?df} [$master getName]]} {
        set drives_flops 1
      } elseif {[regexp {__(clkbuf|clkdlybuf4s\d+|buf)_\d+$} [$master getName]]} {
        lappend pending [[[$load getInst] findITerm X] getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {!$drives_flops || $driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 73 "no leaf buffer of $net_name for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "Hung %s/%s on %s, %.0f um from its driver" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Balance the core clock first, since its delay cells move the mean arrival that port delays count from
set ::clock_tree_built 1
source [file join [file dirname [info script]] clock_balance.tcl]

# Read the constraints again, so that port delays count from the mean clock arrival, then repair
read_sdc $::env(SDC_SOURCE)
repair_timing_helper
detailed_placement
check_placement -verbose

# Join the new clock and repair buffers to the supply nets
global_connect
