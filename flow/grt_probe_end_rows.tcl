# Global-route probe with more met1 in the column-end rows

# Read the placed design and the flow's routing layers
read_db $::env(PROBE_DB)
source [file join [file dirname [info script]] global_route.tcl]
set out $::env(PROBE_OUT)
file mkdir $out

# Give met1 in the rows beyond each column end the channels' adjustment
# These rows are open to placement, so pin access there is tighter than in the channels.
set adjustment $::env(END_ROW_MET1_ADJUSTMENT)
set core [$block getCoreArea]
foreach column [lsort -unique [lmap inst $macros {[$inst getBBox] xMin}]] {
  set stack [lmap inst $macros {if {[[$inst getBBox] xMin] != $column} continue; set inst}]
  set right [[[lindex $stack 0] getBBox] xMax]
  set bottom [tcl::mathfunc::min {*}[lmap inst $stack {[$inst getBBox] yMin}]]
  set top [tcl::mathfunc::max {*}[lmap inst $stack {[$inst getBBox] yMax}]]
  foreach {low high} [list [$core yMin] $bottom $top [$core yMax]] {
    set region [lmap value [list $column $low $right $high] {expr {$value / double($dbu)}}]
    set_global_routing_region_adjustment $region -layer met1 -adjustment $adjustment
    puts "Region adjustment $adjustment on met1 over $region"
  }
}

# Route with congestion allowed, so that the overflow can be measured
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
puts "Wrote $out/congestion.rpt"
