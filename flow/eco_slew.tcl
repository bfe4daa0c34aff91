# Buffer the nets that repair_design leaves over the slew limit
#
# On the layout of run R6, the worst slews were on nets that no timing path reaches, such as
# g_lane[1].u_lane/u_real/_147_/Y (an xnor2_1 placed 750 um from its two loads, 4.6 ns on placement
# parasitics). report_checks -unconstrained finds no path through them, and repair_design repaired none
# of them (84 pins before and after on R6's routed database). The sign-off timer still checks their
# slew. Each such net gets a buffer beside its driver, which then drives only that short wire, and the
# buffer drives the long one.
#
# Sourced by flow/eco.tcl after repair_design, inside the incremental global route. Sets
# ::eco_slew_buffers to the names of the buffers added.

set eco_slew_cell sky130_fd_sc_hd__buf_8
set ::eco_slew_buffers {}

# The pins over the slew limit, as the timer lists them
proc eco_slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 3
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      utl::error FLW 85 "cannot read the slew report line: $line"
    }
  }
  return $pins
}

set block [ord::get_db_block]
set nets [dict create]
foreach name [eco_slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # A port: its buffer from flow/port_buffers.tcl drives it
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set dbnet [sta::sta_to_db_net $net]
  if {[$dbnet isSpecial] || [$dbnet isDoNotTouch]} continue
  dict set nets [$dbnet getName] $dbnet
}

set dbu [$block getDbUnitsPerMicron]
dict for {name dbnet} $nets {
  set driver [$dbnet getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x y
  set before [llength [$block getInsts]]
  set result [insert_buffer -buffer_cell $eco_slew_cell -net [get_nets $name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_slewbuf_[llength $::eco_slew_buffers]]
  if {[llength [$block getInsts]] != $before + 1} {
    utl::error FLW 86 "insert_buffer on $name did not add one instance"
  }
  lappend ::eco_slew_buffers [[sta::sta_to_db_inst $result] getName]
}
puts "ECO slew buffers: [llength $::eco_slew_buffers] added on nets that repair_design left over the limit"
