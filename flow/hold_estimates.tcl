# Estimate input flops above u_cb0

# Hold the first flops behind the estimate ports beside their pins before the scan chains are stitched
# The estimate pins sit at the north end of the west edge, above u_cb0. Each input port is followed
# through buffers and inverters to the flops whose D input it reaches, and the output port back to the
# flop that drives it. Those cells go into a block at the west end of the rows above u_cb0, as the
# soft-symbol FIFO does above u_ws1, so that the chains and the pin order see them where they stay.
# They are fixed (FIRM) until flow/hold_units.tcl releases them to the legalizer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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

# Follow each estimate port to its first flops
set held [dict create]
set flops 0
set buffers 0
foreach bterm [$block getBTerms] {
  if {![string match est_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  set reached 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "" || $net eq "NULL"} continue
    set steps {}
    if {$input} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend steps $iterm
        }
      }
    } elseif {[$net getFirstOutput] ne "NULL"} {
      lappend steps [$net getFirstOutput]
    }
    foreach iterm $steps {
      set inst [$iterm getInst]
      if {[is_flop $inst] && (!$input || [[$iterm getMTerm] getName] eq "D")} {
        if {![dict exists $held $inst]} {
          incr flops
        }
        dict set held $inst 1
        incr reached
      } elseif {[is_buffer $inst] && ![dict exists $held $inst]} {
        dict set held $inst 1
        incr buffers
        if {$input} {
          lappend nets [output_of $inst]
        } else {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  if {!$reached} {
    utl::error FLW 63 "[$bterm getName] reaches no flip-flop through buffers and inverters"
  }
}
set cells [dict keys $held]

# Find the rows above u_cb0, clear of its halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_cb0/* [$inst getName]]} {
    set macro [$inst getBBox]
  }
}
set bottom [expr {[$macro yMax] + round($::env(MACRO_HALO) * $dbu) + $row_height}]
set top [$core yMax]

# Size the block at the placement density and as tall as the rows
set area 0
set widest 0
foreach inst $cells {
  set master [$inst getMaster]
  incr area [expr {[$master getWidth] * [$master getHeight]}]
  set widest [expr {max($widest, [$master getWidth])}]
}
set left [$core xMin]
set right [expr {$left + max(2 * $widest, round($area / $::env(PLACE_DENSITY) / ($top - $bottom)))}]

# Spread the cells over the block, keeping each one's rank along x and along y
# spread comes from flow/hold_fifo.tcl.
set xs [spread $cells 0 $left [expr {$right - $widest}]]
set ys [spread $cells 1 $bottom [expr {$top - $row_height}]]
foreach inst $cells {
  $inst setLocation [dict get $xs $inst] [dict get $ys $inst]
  $inst setPlacementStatus FIRM
}
puts [format "Held %d flip-flops and %d buffers behind the estimate ports (%.0f um2) from %.1f to %.1f um above u_cb0" \
  $flops $buffers [expr {$area / double($dbu * $dbu)}] [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
