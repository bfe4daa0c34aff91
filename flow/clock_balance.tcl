# Core clock balance

# Bring every clk_core flip-flop at the slow corner within 0.4 ns of the latest one, which leaves
# 0.2 ns of the 0.6 ns target for legalization and routing
set ::balance_window 0.40
set ::balance_tolerance 0.04
set ::balance_count 0
set ::balance_serial 0
set ::balance_trials {}
set ::balance_round {}
set ::balance_caps [dict create]

# Delay that each cell adds at the slow corner ahead of a gate and ahead of a leaf buffer, first
# guesses, then the mean of what it added in the last round
# Ahead of a leaf the cell drives a whole clkbuf_16 input, whose slower edge adds to the cell's delay.
set ::balance_cells(gate) [dict create \
  sky130_fd_sc_hd__clkbuf_2 0.25 \
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.35 \
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.50 \
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.90]
set ::balance_cells(leaf) [dict create \
  sky130_fd_sc_hd__clkbuf_2 0.20 \
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.40 \
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.70 \
  sky130_fd_sc_hd__clkdlybuf4s50_2 1.10]
set ::balance_cells(split) [dict create sky130_fd_sc_hd__clkbuf_4 0.18]

# Return the root gate that a clock pin sits behind, or root
proc ::balance_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match *lclkp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

# Legalize, then return {arrival instance pin} for every clk_core flip-flop, earliest first
# Cells measured where they were inserted sit on top of the cell they feed. Two delay cells stacked
# on the rgn gate gained 0.08 ns when the legalizer after repair pulled them 12 um apart.
proc ::balance_arrivals {} {
  detailed_placement
  estimate_parasitics -placement
  set found {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
      lappend found [list [get_property $pin arrival_max_rise] $inst $pin]
    }
  }
  return [lsort -real -index 0 $found]
}

# Return the arrival at a clock pin
proc ::balance_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Pick the cell whose delay comes nearest to an aim without passing a limit, nor the cap that an
# earlier overshoot left on the same driver
proc ::balance_pick {place aim limit {driver ""}} {
  if {[dict exists $::balance_caps $place,$driver]} {
    set limit [expr {min($limit, [dict get $::balance_caps $place,$driver])}]
  }
  set best ""
  set best_error 1e9
  dict for {master delay} $::balance_cells($place) {
    if {$delay > $limit} continue
    set error [expr {abs($aim - $delay)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  return $best
}

# Put a delay cell ahead of an instance's clock input, and note a flip-flop pin behind it to learn from
proc ::balance_insert {place inst pin master probe before} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  incr ::balance_count
  incr ::balance_serial
  set name clkbalance_$::balance_serial
  set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins [get_pins [$inst getName]/$pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net]]
  lappend ::balance_trials [list $place $master $probe $before]
  lappend ::balance_round [list $cell $place [$inst getName]]
  return $cell
}

# Put a buffer ahead of some clock pins of one net, at the middle of their flip-flops
# The buffer goes beside its loads, not beside the driver, because a driver of the H-tree can feed a
# lone flip-flop 1,000 um away, and a clkbuf_4 driving that wire added 1.1 ns (run K5).
proc ::balance_split {driver pins master probe before} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / double([llength $pins]) / $dbu}]
  set y [expr {$sum_y / double([llength $pins]) / $dbu}]
  incr ::balance_count
  incr ::balance_serial
  set name clkbalance_$::balance_serial
  set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
  lappend ::balance_trials [list split $master $probe $before]
  lappend ::balance_round [list $cell split [$driver getName]]
}

# Learn from the last round what each cell added at the flip-flops behind it
# Split buffers keep their first guess, because what they add depends on how far their flip-flops
# lie from the driver. One at the end of 1,000 um of wire saw a 0.69 ns slew and added 0.5 ns, which
# as a mean would have barred every other split.
proc ::balance_learn {} {
  set added [dict create]
  foreach trial $::balance_trials {
    lassign $trial place master probe before
    if {$place eq "split"} continue
    dict lappend added [list $place $master] [expr {[balance_arrival $probe] - $before}]
  }
  dict for {key delays} $added {
    lassign $key place master
    dict set ::balance_cells($place) $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  set ::balance_trials {}
  foreach place {gate leaf split} {
    puts "Delay cells ahead of a $place: [dict map {master delay} $::balance_cells($place) {format %.3f $delay}]"
  }
}

# Return the clock drivers above a net, nearest first
proc ::balance_drivers {net} {
  set name [$net getName]
  if {[dict exists $::balance_above $name]} {
    return [dict get $::balance_above $name]
  }
  set drivers {}
  set output [$net getFirstOutput]
  if {$output ne "NULL"} {
    set driver [$output getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set drivers [list $driver]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend drivers {*}[balance_drivers [$input getNet]]
    }
  }
  dict set ::balance_above $name $drivers
  return $drivers
}

# Take a delay cell out again, joining its loads to its input net
proc ::balance_remove {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getInst] getName] ne [$cell getName]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  incr ::balance_count -1
}

# Swap for a faster one, or take back, every cell of the round that took a flip-flop past the
# ceiling, then measure again
# A late flip-flop blames the round's cells above it, or if there are none, the round's cells that
# hang from a net of its path, whose load or slew can have slowed it. Each blamed driver keeps a cap
# on the delay it can take in later rounds.
proc ::balance_bound {label arrivals ceiling} {
  set swapped 0
  set removed 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ::balance_above [dict create]
    set mine [dict create]
    set hanging [dict create]
    foreach entry $::balance_round {
      set cell [lindex $entry 0]
      dict set mine [$cell getName] $entry
      dict lappend hanging [[[$cell findITerm A] getNet] getName] [$cell getName]
    }

    # Blame the cells behind each late flip-flop, latest first
    set excess [dict create]
    set witness [dict create]
    foreach entry [lreverse $arrivals] {
      lassign $entry arrival inst
      if {$arrival <= $ceiling} break
      set net [[$inst findITerm CLK] getNet]
      set nets [list [$net getName]]
      set blamed {}
      foreach driver [balance_drivers $net] {
        if {[dict exists $mine [$driver getName]]} {
          lappend blamed [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend nets [[$input getNet] getName]
        }
      }
      if {![llength $blamed]} {
        foreach name $nets {
          if {[dict exists $hanging $name]} {
            lappend blamed {*}[dict get $hanging $name]
          }
        }
      }
      foreach name $blamed {
        if {![dict exists $excess $name]} {
          dict set excess $name [expr {$arrival - $ceiling}]
          dict set witness $name [format "%s at %.3f ns" [$inst getName] $arrival]
        }
      }
    }
    if {![dict size $excess]} break

    # Give each blamed cell the slowest master that fits under the ceiling, else take it out
    dict for {name over} $excess {
      lassign [dict get $mine $name] cell place driver
      set delay [dict get $::balance_cells($place) [[$cell getMaster] getName]]
      set cap [expr {$delay - $over - $::balance_tolerance}]
      dict set ::balance_caps $place,$driver $cap
      set master [balance_pick $place $cap $cap $driver]
      set old [string map {sky130_fd_sc_hd__ ""} [[$cell getMaster] getName]]
      if {$place ne "split" && $pass < 3 && $master ne ""} {
        puts "  $name ($old ahead of $driver) for [dict get $witness $name]: swapped for [string map {sky130_fd_sc_hd__ ""} $master]"
        $cell swapMaster [[ord::get_db] findMaster $master]
        incr swapped
      } else {
        puts "  $name ($old ahead of $driver) for [dict get $witness $name]: taken back"
        balance_remove $cell
        set ::balance_round [lsearch -all -inline -not -exact $::balance_round [dict get $mine $name]]
        incr removed
      }
    }
    set arrivals [balance_arrivals]
  }
  puts [format "%s: %d delay cells swapped for faster ones and %d taken back, latest flip-flop at %.3f ns against %.3f" \
    $label $swapped $removed [lindex $arrivals end 0] $ceiling]
  return $arrivals
}

# Report the spread of the core clock
proc ::balance_report {label arrivals} {
  puts [format "%s: %d clk_core flip-flops from %.3f to %.3f ns, spread %.3f ns, %d delay cells" $label \
    [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] \
    [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] $::balance_count]
}

# Widen a span {low high low_pin high_pin} of a dict entry by one arrival
proc ::balance_widen {name key arrival pin} {
  upvar 1 $name spans
  if {![dict exists $spans $key]} {
    dict set spans $key [list $arrival $arrival $pin $pin]
    return
  }
  lassign [dict get $spans $key] low high low_pin high_pin
  if {$arrival < $low} {
    set low $arrival
    set low_pin $pin
  }
  if {$arrival > $high} {
    set high $arrival
    set high_pin $pin
  }
  dict set spans $key [list $low $high $low_pin $high_pin]
}

set arrivals [balance_arrivals]
balance_report "Before balance" $arrivals

# End every gated branch with the latest branch
# The tree builder balances the branches behind the root gates on its own estimate, and their latest
# flip-flops came out up to 1.6 ns apart. No round may take the latest flip-flop more than the
# tolerance past where it was before the balance.
set latest [lindex $arrivals end 0]
set ceiling [expr {$latest + $::balance_tolerance}]
for {set round 1} {$round <= 6} {incr round} {
  set spans [dict create]
  foreach entry $arrivals {
    lassign $entry arrival inst pin
    balance_widen spans [balance_branch [$inst findITerm CLK]] $arrival $pin
  }
  set ::balance_round {}
  dict for {branch span} $spans {
    lassign $span low high - high_pin
    set need [expr {$latest - $high}]
    puts [format "  %-32s %7.3f to %7.3f, needs %6.3f ns" $branch $low $high $need]
    if {$branch eq "root" || $need < 2 * $::balance_tolerance} continue
    set master [balance_pick gate $need [expr {$need + $::balance_tolerance}] $branch]
    if {$master eq ""} continue
    balance_insert gate [[ord::get_db_block] findInst $branch] CLK $master $high_pin $high
  }
  if {![llength $::balance_round]} break
  set arrivals [balance_arrivals]
  balance_learn
  set arrivals [balance_bound "Branch round $round" $arrivals $ceiling]
  balance_report "Branch round $round" $arrivals
}

# Raise the early leaf clusters into the window below the latest flip-flop
# Inside one branch the H-tree feeds some far clusters from near branches, and leaves differ by up
# to 0.9 ns. A driver's span covers every flip-flop below it, so that no cell is meant to push a
# deeper leaf past the latest, and the cells that still do are swapped or taken back at once.
# The ceiling moves up to the latest flip-flop of the branch rounds, since the legalizer alone can
# shift a flip-flop by 0.02 ns, which near a fixed ceiling took back split cells that delayed no
# flip-flop on the late path.
set latest [lindex $arrivals end 0]
set floor [expr {$latest - $::balance_window}]
set ceiling [expr {max($ceiling, $latest + $::balance_tolerance)}]
for {set round 1} {$round <= 6} {incr round} {
  set leaves [dict create]
  set spans [dict create]
  set direct [dict create]
  foreach entry $arrivals {
    lassign $entry arrival inst pin
    set net [[$inst findITerm CLK] getNet]
    set chain {}
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![regexp {__(clk)?(buf|dlygate|clkdlybuf)} [[$driver getMaster] getName]]} break
      balance_widen spans $driver $arrival $pin
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain]} {
      dict set leaves [lindex $chain 0] [lrange $chain 1 end]
      dict lappend direct [lindex $chain 0] [list $arrival $pin]
    }
  }

  # Delay no leaf above or below another leaf delayed in the same round
  # Every leaf below the floor counts, however little, because the first rounds leave many leaves
  # just short of it.
  set ::balance_round {}
  set cells 0
  set splits 0
  set delayed [dict create]
  set above [dict create]
  dict for {leaf ancestors} $leaves {
    lassign [dict get $spans $leaf] low high low_pin
    set need [expr {$floor - $low}]
    if {$need <= 0 || [dict exists $above $leaf]} continue
    set clash 0
    foreach ancestor $ancestors {
      if {[dict exists $delayed $ancestor]} {
        set clash 1
      }
    }
    if {$clash} continue
    set master [balance_pick leaf [expr {$need + $::balance_window / 4}] \
      [expr {$latest - $high - $::balance_tolerance}] [$leaf getName]]
    if {$master ne ""} {
      balance_insert leaf $leaf A $master $low_pin $low
      incr cells
    } else {
      # Split the early flip-flops of a driver whose other loads end late onto a buffer of their own
      set early {}
      set early_high $low
      foreach sink [dict get $direct $leaf] {
        lassign $sink arrival pin
        if {$arrival < $floor} {
          lappend early $pin
          set early_high [expr {max($early_high, $arrival)}]
        }
      }
      set master [balance_pick split $need [expr {$latest - $early_high - $::balance_tolerance}] [$leaf getName]]
      if {$master eq "" || ![llength $early]} continue
      balance_split $leaf $early $master $low_pin $low
      incr splits
    }
    dict set delayed $leaf 1
    foreach ancestor $ancestors {
      dict set above $ancestor 1
    }
  }
  puts "Leaf round $round: $cells delay cells ahead of leaf buffers and $splits ahead of early flip-flops below [format %.3f $floor] ns"
  if {!$cells && !$splits} break
  set arrivals [balance_arrivals]
  balance_learn
  set arrivals [balance_bound "Leaf round $round" $arrivals $ceiling]
  balance_report "Leaf round $round" $arrivals
}
balance_report "After balance" $arrivals
