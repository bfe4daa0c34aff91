# Hand-off views of the routed block

# Read the final database with one corner only, so that the timing view carries that corner alone
read_liberty $::env(HANDOFF_LIB)
foreach lib $::env(HANDOFF_SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the timing view of the corner
write_timing_model -library_name blencathra_eq_$::env(HANDOFF_CORNER) -cell_name blencathra_eq \
  $::env(HANDOFF_DIR)/blencathra_eq_$::env(HANDOFF_CORNER).lib

# Write the abstract once, with the typical corner
if {$::env(HANDOFF_CORNER) eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/blencathra_eq.lef
}
