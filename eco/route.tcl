# Revision B detailed route

read_db $::env(ECO_RESULTS)/eco_3_grt.odb
set block [ord::get_db_block]

# Route the stripped nets on revision A's layers
# The router keeps the wires of every other net, and its rounds after the first work on all of
# revision A's markers too, so the rounds are capped.
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $::env(ECO_REPORTS)/eco_4_route_drc.rpt \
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
