# Netlist of a database

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
puts "Netlist $::env(NETLIST_FILE) from $::env(NETLIST_DB), [llength [[ord::get_db_block] getInsts]] instances"
