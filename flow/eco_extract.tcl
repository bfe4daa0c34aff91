# ECO parasitics

set corner $::env(ECO_CORNER)
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)_$corner.spef
puts "Extracting $::env(ECO_DB) at the $corner corner"
read_db $::env(RESULTS_DIR)/$::env(ECO_DB)

# Set the cut resistances of the sign-off extraction
# The rules hold none. They stay in this session, which writes no database.
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(ECO_CUT_RESISTANCE) {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES_[string toupper $corner])
write_spef $spef

# Set the divider to | where a flat name holds a slash
# The reader would otherwise look for a module in front of each slash.
set channel [open $spef]
set flat 0
while {[gets $channel line] >= 0 && ![string match {\*D_NET*} $line]} {
  if {[regexp {^\*[0-9]+ \S*[^\\\s]/} $line]} {
    set flat 1
    break
  }
}
close $channel
if {$flat} {
  exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef
}
puts "Wrote $spef with divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]"
