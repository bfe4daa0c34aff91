# Grid connectivity on the floorplan

# Read the floorplan with its macros, taps and straps
read_db $::env(CHECK_DB)

# Check that each supply net reaches every supply pin of the placed macros and taps
set failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL: $net: $message"
    incr failures
  } else {
    puts "PASS: $net reaches every supply pin"
  }
}

if {$failures} {
  puts "Grid check: $failures failed"
  exit 1
}
puts "Grid check: all passed"
