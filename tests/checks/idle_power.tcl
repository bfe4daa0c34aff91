# Standard-cell power from simulated activity

read_db $::env(POWER_DB)
puts "Database $::env(POWER_DB)"
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}

# Read extracted parasitics while the names still match the file
set spef ""
if {[info exists ::env(POWER_SPEF)]} {
  set spef $::env(POWER_SPEF)
}
if {$spef ne ""} {
  read_spef $spef
  puts "Parasitics $spef"
}

# Read the constraints while the names still match them
set writing [info exists ::env(POWER_NETLIST)]
if {!$writing} {
  foreach constraints $::env(POWER_SDC) {
    read_sdc $constraints
  }
  puts "Constraints $::env(POWER_SDC)"
}

# Rename cells and inner nets by their database ids
# The activity reader takes no "/" in a name, and the flat names carry the hierarchy in it. The
# simulated netlist is written after the same renaming, so both sides agree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst rename "cell_[$inst getId]"
}
foreach net [$block getNets] {
  if {![llength [$net getBTerms]]} {
    $net rename "net_[$net getId]"
  }
}

# Write the netlist for simulation
if {$writing} {
  write_verilog $::env(POWER_NETLIST)
  puts "Netlist $::env(POWER_NETLIST) with [llength [$block getInsts]] cells"
  exit 0
}

# Clocks and estimated parasitics
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}

# Activity of the run
read_saif -scope idle_power_top/bench/dut $::env(POWER_SAIF)
puts "Activity $::env(POWER_SAIF)"

# Count the annotated pins by each pin's activity origin
# report_activity_annotation counts more SAIF entries than the final netlist has pins (954,068 against
# 378,783 on run R2) and prints the difference as an unsigned underflow, so the pins are counted here.
set annotated 0
set unannotated {}
foreach pin [get_pins -hierarchical *] {
  if {[lindex [get_property $pin activity] 2] eq "saif"} {
    incr annotated
  } else {
    lappend unannotated [get_full_name $pin]
  }
}
puts "annotated [expr {$annotated}]"
puts "unannotated [llength $unannotated]"
puts "first unannotated pins: [lrange $unannotated 0 4]"

# Power by group, standard cells being all but macros and pads
report_power
report_power -digits 6 -format json > $::env(POWER_JSON)
puts "Power report $::env(POWER_JSON)"
