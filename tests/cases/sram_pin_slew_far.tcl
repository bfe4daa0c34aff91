# The far driver of an SRAM address pin at its weakest drive, a bad input of the SRAM pin slew check

# Find the pin's driver
set block [ord::get_db_block]
set pin_name {u_cb1/u_macro/addr1[3]}
set iterm [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
set driver [[$iterm getNet] getFirstOutput]
if {$driver eq "NULL"} {
  error "$pin_name has no driver"
}
set inst [$driver getInst]
set master [[$inst getMaster] getName]

# Swap it for the _1 cell of its family
if {![regexp {^(.*)_[0-9]+$} $master -> family] || $master eq "${family}_1"} {
  error "[$inst getName] ($master) has no weaker drive strength"
}
set weak [[ord::get_db] findMaster ${family}_1]
if {$weak eq "NULL" || ![$inst swapMaster $weak]} {
  error "cannot swap [$inst getName] from $master to ${family}_1"
}
lassign [$inst getLocation] x y
lassign [$iterm getAvgXY] found pin_x pin_y
set units [$block getDbUnitsPerMicron]
puts [format "Swapped %s from %s to %s_1, %.0f um from %s" [$inst getName] $master $family \
  [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}] $pin_name]
