# Pin placement by edge

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Return a macro's outline in microns by its wrapper instance
proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper/*" [$inst getName]]} {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  utl::error FLW 30 "no macro inside $wrapper"
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# Keep every pin where the core edge has rows, so that its port flop can sit beside it
set top [expr {[$die yMax] / double($dbu)}]
lassign [macro_box u_cb0] - - west_column -
lassign [macro_box u_rb0] east_column - - -

# Samples and their clock and reset at the mouth of the middle west channel
lassign [macro_box u_cb2] - - - channel_bottom
lassign [macro_box u_cb1] - channel_top - -
set_io_pin_constraint -region left:[span $channel_bottom $channel_top] \
  -pin_names {clk_smp rst_smp_n smp_valid smp_slot smp_frame smp_data[*]}

# Channel estimates at the north end of the west edge
lassign [macro_box u_cb0] - - - west_top
set_io_pin_constraint -region left:[span $west_top $top] \
  -pin_names {est_valid est_last est_data[*] est_ready}

# Soft symbols at the north end of the east edge, beside the channel above u_ws1
lassign [macro_box u_ws1] - - - east_top
set_io_pin_constraint -region right:[span $east_top $top] \
  -pin_names {sym_valid sym_stream sym_last sym_data[*] sym_code[*] sym_ready}

# Register port, clocks, resets and test ports under the spine
set_io_pin_constraint -region bottom:[span $west_column $east_column] \
  -pin_names {clk_core clk_reg rst_core_n rst_reg_n reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] test_mode scan_en scan_in[*] scan_out[*]}
