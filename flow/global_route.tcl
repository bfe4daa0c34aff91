# Global routing settings

# Signals on met1 to met4 and the clock on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep some room for pin access on the lower layers
# With 0.45 and 0.35 on met1 and met2 the demand of the placed block exceeded their capacity
# (run G3), so these are closer to the platform's 0.2.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

set block [ord::get_db_block]

# Route the clock nets at normal width and spacing
# The router otherwise drops the tree's non-default rules two or three nets at a time, each after ten
# more rounds, and spent over an hour so on the 76 clock nets that carry one.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Let the stock step's incremental routes keep the congestion of the first route
# Each global_route call resets the congestion settings, so the stock step's -end_incremental after
# power recovery stopped on the overflow that -allow_congestion had let through (GRT-0116). Three
# rounds keep each incremental route, antenna repair's too, short.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion -congestion_iterations 3
    }
    ::global_route_stock {*}$args
  }
}

# Keep tie cells off their neighbours, which otherwise break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
