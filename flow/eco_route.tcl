# Detailed route of an ECO, shared by the post-route ECO (flow/eco.tcl) and revision B (eco/route.tcl)
#
# Route, and route again without the wires of pins that lost their access points
# The router stops with DRT-1231 on a pin that new cells leave no access to, also on nets that the
# ECO did not touch, so those nets are routed afresh.
proc route_eco {block args} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {eco_log_cmd detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt > $::env(ECO_ACCESS_ROUNDS) || ![llength $pins]} {
      error $message
    }
    foreach {- pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin, which is on no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "Routing [$net getName] afresh, since $pin has no access point"
    }
  }
}

# ORFS's log_cmd where the flow's scripts are loaded, else the command alone
proc eco_log_cmd {args} {
  if {[info commands log_cmd] ne ""} {
    return [uplevel 1 log_cmd $args]
  }
  puts $args
  return [uplevel 1 $args]
}
