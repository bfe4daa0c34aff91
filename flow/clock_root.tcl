# Settings before the clock tree

source [file join [file dirname [info script]] detail_place.tcl]

# Place the root clock gates and their enable flops at the die centre
# The gates go in a small square about the centre, each with its enable flop in the row below, and
# the legalizer settles them before the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offset [expr {round(10 * $dbu)}]
set corners [list [list -1 -1] [list 1 -1] [list -1 1] [list 1 1]]
set index 0
set gates {}
foreach unit {eq out rgn slv} {
  set gate [$block findInst u_clk_ctrl/u_${unit}_gate/u_cell]
  if {$gate eq "NULL"} {
    utl::error FLW 70 "no clock gate u_clk_ctrl/u_${unit}_gate/u_cell"
  }
  lassign [lindex $corners $index] sign_x sign_y
  set x [expr {$centre_x + $sign_x * $offset}]
  set y [expr {$centre_y + $sign_y * 2 * $row_height}]
  $gate setLocation $x $y

  # Find the enable flop through any buffers on the GATE net
  set driver [[[$gate findITerm GATE] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {__(buf|clkbuf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![regexp {__s?e?df} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 71 "the GATE pin of [$gate getName] is not driven by a flip-flop"
  }
  set flop [$driver getInst]
  lappend gates $gate
  $flop setLocation $x [expr {$y - $row_height}]
  puts "Placed [$gate getName] and [$flop getName] at [expr {$x / double($dbu)}], [expr {$y / double($dbu)}] um"
  incr index
}
detailed_placement
check_placement -verbose

# Fix the gates where they are
# The tree builder moves every gate that is not fixed to the middle of its own loads, which took the
# out and slv gates 500 um east of the centre (run K2).
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# Take the SRAM clock pins off their nets until the tree is built
# The tree builder gives macros a tree of their own and delays the register tree to match them, which
# put twelve clkbuf_16 delay buffers (6.5 ns at ss) on the root branch (run K3). flow/post_cts.tcl
# hangs each pin on the nearest leaf buffer of its own clock.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk0 clk1}} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::macro_clock_pins] macro clock pins off their nets: [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 2}]]"
if {[llength $::macro_clock_pins] != 18} {
  utl::error FLW 72 "expected 18 SRAM clock pins, found [llength $::macro_clock_pins]"
}
