# Detailed placement settings

# Remove the partial blockages beside u_taps once the global placer has used them
# The legalizer searches far around every partial blockage and took over ten minutes on a small netlist with them, against ten seconds without.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100 && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed partial blockages before detailed placement"

# Keep tie cells off their neighbours, which otherwise break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source [file join [file dirname [info script]] clear_columns.tcl]
