# Scan replacement

# Swap every flip-flop for its scan twin, keeping its name and connections
# The scan input SCD is left open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set replaced 0
set kept 0
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9])$} $name -> enable flop]} continue
  set scan_master [$db findMaster "sky130_fd_sc_hd__s${enable}${flop}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 10 "no scan twin for $name"
  }

  # Record the connections and replace the instance under the same name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  lappend scan_flops $scan_inst
  incr replaced
}

# Check that no plain flip-flop is left
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    incr kept
  }
}
if {$kept > 0} {
  utl::error FLW 11 "$kept flip-flops have no scan twin"
}
puts "Scan replacement: $replaced flip-flops swapped for scan flip-flops"

# Fan scan_en out through one buffer for every 32 flip-flops of a unit
# A single net to every SCE pin made the resizer re-estimate a 12,000-pin net after each buffer that it added during placement.
set groups [dict create]
foreach inst $scan_flops {
  dict lappend groups [lindex [split [$inst getName] /] 0] $inst
}
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set buffers 0
dict for {unit flops} $groups {
  for {set first 0} {$first < [llength $flops]} {incr first 32} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_$buffers"]
    set net [odb::dbNet_create $block "scan_en_$buffers"]
    [$buffer findITerm A] connect $scan_en
    [$buffer findITerm X] connect $net
    foreach flop [lrange $flops $first [expr {$first + 31}]] {
      [$flop findITerm SCE] connect $net
    }
    incr buffers
  }
}
puts "Scan enable: $buffers buffers of up to 32 flip-flops each"

# Read the constraints again
# The timer drops the replaced flip-flops from every exception that named them, so the exceptions are rebuilt from the source.
sta::clear_sta
read_sdc $::env(SDC_SOURCE)
