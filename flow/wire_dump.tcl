# Net wire signatures of a database

read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set out [open $::env(WIRE_DUMP) w]

# Write each signal net's wire entries and shapes
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $out "[$net getName] none"
  } else {
    puts $out "[$net getName] [$wire length]/[$wire count]"
  }
  incr count
}
close $out
puts "Wrote $count nets of $::env(WIRE_DB) to $::env(WIRE_DUMP)"
