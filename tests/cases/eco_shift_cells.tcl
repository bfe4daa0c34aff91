# Move every twentieth standard cell by one site to the east
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set index 0
set shifted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[incr index] % 20 == 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    incr shifted
  }
}
puts "Shifted $shifted standard cells by one site"
