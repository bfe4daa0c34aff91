# One clock buffer resized after the ECO's repair, a bad input of its clock tree check

set db [ord::get_db]
set resized ""
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} [[$inst getMaster] getName] - size]} {
      set resized $inst
      break
    }
  }
  if {$resized ne ""} break
}
if {$resized eq ""} {
  error "no clock buffer to resize"
}
set other [expr {$size == 4 ? 8 : 4}]
$resized swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$other]
puts "Resized [$resized getName] from clkbuf_$size to clkbuf_$other"
