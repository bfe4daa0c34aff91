# Core clock skew and long single-load nets on the routed database (make skew)
#
# On run R15 core skew at ss was 0.838 ns against 0.6: the latest clk_core flip-flops hang on the root
# branch at the north edge (5.245 ns), behind clkbuf_4_15_0_clk_core_regs, which drives 0.4 pF of wire
# at 0.76 ns of slew, and the earliest behind the clock gates (4.408 ns). The root branch spans 4.634
# to 5.245 ns and the four gated branches 4.408 to 5.014, 4.527 to 5.000, 4.511 to 4.886 and 4.430 to
# 4.807 ns. Nothing here reroutes a long clock net: a first version of this stage shared the far loads
# of the slow root buffers with new buffers, and the router took the new 1 mm clock nets through the
# full spine, so that their leaves came 0.37 ns later than before (run R16a).
#
# The stage, on the extracted wires of the last database, with the nets it changes estimated:
# 1. Nets with one load farther than SKEW_REPEATER_REACH um from their driver and more than
#    SKEW_REPEATER_SLEW ns of slew at that load at ss get a repeater half way. On R15 the port buffer of
#    scan_in[12] drove 1,096 um of wire (433 fF) to u_smp_in/cb_din0[28], 1.74 ns of slew at tt.
# 2. The window is SKEW_TARGET ns below the latest clk_core flip-flop. Each clock gate whose branch
#    starts below it gets a delay cell ahead of its clock input, the one that shifts the branch
#    nearest to the middle of what its earliest and latest flip-flops allow. Its input net is a short
#    net at the die centre.
# 3. Each leaf buffer whose flip-flops still arrive below the window gets a clock buffer after it,
#    which takes its flip-flops. Only the leaf's own short net changes.
# 4. Hold is repaired at the fast corner with the clock tree held, since the later gated branches
#    narrow the hold margin of paths from the root branch into them.
# The new cells are legalized with the logic cells within SKEW_ROOM um free to shift, and every net
# whose pins changed or moved is routed afresh with the router's rounds. Arrivals are measured
# without the derates of the constraints, as the core skew check measures them.

source [file join [file dirname [info script]] eco_report.tcl]
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] eco_route.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Repair only with masters that the flow uses
set_dont_use $::env(DONT_USE_CELLS)

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# The derates of the constraints, to restore after each measurement
set derates {}
set sdc [open $::env(RESULTS_DIR)/$::env(ECO_SDC)]
while {[gets $sdc line] >= 0} {
  if {[string match "set_timing_derate *" $line]} {
    lappend derates $line
  }
}
close $sdc
if {![llength $derates]} {
  error "$::env(ECO_SDC) sets no timing derate, so the measurement would not match the timing of the repair"
}

# Return the clock gate that a clock net hangs behind, or root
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

# Leaf buffers of clk_core, the drivers of the clock nets of clk_core flip-flops: their branch and the
# earliest and latest arrival of their flip-flops at the slow corner, without derates
proc core_leaves {} {
  unset_timing_derate
  set leaves [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set name [[[$net getFirstOutput] getInst] getName]
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] branch early late
      dict set leaves $name [list $branch [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
    } else {
      dict set leaves $name [list [branch_of $net] $arrival $arrival]
    }
  }
  foreach line $::derates {
    uplevel #0 $line
  }
  return $leaves
}

# Earliest and latest flip-flop of each branch, and of the whole clock
proc branch_spans {leaves} {
  set spans [dict create]
  dict for {name entry} $leaves {
    lassign $entry branch early late
    foreach key [list $branch all] {
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] e l
        dict set spans $key [list [expr {min($e, $early)}] [expr {max($l, $late)}]]
      } else {
        dict set spans $key [list $early $late]
      }
    }
  }
  return $spans
}

proc report_spread {title leaves} {
  set spans [branch_spans $leaves]
  lassign [dict get $spans all] early late
  puts [format "Core clock at ss %s: %.3f to %.3f ns, spread %.3f ns over %d leaf buffers" \
    $title $early $late [expr {$late - $early}] [dict size $leaves]]
  dict for {branch span} $spans {
    if {$branch eq "all"} continue
    puts [format "  %-32s %.3f to %.3f ns" $branch {*}$span]
  }
  return [dict get $spans all]
}

# Estimate the nets that the stage changed from their placement, the rest keeping their extracted wires
proc estimate_nets {nets} {
  foreach net [lsort -unique $nets] {
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} {
      error "the timer finds no net [$net getName] to estimate"
    }
    est::estimate_parasitic_net $sta_net
  }
}

# Nets of an instance's pins
proc inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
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
set added {}
set changed_nets {}

set leaves [core_leaves]
lassign [report_spread "before the stage" $leaves] early late

# 1. Repeaters half way on long single-load nets over the slew limit
set reach [expr {$::env(SKEW_REPEATER_REACH) * $dbu}]
set repeaters 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
  set driver ""
  set load ""
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { set load $iterm }
  }
  if {$driver eq "" || $load eq ""} continue
  lassign [$driver getAvgXY] - dx dy
  lassign [$load getAvgXY] - lx ly
  if {abs($lx - $dx) + abs($ly - $dy) <= $reach} continue
  set load_pin [pin_of $load]
  set slew [expr {max([get_property $load_pin slew_max_rise], [get_property $load_pin slew_max_fall])}]
  if {$slew <= $::env(SKEW_REPEATER_SLEW)} continue
  set x [um [expr {($dx + $lx) / 2}]]
  set y [um [expr {($dy + $ly) / 2}]]
  incr repeaters
  set result [insert_buffer -buffer_cell $::env(SKEW_REPEATER_CELL) -load_pins $load_pin -location [list $x $y] \
    -buffer_name clkskew_repeater_$repeaters -net_name clkskew_repeater_${repeaters}_net]
  set inst [sta::sta_to_db_inst $result]
  lappend added $inst
  lappend changed_nets {*}[inst_nets $inst]
  puts [format "Repeater %s at %.1f, %.1f um on %s, %.0f um from %s to %s, %.3f ns of slew at ss" [$inst getName] $x $y \
    [$net getName] [um [expr {abs($lx - $dx) + abs($ly - $dy)}]] [[$driver getInst] getName] [[$load getInst] getName] $slew]
}
puts "Added $repeaters repeaters"

# 2. A delay cell ahead of each clock gate whose branch starts below the window
set floor [expr {$late - $::env(SKEW_TARGET)}]
puts [format "Window at ss: %.3f to %.3f ns" $floor $late]
set gate_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 \
  sky130_fd_sc_hd__clkdlybuf4s25_2}
set spans [branch_spans $leaves]
set serial 0
dict for {branch span} $spans {
  if {$branch in {all root}} continue
  lassign $span e l
  set least [expr {$floor - $e}]
  set most [expr {$late - $l}]
  if {$least <= 0} continue
  set aim [expr {$least <= $most ? ($least + $most) / 2 : $most}]
  set gate [$block findInst $branch]
  lassign [$gate getLocation] x y
  incr serial
  set name clkskew_gate_$serial
  set best ""
  set best_error 1e9
  set cell ""
  # Try each cell ahead of the gate and keep the one whose shift comes nearest to the aim
  foreach master $gate_cells {
    if {$cell eq ""} {
      set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins [get_pins $branch/CLK] \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net]]
    } elseif {![$cell swapMaster [[ord::get_db] findMaster $master]]} {
      error "could not make $name a $master"
    }
    estimate_nets [inst_nets $cell]
    set shifted [dict get [branch_spans [core_leaves]] $branch]
    set shift [expr {[lindex $shifted 0] - $e}]
    set error [expr {abs($shift - $aim)}]
    if {[lindex $shifted 1] > $late} {
      set error [expr {$error + 10}]
    }
    puts [format "  %s ahead of %s: branch %.3f to %.3f ns, shift %.3f ns (aim %.3f)" $master $branch {*}$shifted $shift $aim]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $cell swapMaster [[ord::get_db] findMaster $best]
  estimate_nets [inst_nets $cell]
  lappend added $cell
  lappend changed_nets {*}[inst_nets $cell]
  puts [format "Gate delay %s (%s) ahead of %s, whose flip-flops arrive %.3f to %.3f ns: shifts %.3f to %.3f ns allowed" \
    $name $best $branch $e $l $least $most]
}

# 3. A clock buffer after each leaf buffer still below the window
set leaves [core_leaves]
report_spread "after the gate delays, changed nets estimated" $leaves
set serial 0
dict for {name entry} $leaves {
  lassign $entry branch e l
  if {$e >= $floor} continue
  set leaf [$block findInst $name]
  set net [[$leaf findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_of $iterm]
    }
  }
  lassign [$leaf getLocation] x y
  incr serial
  set cell_name clkskew_leaf_$serial
  set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(SKEW_LEAF_CELL) -load_pins $loads \
    -location [list [um $x] [um $y]] -buffer_name $cell_name -net_name ${cell_name}_net]]
  lappend added $cell
  lappend changed_nets {*}[inst_nets $cell]
  estimate_nets [inst_nets $cell]
  puts [format "Leaf delay %s after %s, whose %d flip-flops arrive %.3f to %.3f ns" $cell_name $name [llength $loads] $e $l]
}
set leaves [core_leaves]
lassign [report_spread "after the leaf delays, changed nets estimated" $leaves] early late

# 4. Hold at the fast corner, with the clock tree held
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
log_cmd repair_timing -hold -skip_pin_swap -skip_gate_cloning -hold_margin $::env(SKEW_HOLD_MARGIN)
report_eco_figures "after hold repair, changed nets estimated"
rename design_is_routed ""
rename design_is_routed_flow design_is_routed
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
  }
}

# Legalize the new cells, with every other cell locked but the logic cells within SKEW_ROOM um of a
# new cell's place, in its row and the rows above and below, which may shift to make room
set clock_drivers [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [[$iterm getInst] getName] 1
    }
  }
}
set reach_x [expr {$::env(SKEW_ROOM) * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend windows [list [expr {$x - $reach_x}] [expr {$y - $row_height}] \
    [expr {$x + [[$inst getMaster] getWidth] + $reach_x}] [expr {$y + 2 * $row_height}]]
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set movable 0
  if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $clock_drivers [$inst getName]]} {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {[$box xMax] > $wx0 && [$box xMin] < $wx1 && [$box yMax] > $wy0 && [$box yMin] < $wy1} {
        set movable 1
        break
      }
    }
  }
  if {!$movable} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set aims [dict create]
foreach inst $added {
  dict set aims [$inst getName] [$inst getLocation]
}
source_env_var_if_exists PRE_DETAIL_PLACE_TCL
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set farthest 0
foreach inst $added {
  lassign [dict get $aims [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set farthest [expr {max($farthest, $distance)}]
  if {![string match hold* [$inst getName]] || $distance > 10} {
    puts [format "Placed %s %s at %.2f, %.2f um, %.2f um from its aim" [$inst getName] [[$inst getMaster] getName] \
      [um $x1] [um $y1] $distance]
  }
}
puts [format "Placed %d new cells, the farthest %.2f um from its aim" [llength $added] $farthest]
check_placement -verbose

# Every net whose pins changed, or that reaches a new, resized or moved cell
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} continue
  if {[dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr shifted
    lappend changed_nets {*}[inst_nets $inst]
  }
}
foreach inst $added {
  lappend changed_nets {*}[inst_nets $inst]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed_nets $net
  }
}
set changed_nets [lsort -unique $changed_nets]
puts "Skew stage: [llength $added] cells added, $shifted cells moved or resized, [llength $changed_nets] nets routed afresh"
estimate_nets $changed_nets
report_spread "after legalization, changed nets estimated" [core_leaves]
report_eco_figures "after legalization, changed nets estimated"

# Route the changed nets afresh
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
