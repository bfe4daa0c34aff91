# Blencathra-EQ clocks and interfaces

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is typical only, so its cells carry twice the derate
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SRAM address and mask pins
# Their Liberty limit of 0.04 ns lies below any cell's output slew, so they are held to the 0.5 ns that the macros allow on every other input.
set sram_instances [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set_max_transition 0.5 [get_pins -of_objects $sram_instances -filter "name =~ addr* || name =~ wmask*"]

source /opt/signoff/sdc.tcl

# Samples on clk_smp
set smp_inputs [get_ports {smp_valid smp_slot smp_frame smp_data[*]}]
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 14.6 $smp_inputs
set_input_delay {*}$outside -min 0.0 $smp_inputs

# Channel estimates on clk_core
set est_inputs [get_ports {est_valid est_last est_data[*]}]
set est_outputs [get_ports est_ready]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5.3 $est_inputs
set_input_delay {*}$outside -min 0.0 $est_inputs
set_output_delay {*}$outside -max 5.3 $est_outputs
set_output_delay {*}$outside -min 0.0 $est_outputs

# Soft symbols on clk_core
set sym_inputs [get_ports sym_ready]
set sym_outputs [get_ports {sym_valid sym_stream sym_last sym_data[*] sym_code[*]}]
set_input_delay {*}$outside -max 5.3 $sym_inputs
set_input_delay {*}$outside -min 0.0 $sym_inputs
set_output_delay {*}$outside -max 5.3 $sym_outputs
set_output_delay {*}$outside -min 0.0 $sym_outputs

# Register port on clk_reg
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 20.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 20.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# Test ports on every clock
# A chain stays inside one clock domain, and the tester drives the scan ports a quarter period ahead of each clock.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set add_delay {}
foreach {clock period} [list clk_core $core_period clk_smp $smp_period clk_reg $reg_period] {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {0.25 * $period}] {*}$add_delay $test_inputs
  set_input_delay {*}$outside -min 0.0 -add_delay $test_inputs
  set_output_delay {*}$outside -max [expr {0.25 * $period}] {*}$add_delay $test_outputs
  set_output_delay {*}$outside -min 0.0 -add_delay $test_outputs
  set add_delay -add_delay
}

# Resets
# Each reset asserts asynchronously and is released through reset_sync, so it keeps a bound of its domain's period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# Sample domain reset, bounded by its own period
set_max_delay -ignore_clock_latency $smp_period -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
# Register domain reset, bounded by its own period
set_max_delay -ignore_clock_latency $reg_period -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Crossing start points
# A name can match registers on both sides of a crossing, so keep those of the sending clock only.
proc registers_of {clock pattern} {
  set found {}
  foreach register [all_registers -cells -clock $clock] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  return $found
}

# Crossings between clk_smp and clk_core
set smp_core_bound [expr {min($smp_period, $core_period)}]
set write_pointer [registers_of clk_smp *wr_gray*]
set read_pointer [registers_of clk_core *rd_gray*]
set fifo_words [registers_of clk_smp *fifo_words*]
# The Gray write pointer reaches sync_2ff first stages only, so its skew across bits must stay under one core period
set_max_delay -ignore_clock_latency $smp_core_bound -from $write_pointer -to [get_clocks clk_core]
set_false_path -hold -from $write_pointer -to [get_clocks clk_core]
# The Gray read pointer returns through sync_2ff the same way
set_max_delay -ignore_clock_latency $smp_core_bound -from $read_pointer -to [get_clocks clk_smp]
set_false_path -hold -from $read_pointer -to [get_clocks clk_smp]
# A FIFO word is read only after its write pointer has passed the synchronizer, so it is stable for two core cycles
set_max_delay -ignore_clock_latency $smp_core_bound -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# Crossings between clk_reg and clk_core
set reg_core_bound [expr {min($reg_period, $core_period)}]
set commit [registers_of clk_reg *commit_toggle*]
set acknowledge [registers_of clk_core *commit_ack_toggle*]
set snapshot [registers_of clk_core *snapshot*]
# The commit toggle qualifies settings that are held still until the core acknowledges them
set_max_delay -ignore_clock_latency $reg_core_bound -from $commit -to [get_clocks clk_core]
set_false_path -hold -from $commit -to [get_clocks clk_core]
# The settings registers themselves, read by the core only after the commit toggle has passed sync_2ff
set_max_delay -ignore_clock_latency $reg_core_bound -from [registers_of clk_reg *registers*] -to [get_clocks clk_core]
set_false_path -hold -from [registers_of clk_reg *registers*] -to [get_clocks clk_core]
# The acknowledge toggle returns through sync_2ff
set_max_delay -ignore_clock_latency $reg_core_bound -from $acknowledge -to [get_clocks clk_reg]
set_false_path -hold -from $acknowledge -to [get_clocks clk_reg]
# The status snapshot toggle and its data, which stays still for a whole register cycle after the toggle
set_max_delay -ignore_clock_latency $reg_core_bound -from $snapshot -to [get_clocks clk_reg]
set_false_path -hold -from $snapshot -to [get_clocks clk_reg]
