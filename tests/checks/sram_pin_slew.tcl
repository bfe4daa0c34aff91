# SRAM pin slew

set start [clock seconds]
set corner $::env(SRAM_SLEW_CORNER)
set limit $::env(SRAM_SLEW_LIMIT)
puts "SRAM pin slew at $corner against $limit ns"
if {![string is double -strict $limit] || $limit <= 0} {
  puts "FAIL: the limit \"$limit\" is not a slew in ns"
  exit 1
}

# Read the design at the corner
source [file join [file dirname [info script]] read_timing.tcl]
read_check_timing SRAM_SLEW

# List the SRAM macros
set block [ord::get_db_block]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match sky130_sram_* [[$inst getMaster] getName]]} {
    dict set macros [$inst getName] 0
  }
}
if {![dict size $macros]} {
  puts "FAIL: the database has no SRAM macro"
  exit 1
}

# Read the worst slew at every address and mask pin
set patterns {u_*/u_macro/addr0* u_*/u_macro/addr1* u_*/u_macro/wmask0*}
set pins [get_pins -quiet $patterns]
set slews {}
set unread {}
foreach pin $pins {
  set name [get_full_name $pin]
  set macro [file dirname $name]
  if {![dict exists $macros $macro]} continue
  dict incr macros $macro
  set iterm [[$block findInst $macro] findITerm [file tail $name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend unread "$name (not connected)"
    continue
  }
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise > 1e6 || $fall > 1e6} {
    lappend unread "$name (rise \"$rise\", fall \"$fall\")"
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    set source "no driver"
  } else {
    set source "[string map {\\ ""} [[$driver getInst] getName]] [[[$driver getInst] getMaster] getName]"
  }
  if {$rise >= $fall} {
    lappend slews [list $rise rise $name $source]
  } else {
    lappend slews [list $fall fall $name $source]
  }
}
set checked [tcl::mathop::+ {*}[dict values $macros]]
puts "$checked pins of $patterns on [dict size $macros] macros, [llength $slews] with a slew"

# Macros without pins and pins without slews
set failures 0
set bare {}
dict for {macro count} $macros {
  if {!$count} {
    lappend bare $macro
  }
}
if {[llength $bare]} {
  puts "FAIL: [llength $bare] macros have no address or mask pin: $bare"
  incr failures
}
if {[llength $unread]} {
  puts "FAIL: [llength $unread] pins have no slew, first [lrange $unread 0 4]"
  incr failures
}
if {![llength $slews]} {
  puts "FAIL: no address or mask pin has a slew"
  exit 1
}

# Worst ten pins
set slews [lsort -real -decreasing -index 0 $slews]
puts ""
puts "Worst pins"
foreach entry [lrange $slews 0 9] {
  lassign $entry slew transition name source
  puts [format "  %7.3f ns %-4s  %-28s from %s" $slew $transition $name $source]
}

# Pins over the limit
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
lassign [lindex $slews 0] worst transition name
puts ""
puts "Timed in [expr {[clock seconds] - $start}] s"
set summary [format "%d of %d pins over the limit of %s ns at %s, worst %.3f ns (%s) at %s" \
  $over [llength $slews] $limit $corner $worst $transition $name]
if {$over} {
  puts "FAIL: $summary"
  incr failures
} else {
  puts "PASS: $summary"
}
if {$failures} {
  puts "SRAM PIN SLEW FAIL at $corner"
  exit 1
}
puts "SRAM PIN SLEW PASS at $corner, [llength $slews] pins, worst [format %.3f $worst] ns at $name"
