# Kinds of the congested nets

# Read the placed or routed design and the congestion report
read_db $::env(KINDS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names [dict create]
set report [open $::env(KINDS_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {srcs: (.*)} $line - sources]} {
    # Split rather than read as a list, which would drop the escapes in the names
    foreach source [split [string trim $sources] " "] {
      dict set names [string range $source 4 end] 1
    }
  }
}
close $report
puts "[dict size $names] nets named in $::env(KINDS_REPORT)"

# Find the capture flops, the loads of each macro's read data
set capture [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $macro && [$load isInputSignal]} {
        dict set capture [[$load getInst] getName] [$macro getName]
      }
    }
  }
}
puts "[dict size $capture] capture flops"

# Sort each net by the first kind that fits
# Macro pins come before scan and clock, so a capture flop's chain link counts as a capture-flop net.
set out [open $::env(KINDS_OUT) w]
puts $out "net\tkind\tdetail\tpins\tx0\ty0\tx1\ty1"
dict for {name -} $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "$name\tmissing\t-\t0\t0\t0\t0\t0"
    continue
  }
  set kind logic
  set detail -
  set macro_pins {}
  set capture_flops {}
  set scan_pins {}
  set clock 0
  set hold 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins "[lindex [split [$inst getName] /] 0]:[regsub {\[\d+\]} $pin {}]"
    } elseif {[dict exists $capture [$inst getName]]} {
      lappend capture_flops [lindex [split [dict get $capture [$inst getName]] /] 0]
    }
    if {$pin in {SCD SCE}} {
      lappend scan_pins $pin
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK GCLK}} {
      set clock 1
    }
    if {[string match -nocase *hold* [$inst getName]]} {
      set hold 1
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $macro_pins] > 0} {
    set kind macro
    set detail [join [lsort -unique $macro_pins] ,]
  } elseif {[llength $capture_flops] > 0} {
    set kind capture
    set detail [join [lsort -unique $capture_flops] ,]
  } elseif {$clock} {
    set kind clock
  } elseif {[llength $scan_pins] > 0 || [string match scan_* $name]} {
    set kind scan
    set detail [join [lsort -unique $scan_pins] ,]
  } elseif {$hold} {
    set kind hold
  }
  if {[llength $xs] == 0} {
    set box {0 0 0 0}
  } else {
    set box [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {format %.2f [expr {$value / double($dbu)}]}]
  }
  puts $out [join [list $name $kind $detail [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] {*}$box] \t]
}
close $out
puts "Wrote $::env(KINDS_OUT)"
