# Timing inputs of a check

# Read the database, a bad case, the corner's views, the constraints and the parasitics named by the
# environment variables PREFIX_DB, PREFIX_CASE, PREFIX_LIBS, PREFIX_SDC and PREFIX_SPEF
proc read_check_timing {prefix} {
  read_db $::env(${prefix}_DB)
  puts "Database $::env(${prefix}_DB)"
  if {[info exists ::env(${prefix}_CASE)] && $::env(${prefix}_CASE) ne ""} {
    puts "Applying $::env(${prefix}_CASE)"
    uplevel #0 [list source $::env(${prefix}_CASE)]
  }
  foreach library $::env(${prefix}_LIBS) {
    read_liberty $library
  }
  foreach constraints $::env(${prefix}_SDC) {
    read_sdc $constraints
  }
  puts "Constraints $::env(${prefix}_SDC)"
  set_propagated_clock [all_clocks]

  # Take the extracted file, else estimate from placement
  if {[info exists ::env(${prefix}_SPEF)] && $::env(${prefix}_SPEF) ne ""} {
    read_spef $::env(${prefix}_SPEF)
    puts "Parasitics $::env(${prefix}_SPEF)"
  } else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "Parasitics estimated from placement"
  }
}
