# Core clock skew

set corner $::env(SKEW_CORNER)
set limit $::env(SKEW_LIMIT)
puts "Core clock skew at $corner against $limit ns"

# Read the design at the corner
source [file join [file dirname [info script]] read_timing.tcl]
read_check_timing SKEW

# Take one arrival a pin, without the derates that set early and late apart
unset_timing_derate

# Return the clock gate that a clock pin sits behind, "root" if none, or "open" if a net has no clock driver
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return root
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return open
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lclkp* $master]} {
      return [$inst getName]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return open
    }
  }
  return open
}

# Convert database units to microns
proc um {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Flip-flops of the database by the clock that reaches them
set block [ord::get_db_block]
set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] ""
  }
}
set core_pins [dict create]
foreach clock {clk_core clk_smp clk_reg} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $flops $name]} continue
    dict set flops $name [concat [dict get $flops $name] $clock]
    if {$clock eq "clk_core"} {
      dict set core_pins $name $pin
    }
  }
}
set unclocked {}
dict for {name clocks} $flops {
  if {![llength $clocks]} {
    lappend unclocked $name
  }
}
puts "[dict size $flops] flip-flops, [dict size $core_pins] on clk_core"
set failures 0
if {[llength $unclocked]} {
  puts "FAIL: [llength $unclocked] flip-flops have no clock, first [lrange $unclocked 0 4]"
  incr failures
}

# Arrival of the rising clock at every clk_core flip-flop
set arrivals {}
set missing {}
set branches [dict create]
dict for {name pin} $core_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    lappend missing $name
    continue
  }
  set branch [clock_branch [[$block findInst $name] findITerm CLK]]
  lappend arrivals [list $arrival $name $branch]
  dict lappend branches $branch $arrival
}
if {[llength $missing]} {
  puts "FAIL: [llength $missing] clk_core flip-flops have no clock arrival, first [lrange $missing 0 4]"
  incr failures
}
if {![llength $arrivals]} {
  puts "FAIL: no clk_core flip-flop has an arrival"
  exit 1
}
if {[dict exists $branches open]} {
  puts "FAIL: [llength [dict get $branches open]] clk_core flip-flops hang from a net that no clock buffer or gate drives"
  incr failures
}

# Clock gates and their branches
puts ""
puts [format "%-32s %-14s %9s %9s %9s %9s %7s" Branch "Location (um)" Sinks Earliest Latest Spread Input]
dict for {branch values} [lsort -stride 2 -index 0 $branches] {
  set values [lsort -real $values]
  set location "-"
  set input "-"
  if {$branch ni {root open}} {
    set gate [$block findInst $branch]
    lassign [$gate getLocation] x y
    set location "[um $x], [um $y]"
    set input [format %.3f [get_property [get_pins $branch/CLK] arrival_max_rise]]
  }
  puts [format "%-32s %-14s %9d %9.3f %9.3f %9.3f %7s" $branch $location [llength $values] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] $input]
}

# Earliest and latest pins
set arrivals [lsort -real -index 0 $arrivals]
puts ""
puts "Earliest clk_core pins"
foreach entry [lrange $arrivals 0 4] {
  lassign $entry arrival name branch
  lassign [[$block findInst $name] getLocation] x y
  puts [format "  %8.3f ns  %-60s %s at %s, %s um" $arrival [string map {\\ ""} $name]/CLK $branch [um $x] [um $y]]
}
puts "Latest clk_core pins"
foreach entry [lreverse [lrange $arrivals end-4 end]] {
  lassign $entry arrival name branch
  lassign [[$block findInst $name] getLocation] x y
  puts [format "  %8.3f ns  %-60s %s at %s, %s um" $arrival [string map {\\ ""} $name]/CLK $branch [um $x] [um $y]]
}

# Macro clock pins, for reference only
set macro_arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e6} {
      lappend macro_arrivals $arrival
    }
  }
}
if {[llength $macro_arrivals]} {
  set macro_arrivals [lsort -real $macro_arrivals]
  puts [format "Macro clock pins (not judged): %d from %.3f to %.3f ns" [llength $macro_arrivals] [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
}

# Spread over all clk_core flip-flops
set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
set spread [expr {$latest - $earliest}]
puts ""
set summary [format "clk_core arrival spread %.3f ns over %d flip-flops at %s (%.3f to %.3f ns), limit %s ns" $spread [llength $arrivals] $corner $earliest $latest $limit]
if {$spread > $limit} {
  puts "FAIL: $summary"
  incr failures
} else {
  puts "PASS: $summary"
}
if {$failures} {
  puts "CORE SKEW FAIL at $corner"
  exit 1
}
puts "CORE SKEW PASS at $corner"
