# Antenna ratios cut to 10 on met1 to met4, so that the ECO's antenna rounds have work on a small block

# Replace the differential area ratio of each routing layer
# The database that the ECO writes keeps these rules, so it serves only this trial.
set tech [ord::get_db_tech]
foreach name {met1 met2 met3 met4} {
  [[$tech findLayer $name] getDefaultAntennaRule] setDiffPAR 10
}
puts "Antenna ratio of met1 to met4 set to 10"
