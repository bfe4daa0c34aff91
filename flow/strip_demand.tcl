# Horizontal demand in the channels and column-end rows

read_db $::env(DEMAND_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {round(6.9 * $dbu)}]
set pin_reach [expr {round(3 * $dbu)}]

# List the strips beside each macro column, with the spine-side end as the mouth
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue; set inst}]
set strips {}
foreach column [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]] {
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap inst $macros {if {[[$inst getBBox] xMin] != $column} continue; set inst}]]
  set right [[[lindex $stack 0] getBBox] xMax]
  set mouth [expr {$column < [$core xCenter] ? $right : $column}]
  set names [lmap inst $stack {lindex [split [$inst getName] /] 0}]
  lappend strips "south of [lindex $names 0]" [list $column [$core yMin] $right [[[lindex $stack 0] getBBox] yMin] $mouth]
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] lower_name [lrange $names 0 end-1] upper_name [lrange $names 1 end] {
    lappend strips "$lower_name to $upper_name" [list $column [[$lower getBBox] yMax] $right [[$upper getBBox] yMin] $mouth]
  }
  lappend strips "north of [lindex $names end]" [list $column [[[lindex $stack end] getBBox] yMax] $right [$core yMax] $mouth]
}

# Count the tracks that cross a vertical cut of a strip on one layer
proc tracks_across {layer_name low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
  set count 0
  foreach y [$grid getGridY] {
    if {$y > $low && $y < $high} {
      incr count
    }
  }
  return $count
}

# Find the capture flops, the loads of each macro's read data
set capture [dict create]
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $macro && [$load isInputSignal]} {
        dict set capture [$load getInst] 1
      }
    }
  }
}

# Sort a net by the first kind that fits, as flow/net_kinds.tcl does
proc net_kind {net} {
  set kind logic
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return "macro [regsub {[01]?\[\d+\]$|[01]$} $pin {}]"
    } elseif {[dict exists $::capture [$iterm getInst]]} {
      set kind capture
    } elseif {$kind eq "logic" && $pin in {CLK GCLK}} {
      set kind clock
    } elseif {$kind eq "logic" && $pin in {SCD SCE}} {
      set kind scan
    }
  }
  return $kind
}

# Find every net's pins once
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points $x $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points $x $y
    }
  }
  if {[llength $points] >= 4} {
    dict set pins $net $points
  }
}
puts "[dict size $pins] nets with two or more placed pins"

puts [format "\n%-16s %7s %6s %7s %7s %7s %7s %7s %7s %7s" Strip Height Cells "Util" Nets Mouth Peak "met1" "met3" Capacity]
foreach {name strip} $strips {
  lassign $strip left bottom right top mouth

  # Sum the standard cells in the strip
  set cells 0
  set owners [dict create]
  set area 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      incr cells
      set owner [lindex [split [$inst getName] /] 0]
      if {[dict exists $capture $inst]} {
        set owner "capture flops"
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
        set owner "buffers"
      }
      dict incr owners $owner
      set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
  }
  set utilization [expr {100.0 * $area / (($right - $left) * double($top - $bottom))}]

  # Spread each net's horizontal run over the strip, out to the mouth if it leaves the strip
  set bins [expr {($right - $left) / $bin + 1}]
  set profile [lrepeat $bins 0]
  set nets 0
  set leaving 0
  set kinds [dict create]
  dict for {net points} $pins {
    set inside {}
    set outside 0
    foreach {x y} $points {
      if {$x >= $left && $x <= $right && $y >= $bottom - $pin_reach && $y <= $top + $pin_reach} {
        lappend inside $x
      } else {
        set outside 1
      }
    }
    if {[llength $inside] == 0} continue
    incr nets
    if {$outside} {
      lappend inside $mouth
      incr leaving
      dict incr kinds [net_kind $net]
    }
    set first [expr {([tcl::mathfunc::min {*}$inside] - $left) / $bin}]
    set last [expr {min($bins - 1, ([tcl::mathfunc::max {*}$inside] - $left) / $bin)}]
    for {set index $first} {$index <= $last} {incr index} {
      lset profile $index [expr {[lindex $profile $index] + 1}]
    }
  }

  # Compare the busiest cut with the tracks that cross it after the adjustments
  set met1 [tracks_across met1 $bottom $top]
  set met3 [tracks_across met3 $bottom $top]
  # Take the layer adjustments of flow/global_route.tcl
  set capacity [expr {round($met1 * 0.7 + $met3 * 0.9)}]
  puts [format "%-16s %7.2f %6d %6.0f%% %7d %7d %7d %7d %7d %7d" $name [expr {($top - $bottom) / double($dbu)}] \
    $cells $utilization $nets $leaving [tcl::mathfunc::max {*}$profile] $met1 $met3 $capacity]
  puts "  nets leaving the strip by kind: [lsort -stride 2 -index 1 -integer -decreasing $kinds]"
  puts "  cells by top-level instance: [lrange [lsort -stride 2 -index 1 -integer -decreasing $owners] 0 13]"
  puts "  profile every 6.9 um from x [expr {$left / double($dbu)}]: $profile"
}
