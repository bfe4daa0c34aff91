# One despreader flip-flop cut from the clock tree, a bad input of the skew check

set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
  if {[string match u_despreader/* [$inst getName]] && [regexp {__s?e?df} [[$inst getMaster] getName]]} {
    set cut $inst
    break
  }
}
if {$cut eq ""} {
  error "no despreader flip-flop to cut"
}
set clock_pin [$cut findITerm CLK]
puts "Disconnecting [$cut getName]/CLK from [[$clock_pin getNet] getName]"
$clock_pin disconnect
