# Probe: flow/eco.tcl with the extracted wires read again after each legalization
#
# The put-back probe (flow/put_back_probe.tcl, make put-back-probe) shows that a cell which the ECO
# resizes and then gives its old master and place back keeps the resizer's Steiner estimate on its nets
# in the ECO's timer, although its routed wires stay as they are. This probe runs flow/eco.tcl
# unchanged, but after each pass of its legalization (settle_eco) it reads the extracted wires of every
# net again and then estimates only the nets of the cells that the ECO added, resized or moved, so that
# the next repair round sees the put-back cells on their wires. It is not part of the flow: it writes
# its own database (ECO_OUT) from make eco-reread-probe.

set probe_dir [file dirname [info script]]
set probe_changes 0

# Once eco.tcl defines settle_eco, trace it
proc probe_on_proc {command code result op} {
  if {[lindex $command 1] eq "settle_eco"} {
    trace add execution settle_eco leave probe_after_settle
  }
}
trace add execution proc leave probe_on_proc

proc probe_after_settle {command code result op} {
  global block cells_before probe_changes
  foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)_$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  set changed_nets [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [place_of $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  set estimated 0
  dict for {name net} $changed_nets {
    set sta_net [get_nets -quiet $name]
    if {$sta_net ne ""} {
      est::estimate_parasitic_net $sta_net
      incr estimated
    }
  }
  incr probe_changes
  puts "Probe pass $probe_changes: extracted wires read again; $estimated nets of $changed added, resized or moved cells estimated"
  report_eco_figures "probe pass $probe_changes, on the extracted wires of unchanged cells"
}

source [file join $probe_dir eco.tcl]
