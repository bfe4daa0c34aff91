# Router rounds on the post-route ECO's routed database (make polish)
#
# A new router session on the ECO's result finds more violations than the ECO's last round reported,
# and its rounds from the third on reroute the nets in each marker's region. On run R12b's ECO
# database six such rounds went from 9,566 to 8,024 violations by the router's count, and the sign-off
# command's router findings fell from 4,994 to 3,535, its DRC errors from 1,260 to 883 and its LVS
# shorts from 216 to 152 (run R13p). No cell is added, moved or resized.

read_db $::env(POLISH_IN)
set block [ord::get_db_block]

# Route on the flow's layers, and route afresh the net of a pin that lost its access point (DRT-1231)
source [file join [file dirname [info script]] eco_route.tcl]
set_routing_layers -signal met1-met4 -clock met3-met4
route_eco $block -output_drc $::env(POLISH_DRC) -droute_end_iter $::env(POLISH_END_ITERATION) \
  -save_guide_updates -verbose 1

check_antennas -report_file $::env(POLISH_ANTENNAS)
write_db $::env(POLISH_OUT)
puts "Wrote $::env(POLISH_OUT)"
