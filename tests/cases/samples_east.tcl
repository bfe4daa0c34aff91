# Bad floorplan: sample pins on the east edge

# Move the sample data pins to the east edge, where the floorplan check must reject them
set block [ord::get_db_block]
set die [$block getDieArea]
set y 900.0
foreach bterm [$block getBTerms] {
  if {![string match smp_data* [$bterm getName]]} continue
  place_pin -pin_name [$bterm getName] -layer met3 -location [list [expr {[$die xMax] / 1000.0}] $y] -pin_size {0.3 0.3} -force_to_die_boundary
  set y [expr {$y + 1.36}]
}
