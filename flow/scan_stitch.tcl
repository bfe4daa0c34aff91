# Scan chains

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Sort the scan flip-flops by clock domain
set domains [dict create]
set members [dict create]
foreach clock {clk_core clk_smp clk_reg} {
  foreach register [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $register]
    if {![regexp {__s(e?)df} [[$inst getMaster] getName]]} continue
    if {[dict exists $members $inst]} {
      utl::error FLW 20 "[$inst getName] is clocked by two clocks"
    }
    dict set members $inst $clock
    dict lappend domains $clock $inst
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {__s(e?)df} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [dict size $members]} {
  utl::error FLW 21 "[expr {$scan_flops - [dict size $members]}] scan flip-flops have no clock"
}

# Keep each flip-flop that feeds only another one's D input right ahead of it
# A synchronizer's first stage then never ends a chain, and its output reaches nothing but the second stage.
set next [dict create]
set previous [dict create]
dict for {inst clock} $members {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
  set load [lindex $loads 0]
  set follower [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || $follower eq $inst} continue
  if {![dict exists $members $follower] || [dict get $members $follower] ne $clock} continue
  dict set next $inst $follower
  dict set previous $follower $inst
}

# Find the flops that capture read data into the closed rows, by the blockage that they will sit in
# flow/capture_flops.tcl moves each of them beside its dout pin after global placement, so the chains
# take them there rather than where global placement left them.
set closed {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && [$blockage getInstance] eq "NULL"} {
    lappend closed [$blockage getBBox]
  }
}
set sites [dict create]
set groups [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - 1}]
    } else {
      set y [expr {[$box yMax] + 1}]
    }
    set index -1
    for {set i 0} {$i < [llength $closed]} {incr i} {
      set rows [lindex $closed $i]
      if {$x > [$rows xMin] && $x < [$rows xMax] && $y > [$rows yMin] && $y < [$rows yMax]} {
        set index $i
      }
    }
    if {$index < 0} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![$load isInputSignal] || ![dict exists $members $inst]} continue
      dict set sites $inst [list $x $y]
      dict lappend groups [list $index [dict get $members $inst]] $inst
    }
  }
}

# Take the capture flops out of the linked runs
dict for {inst -} $sites {
  if {[dict exists $next $inst]} {
    dict unset previous [dict get $next $inst]
    dict unset next $inst
  }
  if {[dict exists $previous $inst]} {
    dict unset next [dict get $previous $inst]
    dict unset previous $inst
  }
}

# Chain the capture flops of each closed strip as one run that starts and ends at its spine-side mouth
# The run goes out along one macro edge and back along the other, or through every other flop and
# back through the rest where only one edge has pins, so that a single scan net leaves the strip.
set capture_runs [dict create]
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
dict for {key flops} $groups {
  lassign $key index clock
  set rows [lindex $closed $index]
  set mouth [expr {[$rows xMax] < $core_middle ? [$rows xMax] : [$rows xMin]}]
  set middle [expr {([$rows yMin] + [$rows yMax]) / 2}]
  set lower {}
  set upper {}
  foreach inst $flops {
    lassign [dict get $sites $inst] x y
    set entry [list [expr {abs($x - $mouth)}] $inst]
    if {$y < $middle} {
      lappend lower $entry
    } else {
      lappend upper $entry
    }
  }
  set out [lmap entry [lsort -integer -index 0 $lower] {lindex $entry 1}]
  set back [lmap entry [lsort -integer -decreasing -index 0 $upper] {lindex $entry 1}]
  if {![llength $out] || ![llength $back]} {
    set ranked [concat $out [lreverse $back]]
    set out {}
    set back {}
    foreach {even odd} $ranked {
      lappend out $even
      if {$odd ne ""} {
        lappend back $odd
      }
    }
    set back [lreverse $back]
  }
  dict lappend capture_runs $clock [list $middle $mouth [concat $out $back]]
}
puts "Scan stitching: [dict size $sites] capture flops in [dict size $groups] runs, one for each closed strip"

# Form runs of linked flip-flops, each placed at its first member
proc runs_of {flops next previous} {
  set runs {}
  set seen [dict create]
  foreach inst $flops {
    if {[dict exists $previous $inst] || [dict exists $seen $inst]} continue
    set run {}
    while {1} {
      lappend run $inst
      dict set seen $inst 1
      if {![dict exists $next $inst] || [dict exists $seen [dict get $next $inst]]} break
      set inst [dict get $next $inst]
    }
    lappend runs $run
  }
  foreach inst $flops {
    if {![dict exists $seen $inst]} {
      lappend runs [list $inst]
      dict set seen $inst 1
    }
  }
  return $runs
}

# Give clk_smp and clk_reg their fixed chains and clk_core the rest, in the order that the constraints expect
set shares [dict create \
  clk_core [expr {$chain_count - $::env(SCAN_CHAINS_SMP) - $::env(SCAN_CHAINS_REG)}] \
  clk_smp $::env(SCAN_CHAINS_SMP) \
  clk_reg $::env(SCAN_CHAINS_REG)]
set total [dict size $members]
dict for {clock share} $shares {
  if {![dict exists $domains $clock]} {
    utl::error FLW 23 "no scan flip-flop is clocked by $clock"
  }
}

# Cut each domain into horizontal bands of equal length and run each band from west to east
set chains {}
foreach clock [dict keys $shares] {
  set flops [dict get $domains $clock]
  set loose [lmap inst $flops {
    if {[dict exists $sites $inst]} continue
    set inst
  }]
  set runs {}
  foreach run [runs_of $loose $next $previous] {
    lassign [[lindex $run 0] getLocation] x y
    lappend runs [list $y $x $run]
  }
  if {[dict exists $capture_runs $clock]} {
    lappend runs {*}[dict get $capture_runs $clock]
  }
  set runs [lsort -integer -index 0 $runs]
  set bands [dict get $shares $clock]
  set per_band [expr {double([llength $flops]) / $bands}]
  set band {}
  set count 0
  set filled 0
  foreach entry $runs {
    lappend band $entry
    incr count [llength [lindex $entry 2]]
    if {$count >= ($filled + 1) * $per_band && $filled < $bands - 1} {
      lappend chains [list $clock $band]
      set band {}
      incr filled
    }
  }
  lappend chains [list $clock $band]
}

# Return the net on a port, making one if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the net on a flip-flop's Q output, making one if it has none
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that no longer has loads, with its tie cell or the buffers fed by one
proc release_constant {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match *__conb_* $master]} {
    $driver disconnect
    odb::dbNet_destroy $net
    if {[[$inst findITerm HI] getNet] eq "NULL" && [[$inst findITerm LO] getNet] eq "NULL"} {
      odb::dbInst_destroy $inst
    }
  } elseif {[string match *__buf_* $master]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    release_constant $input
  } else {
    utl::error FLW 22 "[$net getName] is driven by [$inst getName] ($master), not a tie cell"
  }
}

# Stitch the chains and hand each last Q output to its scan_out port through an AND with test_mode
# The RTL drives scan_out low, and the gate keeps it low in mission mode (test_mode = 0). The last
# flip-flop of a chain is often a datapath register without reset, which would otherwise put its
# unknown state and its toggling on the port after reset.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set test_mode [port_net test_mode]
foreach chain $chains {
  lassign $chain clock band
  set order {}
  foreach entry [lsort -integer -index 1 $band] {
    lappend order {*}[lindex $entry 2]
  }
  set source [port_net "scan_in\[$index\]"]
  foreach inst $order {
    set iterm [$inst findITerm SCD]
    $iterm disconnect
    $iterm connect $source
    set source [output_net $inst]
  }

  # Detach the constant that the RTL drives on the scan output
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    release_constant $old
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block "scan_out_gate_${index}_x"]
  [$gate findITerm X] connect $gated
  $bterm connect $gated
  puts $report "chain $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  incr index
}
close $report
puts "Scan stitching: $index chains over $total flip-flops"
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
