# Global routing settings

# Signals on met1 to met4 and the clock on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep room for pin access on the lower layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Give the cell-free middles of the macro channels their full met1 capacity
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(CHANNEL_BAND) * $dbu)}]
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue; set inst}]
foreach lower $macros {
  set low [$lower getBBox]
  foreach upper $macros {
    set up [$upper getBBox]
    set gap [expr {[$up yMin] - [$low yMax]}]
    if {[$up xMin] != [$low xMin] || $gap <= 2 * $band || $gap > 2 * round($::env(MACRO_CHANNEL) * $dbu)} continue
    set region [lmap value [list [$low xMin] [expr {[$low yMax] + $band}] [$low xMax] [expr {[$up yMin] - $band}]] {expr {$value / double($dbu)}}]
    set_global_routing_region_adjustment $region -layer met1 -adjustment 0.1
    puts "Region adjustment 0.1 on met1 over $region"
  }
}

# Keep tie cells off their neighbours, which otherwise break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
