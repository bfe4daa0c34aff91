# Flow checks on the placed database

# Read the database and one mode's constraints
set mode $::env(CHECK_MODE)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set failures 0
puts "Checking $::env(CHECK_DB) in mode $mode"
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
read_sdc $::env(PROJECT_ROOT)/constraints/blencathra_eq.sdc

# Count unconstrained endpoints
# check_setup returns 1 when it finds nothing
if {[check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  puts "PASS: every endpoint is constrained and every register clocked"
} else {
  puts "FAIL: check_setup found unclocked registers, unconstrained endpoints or loops"
  incr failures
}

# Check each macro against the core, the grid and the other macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL: macro $name is [$inst getPlacementStatus], not fixed"
    incr bad_macros
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: macro $name lies outside the core"
    incr bad_macros
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL: macro $name is off the manufacturing grid"
    incr bad_macros
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL: macro $name overlaps [$other getName]"
      incr bad_macros
    }
  }
}
if {$bad_macros} {
  incr failures
} else {
  puts "PASS: [llength $macros] macros are fixed, on the grid, inside the core and apart"
}

# Check that every supply pin is on its net and each net reaches the grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      if {$open_pins < 10} {
        puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  puts "FAIL: $open_pins supply pins are not connected"
  incr failures
} else {
  puts "PASS: every supply pin is connected"
}
# Check the grid's connectivity on a legal placement only, since globally placed cells sit off their rows
if {$::env(CHECK_GRID)} {
  set grid_nets {VDD VSS}
} else {
  set grid_nets {}
  puts "NOTE: grid connectivity is checked on the floorplan database by check-grid"
}
foreach net $grid_nets {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL: $net: $message"
    incr failures
  } else {
    puts "PASS: $net reaches every supply pin"
  }
}

if {$failures} {
  puts "Flow checks in mode $mode: $failures failed"
  exit 1
}
puts "Flow checks in mode $mode: all passed"
