# Revision B detailed route

read_db $::env(ECO_RESULTS)/eco_3_grt.odb
set block [ord::get_db_block]

# Route the stripped nets on revision A's layers
# The router keeps the wires of every other net, and its rounds after the first work on all of
# revision A's markers too, so the rounds are capped.
# A pin that the router finds no access point for (DRT-1231) has its net routed afresh, at most
# ECO_ACCESS_ROUNDS times, as in revision A's ECO. On revision A of run R12b the first round stopped on
# u_regenerator/mac_left[3]$_DFFE_PN0P_/RESET_B.
source [file join [file dirname [info script]] .. flow eco_route.tcl]
set_routing_layers -signal met1-met4 -clock met3-met4
route_eco $block -output_drc $::env(ECO_REPORTS)/eco_4_route_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -save_guide_updates -verbose 1

# Check antennas on the whole block and on the soft-symbol nets
check_antennas -report_file $::env(ECO_REPORTS)/eco_4_antennas.log
set violating 0
foreach bterm [$block getBTerms] {
  if {![string match sym_* [$bterm getName]]} continue
  if {[check_antennas -net [[$bterm getNet] getName]]} {
    puts "Antenna violation on [[$bterm getNet] getName]"
    incr violating
  }
}
puts "$violating soft-symbol nets break an antenna rule"

write_db $::env(ECO_RESULTS)/eco_4_route.odb
