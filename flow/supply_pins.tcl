# Supply pins at the strap ends

# Give each met5 strap a pin at its west and east ends, where the chip grid continues it
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set length [expr {round(5.0 * $dbu)}]
set met5 [[[ord::get_db] getTech] findLayer met5]
set count 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $met5 || [$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
      foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $length}] [expr {[$die xMax] - $length}] [$die xMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 $x1 [$wire yMin] $x2 [$wire yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
  }
}
puts "Created $count supply pins on the met5 strap ends"
