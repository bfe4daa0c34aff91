# Put sym_valid back on the east edge, on met3 beside the soft-symbol FIFO
set block [ord::get_db_block]
set bterm [$block findBTerm sym_valid]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer met3]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 800}] 1968110 [$die xMax] 1968410
$bpin setPlacementStatus PLACED
puts "Moved sym_valid to the east edge"
