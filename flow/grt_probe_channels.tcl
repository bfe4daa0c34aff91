# Global-route probe without the channel adjustments

# Read the placed design and the flow's routing layers
# A region adjustment takes its share off the layer's already adjusted capacity, so the 0.1 that
# global_route.tcl sets on met1 in the channels removes tracks there. With no channel width given,
# global_route.tcl finds no channel and sets none.
read_db $::env(PROBE_DB)
set ::env(MACRO_CHANNEL) 0
source [file join [file dirname [info script]] global_route.tcl]
set out $::env(PROBE_OUT)
file mkdir $out

# Route with congestion allowed, so that the overflow can be measured
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
puts "Wrote $out/congestion.rpt"
