# Estimate ports and their flops

# Read the libraries, the placed database and its constraints
foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
read_db $::env(PORTS_DB)
read_sdc $::env(PORTS_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop {inst} {
  return [regexp {__s(e?)df} [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} [[$inst getMaster] getName]]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}
proc slack_of {paths} {
  if {![llength $paths]} {
    return -
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow each estimate port through buffers and inverters to its flop
# Each line gives the slack at the slow corner between the port and its flop, and the worst slack of
# the paths on the far side of the flop, which the distance to the rest of est_in lengthens.
puts [format "%-14s %-34s %9s %9s %7s %8s %8s %6s" Port Flop "Pin x,y" "Flop x,y" Buffers "Port ns" "Inner ns" "Um"]
set distances {}
foreach bterm [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]] {
  lassign $bterm name bterm
  if {![string match est_* $name] || [$bterm getNet] eq "NULL"} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  set buffers 0
  set flop ""
  while {$net ne "" && $net ne "NULL" && $flop eq ""} {
    set next ""
    if {$input} {
      set steps [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
    } else {
      set steps [list [$net getFirstOutput]]
    }
    foreach iterm $steps {
      set inst [$iterm getInst]
      if {[is_flop $inst] && (!$input || [[$iterm getMTerm] getName] eq "D")} {
        set flop $inst
      } elseif {[is_buffer $inst]} {
        incr buffers
        set next [expr {$input ? [output_of $inst] : [[$inst findITerm A] getNet]}]
      }
    }
    set net $next
  }
  if {$flop eq ""} {
    puts "$name reaches no flop"
    continue
  }
  lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] px py
  lassign [centre [$flop getBBox]] fx fy
  set distance [expr {(abs($px - $fx) + abs($py - $fy)) / double($dbu)}]
  lappend distances $distance
  set clock_pin [get_pins [$flop getName]/CLK]
  set data_pin [get_pins [$flop getName]/D]
  # Read each slack before the next search, which frees the paths of the one before
  if {$input} {
    set port_slack [slack_of [find_timing_paths -from [get_ports $name] -to $data_pin -path_delay max]]
    set inner_slack [slack_of [find_timing_paths -from $clock_pin -path_delay max]]
  } else {
    set port_slack [slack_of [find_timing_paths -from $clock_pin -to [get_ports $name] -path_delay max]]
    set inner_slack [slack_of [find_timing_paths -to $data_pin -path_delay max]]
  }
  puts [format "%-14s %-34s %4.0f,%4.0f %4.0f,%4.0f %7d %8s %8s %6.1f" $name [$flop getName] \
    [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}] $buffers \
    $port_slack $inner_slack $distance]
}
set distances [lsort -real $distances]
puts [format "Estimate flops from their pins: %d ports, %.1f to %.1f um, mean %.1f um" [llength $distances] \
  [lindex $distances 0] [lindex $distances end] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
