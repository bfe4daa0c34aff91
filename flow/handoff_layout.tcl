# Hand-off abstract and netlists

read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out.lef
puts "Wrote $out.lef"

# Find the fill, decap and tap cells, which have no signal pin
# The well pins count as supply pins, since a few kit LEFs give VPB and VNB no USE.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni {VPB VNB}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "Leaving out [llength $physical] masters without signal pins"

# Write the netlists with and without supply pins
write_verilog -remove_cells $physical $out.v
puts "Wrote $out.v"
write_verilog -include_pwr_gnd -remove_cells $physical $out.pg.v
puts "Wrote $out.pg.v"
