# Hand-off timing at one corner

# Read one corner only
set corner $::env(HANDOFF_CORNER)
puts "Hand-off timing at $corner"
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Take the divider from the SPEF header, since the flat instance names contain slashes
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
puts "Read [file tail $spef]"

# Read the constraints with the tree built, so that port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  puts "Reading $sdc"
  source $sdc
}
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
puts "Wrote $::env(HANDOFF_SDC_OUT)"

# Report each clock's insertion delay at its registers
proc report_insertion {corner driver} {
  foreach clock {clk_core clk_smp clk_reg} {
    lassign [::clock_arrival::measure $clock] name pins means
    set latencies {}
    dict for {pin corners} $pins {
      dict for {- seconds} $corners {
        lappend latencies [expr {$seconds * 1e9}]
      }
    }
    if {![llength $latencies]} {
      utl::error FLW 90 "$clock reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "Insertion %s %s %s: registers %d, min %.3f ns, mean %.3f ns, max %.3f ns" $clock $corner $driver \
      [llength $latencies] [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]
  }
}

# Write the timing model of the corner
if {[info exists ::env(HANDOFF_LIB_OUT)]} {
  report_insertion $corner ideal
  write_timing_model -library_name blencathra_eq_$corner -cell_name blencathra_eq $::env(HANDOFF_LIB_OUT)
  puts "Wrote $::env(HANDOFF_LIB_OUT)"

  # Drive the clock pins with the boundary buf_4 once the model is written, to compare
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk_core clk_smp clk_reg}]
  report_insertion $corner buf_4
}
