# Bad scan output gate: enabled by scan_en in place of test_mode

# Move the second input of the gate at the end of chain 0 to scan_en, so that the chain no longer
# reaches scan_out[0] under test_mode alone, which the floorplan and scan check must reject
set block [ord::get_db_block]
set gate [$block findInst scan_out_gate_0]
set enable [[$block findBTerm scan_en] getNet]
set pin [$gate findITerm B]
$pin disconnect
$pin connect $enable
