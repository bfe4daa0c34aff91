# Slew and capacitance repair by sizing in place on the routed database (make drv)
#
# On run R16 sign-off found 96 slew and 10 capacitance pins over their limits at ss. Most of them are
# on three nets: a buf_8 of the scan enable (eco_slewbuf_010983) drives 48 loads at 1.92 ns of slew,
# a nand2_1 in u_slot_timer (_2887_) drives ten loads and 177 fF at 2.77 ns, and the skew stage's
# buf_4 repeater clkskew_repeater_510994 drives 455 fF against 353. On R16's extracted wires, the
# next drive strength of those three cells alone left 45 of the 106 pins that the flow's timer counts
# (probe R17d).
#
# This stage runs flow/size_in_place.tcl, whose rounds keep a larger master only where it fits in its
# row, with neighbours shifted at most SIZE_ROOM um, read the extracted wires again after each round,
# legalize and route the changed nets afresh. Its move, repair_timing -sequence sizeup, is replaced by
# drv_size below: each driver of a pin over its slew or capacitance limit takes the next drive
# strength of its own cell family (nand2_1 to nand2_2, buf_8 to buf_12), the extracted wires are read
# again, and this repeats while pins remain over their limits, at most DRV_STEPS times a round. No cell
# is added, and cells that hold the clock tree or that the size stage refused keep their masters.

# The pins over their slew or capacitance limits in the timer, and their drivers
proc drv_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $line - name]} {
      lappend pins $name
    } elseif {[string match "*VIOLATED*" $line]} {
      error "drv_violators: unparsed line '$line'"
    }
  }
  return [lsort -unique $pins]
}

proc drv_drivers {pins} {
  set block [ord::get_db_block]
  set drivers {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # A port of the block: its driver is outside
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL"} {
        lappend drivers $inst
      }
    }
  }
  return [lsort -unique $drivers]
}

# The next drive strength of a master's family that the flow uses, or nothing
proc drv_next_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master - family strength]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name - n] || $n <= $strength} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} continue
    if {$best eq "" || $n < $best_n} {
      set best $name
      set best_n $n
    }
  }
  return $best
}

proc drv_size {} {
  set db [ord::get_db]
  set pins [drv_violators]
  puts "Design rule sizing: [llength $pins] pins over their slew or capacitance limits"
  for {set step 1} {$step <= $::env(DRV_STEPS) && [llength $pins]} {incr step} {
    set sized 0
    foreach inst [drv_drivers $pins] {
      if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
      set next [drv_next_master [[$inst getMaster] getName]]
      if {$next eq ""} {
        puts "Design rule sizing: [$inst getName] ([[$inst getMaster] getName]) has no larger master"
        continue
      }
      puts "Design rule sizing: [$inst getName] from [[$inst getMaster] getName] to $next"
      if {![$inst swapMaster [$db findMaster $next]]} {
        error "could not give [$inst getName] the master $next"
      }
      incr sized
    }
    if {!$sized} break
    # Judge the step on the extracted wires, not on the resizer's estimates of the changed nets
    reread_spef
    set pins [drv_violators]
    puts "Design rule sizing, step $step: $sized cells sized up, [llength $pins] pins over their limits"
  }
}

# Run the size stage with this move in place of its repair_timing call
rename repair_timing repair_timing_unused
proc repair_timing {args} {
  drv_size
}
source [file join [file dirname [info script]] size_in_place.tcl]
