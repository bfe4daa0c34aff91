# Swap of cells whose masters the flow does not use, on the routed database (make swap)
#
# The post-route ECO rounds (flow/eco.tcl) repair without the flow's DONT_USE_CELLS, so their resizer can
# take any cell of the library. On run R15 the third round buffered u_slot_timer/_0850_ with
# sky130_fd_sc_hd__probec_p_8, a probe-point cell with shapes on every layer, and the finish stage's
# supply check stopped on it (PSM-0069: its VPWR unconnected). This stage gives each such cell the
# allowed master of the same width, pins and Liberty functions with the highest drive, routes the
# nets of its pins afresh, and runs the router's rounds. It fails on a cell that has no such master.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]

proc is_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Pins of a master's Liberty cell with their directions and functions, internal pins included
proc signature {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  if {![llength $cells]} {
    return ""
  }
  set pins {}
  foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
    lappend pins [list [get_name $pin] [get_property $pin direction] [$pin function]]
  }
  return [lsort $pins]
}

# Drive strength from the master's name (the digits after the last _), for the choice among equals
proc drive_of {name} {
  if {[regexp {_(\d+)$} $name - drive]} {
    return $drive
  }
  return 0
}

set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE" && ![is_dont_use [$master getName]]} {
      lappend masters $master
    }
  }
}

set swapped 0
set nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![is_dont_use $name] || [$master getType] ne "CORE"} continue
  set wanted [signature $master]
  if {$wanted eq ""} {
    error "[$inst getName] is a $name, which no Liberty library holds"
  }
  set best ""
  foreach candidate $masters {
    if {[$candidate getWidth] != [$master getWidth] || [$candidate getHeight] != [$master getHeight]} continue
    if {[signature $candidate] ne $wanted} continue
    if {$best eq "" || [drive_of [$candidate getName]] > [drive_of [$best getName]]} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "[$inst getName] is a $name, and no allowed master has its width, pins and functions"
  }
  if {![$inst swapMaster $best]} {
    error "[$inst getName]: swapMaster from $name to [$best getName] failed"
  }
  puts "Swapped [$inst getName] at [$inst getLocation] from $name to [$best getName]"
  incr swapped
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
puts "Swapped $swapped cells of masters in DONT_USE_CELLS"

if {$swapped} {
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Routing [$net getName] afresh"
  }
  set_routing_layers -signal met1-met4 -clock met3-met4
  route_eco $block -output_drc $::env(SWAP_DRC) -droute_end_iter $::env(SWAP_END_ITERATION) \
    -save_guide_updates -verbose 1
  check_antennas -report_file $::env(SWAP_ANTENNAS)
}

# Check the result: no instance left on a master that the flow does not use
foreach inst [$block getInsts] {
  if {[is_dont_use [[$inst getMaster] getName]] && [[$inst getMaster] getType] eq "CORE"} {
    error "[$inst getName] is still a [[$inst getMaster] getName]"
  }
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
puts "Wrote $::env(ECO_OUT)"
