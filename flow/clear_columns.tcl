# Repair cells out of the macro columns

# Move every movable cell over a macro column to the spine beside it, at the same height
# Repair places its buffers on the nets' Steiner points, and many of those lie over the macros. The
# legalizer then drops them into the nearest channel, from where their nets cross the macros to the
# next channel (run P11). Capture flops and the cells wired to a macro pin or a port keep their places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {round($::env(MACRO_HALO) * $dbu)}]

# Find the columns from the big macros
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set box [$inst getBBox]
  set key [$box xMin]
  if {[dict exists $columns $key]} {
    lassign [dict get $columns $key] x1 y1 x2 y2
    dict set columns $key [list $x1 $y1 $x2 [expr {max($y2, [$box yMax])}]]
  } else {
    dict set columns $key [list [$box xMin] [$core yMin] [$box xMax] [$box yMax]]
  }
}

# Mark the cells that belong in the columns
set keep [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      dict set keep [[$other getInst] getName] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach other [$net getITerms] {
    dict set keep [[$other getInst] getName] 1
  }
}

# Move the others to the spine side of their column
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
  if {[dict exists $keep [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict for {key box} $columns {
    lassign $box x1 y1 x2 y2
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
    if {$x1 == [$core xMin]} {
      $inst setLocation [expr {$x2 + $margin}] $y
    } else {
      $inst setLocation [expr {$x1 - $margin - [$master getWidth]}] $y
    }
    incr moved
  }
}
puts "Moved $moved cells from over the macro columns to the spine"
