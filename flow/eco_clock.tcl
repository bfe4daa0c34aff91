# Buffer the long clock wires that the tree leaves, ahead of the post-route ECO's repairs
#
# flow/post_cts.tcl hangs each SRAM clock pin on the nearest leaf buffer of its clock. On the layout of
# run R6 the clk0 pin of u_rb0 hung 628 um from its leaf, and that wire slowed the leaf's three other
# loads to 322 ps of clock slew at tt (limit 150 ps); every other SRAM clock pin was within 224 um. The
# clock ports drive the root buffers at the die centre over about 1.2 mm, and clk_core carried
# 441.9 fF against the port's limit of 353.4 fF. A clock buffer beside the driver now takes each such
# wire alone, so that the leaf nets and the ports see one short wire and one buffer input.
#
# Sourced by flow/eco.tcl inside the incremental global route, so that the router routes the new
# nets and the nets that lost pins. Sets ::eco_clock_buffers to the names of the buffers added.

set eco_clock_cell sky130_fd_sc_hd__clkbuf_16
set eco_clock_reach 300.0
set ::eco_clock_buffers {}

proc eco_clock_distance {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double($dbu)}]
}

# Insert one buffer at (x, y) in DBU between a net's driver and the given loads
proc eco_clock_buffer {name loads x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
  set before [llength [[ord::get_db_block] getInsts]]
  set result [insert_buffer -buffer_cell $::eco_clock_cell -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $result]
  if {[llength [[ord::get_db_block] getInsts]] != $before + 1} {
    utl::error FLW 82 "insert_buffer for $name did not add one instance"
  }
  # The resizer may append a number to the name that it is given
  lappend ::eco_clock_buffers [$inst getName]
  return [$inst getName]
}

set block [ord::get_db_block]

# The clock source that a clock net hangs behind: the port, or the clock gate, named as such
proc eco_clock_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lclkp* $master]} {
      return gate:[$inst getName]
    } elseif {[regexp {__clk(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Whether a clock buffer or inverter drives a net, which the tree's load cells do not
proc eco_clock_drives {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Register clock pins that hang far from the driver of a tree net move to the nearest leaf buffer
# In run R8 the two clock pins over the slew limit, u_est_in/buffer_words[92] and u_cb0/dout0[0], hung
# directly on the level-4 net clknet_4_11_0_clk_core_regs, 316 and 457 um from its driver, which also
# drives three leaf buffers. They were also the earliest clk_core flip-flops: on the global route
# database of run R11 at ss with placement parasitics, 5.112 and 5.127 ns, against 5.282 ns for the
# next and 5.664 ns for the latest. Run R10's clock buffer beside the driver made them the latest, and
# core skew at ss went to 1.142 ns. On the nearest leaf buffer of the same source (22 and 61 um away)
# they take the leaf's arrival, 5.420 and 5.489 ns there, inside the spread of the other flip-flops.
set eco_clock_moves 0
foreach net [sta::find_all_clk_nets] {
  if {[$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {__clk(buf|inv)} [[[$driver getInst] getMaster] getName]]} continue
  set feeds_tree 0
  set far {}
  lassign [[$driver getInst] getLocation] x y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {__clk(buf|inv)} [$master getName]] && [eco_clock_drives [$iterm getInst]]} {
      set feeds_tree 1
    } elseif {[$iterm getMTerm] eq [$master findMTerm CLK] && ![$master isBlock]} {
      lassign [$iterm getAvgXY] - pin_x pin_y
      if {[eco_clock_distance $x $y $pin_x $pin_y] > $eco_clock_reach} {
        lappend far $iterm
      }
    }
  }
  if {!$feeds_tree || ![llength $far]} continue
  set source [eco_clock_source $net]
  foreach iterm $far {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf [sta::find_all_clk_nets] {
      if {$leaf eq $net || [$leaf isSpecial]} continue
      set leaf_driver [$leaf getFirstOutput]
      if {$leaf_driver eq "NULL" || ![string match *clkbuf* [[[$leaf_driver getInst] getMaster] getName]]} continue
      set registers 0
      set buffers 0
      foreach load [$leaf getITerms] {
        if {![$load isInputSignal]} continue
        set load_master [[$load getInst] getMaster]
        if {[regexp {__clk(buf|inv)} [$load_master getName]] && [eco_clock_drives [$load getInst]]} {
          incr buffers
        } elseif {[$load getMTerm] eq [$load_master findMTerm CLK]} {
          incr registers
        }
      }
      if {!$registers || $buffers} continue
      lassign [[$leaf_driver getInst] getLocation] leaf_x leaf_y
      set distance [eco_clock_distance $leaf_x $leaf_y $pin_x $pin_y]
      if {$distance < $best_distance && [eco_clock_source $leaf] eq $source} {
        set best $leaf
        set best_distance $distance
      }
    }
    set name [[$iterm getInst] getName]/CLK
    if {$best eq ""} {
      utl::error FLW 87 "no leaf clock net of $source for $name"
    }
    $iterm disconnect
    $iterm connect $best
    incr eco_clock_moves
    puts [format "ECO clock pin %s moved from %s to %s, whose driver lies %.0f um away" \
      $name [$net getName] [$best getName] $best_distance]
  }
}

# SRAM clock pins far from their leaf buffer get a buffer beside that leaf buffer, and so do the pins
# that ECO_CLOCK_PINS names (flow/config.mk gives the reason for each)
foreach pin $::env(ECO_CLOCK_PINS) {
  if {[$block findITerm $pin] eq "NULL"} {
    utl::error FLW 83 "ECO_CLOCK_PINS names $pin, which is not in the block"
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match clk* [[$iterm getMTerm] getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 80 "[$inst getName]/[[$iterm getMTerm] getName] has no clock driver"
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    lassign [[$driver getInst] getLocation] x y
    set distance [eco_clock_distance $x $y $pin_x $pin_y]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {$distance <= $eco_clock_reach && [lsearch -exact $::env(ECO_CLOCK_PINS) $pin] < 0} continue
    set name [eco_clock_buffer eco_clkbuf_[llength $::eco_clock_buffers] [list $iterm] $x $y]
    puts [format "ECO clock buffer %s beside %s for %s/%s, which hung %.0f um away" \
      $name [[$driver getInst] getName] [$inst getName] [[$iterm getMTerm] getName] $distance]
  }
}

# Clock ports whose loads lie far away get a buffer beside the port, a few rows inside the core
foreach port {clk_core clk_reg clk_smp} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 81 "no port $port"
  }
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads [[$bterm getNet] getITerms]
  set far 0.0
  foreach load $loads {
    lassign [$load getAvgXY] - x y
    set far [expr {max($far, [eco_clock_distance $x $y $port_x $port_y])}]
  }
  if {$far <= $eco_clock_reach} continue
  # Step 20 um into the core from the edge that the port sits on
  set core [$block getCoreArea]
  set step [expr {20 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max($port_x, [$core xMin] + $step), [$core xMax] - $step)}]
  set y [expr {min(max($port_y, [$core yMin] + $step), [$core yMax] - $step)}]
  set name [eco_clock_buffer eco_clkbuf_[llength $::eco_clock_buffers] $loads $x $y]
  puts [format "ECO clock buffer %s beside port %s, whose %d loads reach %.0f um away" \
    $name $port [llength $loads] $far]
}

# Legalize the new buffers alone
set others {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_clock_buffers [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend others $inst
  }
}
source_env_var_if_exists PRE_DETAIL_PLACE_TCL
detailed_placement
foreach inst $others {
  $inst setPlacementStatus PLACED
}
foreach name $::eco_clock_buffers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "ECO clock buffer %s placed at %.2f, %.2f um" $name \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
puts "ECO clock buffers: [llength $::eco_clock_buffers] added; clock pins moved to a leaf: $eco_clock_moves"
