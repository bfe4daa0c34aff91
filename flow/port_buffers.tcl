# Port buffers beside their pins

# Move every port buffer to the core edge beside its pin
# Global placement pulls them to their loads, up to 1.9 mm away, so the port drove the whole wire
# (scan_in[12] at 488.7 fF against 353.4 on run R4). Beside the pin, repair sizes and buffers the
# wire from the buffer onwards. The clock ports keep their root buffers where the tree puts them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
  }
  set master [$inst getMaster]
  if {![regexp {__(buf|clkbuf|clkdlybuf4s\d+)_\d+$} [$master getName]] || [$inst isFixed]} continue

  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  incr moved
}
puts "Moved $moved port buffers beside their pins"
if {!$moved} {
  utl::error FLW 74 "found no port buffers to move"
}
