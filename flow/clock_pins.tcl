# Far register clock pins on the routed database (make clockpins)
#
# A register clock pin that hangs more than CLOCKPIN_REACH um from the driver of a clock net that also
# feeds clock buffers moves to the nearest leaf net of the same clock gate, or of the root. On run R16
# the skew stage put a clkbuf_8 after clkbuf_5_27__f_clk_eq, which drove three leaf buffers and
# g_lane[0].u_lane/sum_i[8], 275 um away; its clock pin saw 171 ps of slew at tt, against the 150 ps
# of the constraints. Hold is then repaired at the fast corner with the clock tree held, new cells are
# legalized with every other cell locked, and the changed nets are routed afresh.

source [file join [file dirname [info script]] eco_report.tcl]
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

proc is_register {inst} {
  return [regexp {__s?e?df} [[$inst getMaster] getName]]
}

# Whether an instance is a clock buffer that drives a net
proc drives_clock {inst} {
  if {![regexp {__clk(buf|dlybuf|inv)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# The clock gate that a clock net hangs behind, or root
proc branch_of {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match *lclkp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return root
    }
    set net [$input getNet]
  }
  return root
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

log_cmd remove_fillers
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
log_cmd global_route -start_incremental
est::set_parasitics_src placement

# Leaf nets: clock nets driven by a clock buffer that feed registers and no clock buffer
set clock_nets [sta::find_all_clk_nets]
set leaves {}
foreach net $clock_nets {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![regexp {__clk(buf|dlybuf)} [[[$output getInst] getMaster] getName]]} continue
  set registers 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[drives_clock [$iterm getInst]]} {
      incr buffers
    } elseif {[is_register [$iterm getInst]]} {
      incr registers
    }
  }
  if {$registers && !$buffers} {
    lappend leaves [list $net [branch_of $net] {*}[[$output getInst] getLocation]]
  }
}

set reach [expr {$::env(CLOCKPIN_REACH) * $dbu}]
set moved_pins {}
set changed_nets {}
foreach net $clock_nets {
  if {[$net isSpecial]} continue
  set output [$net getFirstOutput]
  if {$output eq "NULL"} continue
  set feeds_tree 0
  set far {}
  lassign [[$output getInst] getLocation] x y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[drives_clock [$iterm getInst]]} {
      set feeds_tree 1
    } elseif {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$iterm getAvgXY] - px py
      if {abs($px - $x) + abs($py - $y) > $reach} {
        lappend far $iterm
      }
    }
  }
  if {!$feeds_tree || ![llength $far]} continue
  set branch [branch_of $net]
  foreach iterm $far {
    lassign [$iterm getAvgXY] - px py
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_branch lx ly
      if {$leaf_branch ne $branch} continue
      set distance [expr {abs($px - $lx) + abs($py - $ly)}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    set name [[$iterm getInst] getName]/CLK
    if {$best eq ""} {
      error "no leaf net behind $branch for $name"
    }
    $iterm disconnect
    $iterm connect $best
    lappend moved_pins $name
    lappend changed_nets $net $best
    puts [format "Clock pin %s moved from %s, whose driver lay %.0f um away, to %s, whose driver lies %.0f um away" \
      $name [$net getName] [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
}
puts "Moved [llength $moved_pins] register clock pins"
foreach net [lsort -unique $changed_nets] {
  est::estimate_parasitic_net [get_nets [$net getName]]
}
foreach name $moved_pins {
  set pin [get_pins $name]
  puts [format "  %s: arrival %.3f ns at ss, slew %.3f ns at ss" $name [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max_rise]]
}

# Hold at the fast corner, with the clock tree held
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
rename design_is_routed design_is_routed_flow
proc design_is_routed {args} {
  return 0
}
report_eco_figures "before hold repair, changed nets estimated"
log_cmd repair_timing -hold -skip_pin_swap -skip_gate_cloning -hold_margin $::env(CLOCKPIN_HOLD_MARGIN)
report_eco_figures "after hold repair, changed nets estimated"
rename design_is_routed ""
rename design_is_routed_flow design_is_routed
foreach object $held {
  $object setDoNotTouch 0
}

# Legalize the new cells with every other cell locked
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source_env_var_if_exists PRE_DETAIL_PLACE_TCL
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "Placed %s %s at %.2f, %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
check_placement -verbose

# Route afresh every net whose pins changed, or that reaches a new cell
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend changed_nets [$iterm getNet]
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    lappend changed_nets $net
  }
}
set changed_nets [lsort -unique $changed_nets]
puts "Clock pin stage: [llength $moved_pins] pins moved, [llength $added] cells added, [llength $changed_nets] nets routed afresh"
log_cmd global_route -end_incremental
global_connect
foreach net $changed_nets {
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
