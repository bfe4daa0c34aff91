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

# Slew limit
# Standard cells are held to their Liberty's 1.5 ns. A design-wide 0.5 ns had repair_design insert
# 10,729 buffers and resize 14,917 cells after placement, and the spine then filled to 75 to 90%
# (run G16). The SRAM inputs keep the macros' own 0.5 ns: their address and mask pins carry 0.04 ns,
# which no cell meets, so the flow's Liberty copy gives them 0.5 ns as well.
set_max_transition 1.5 [current_design]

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

# Scan ports
# Chains 0 to 13 run on clk_core, chain 14 on clk_smp and chain 15 on clk_reg, and the tester drives them a quarter period ahead of their clock.
foreach {clock period first last} [list clk_core $core_period 0 13 clk_smp $smp_period 14 14 clk_reg $reg_period 15 15] {
  set scan_inputs {}
  set scan_outputs {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend scan_inputs [get_ports "scan_in\[$index\]"]
    lappend scan_outputs [get_ports "scan_out\[$index\]"]
  }
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {0.25 * $period}] $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max [expr {0.25 * $period}] $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# Resets
# Each reset asserts asynchronously and is released through reset_sync in every domain that watches it, core included, so it keeps a bound of one core period and has no hold check.
set resets [get_ports {rst_core_n rst_smp_n rst_reg_n}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# In the test modes the tester drives the resets, and the bypassed reset synchronizers pass them on to
# the flops that watch another domain's reset, so each reset is timed from its own domain's clock there.
if {$test_modes} {
  foreach {port clock} {rst_core_n clk_core rst_smp_n clk_smp rst_reg_n clk_reg} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 0.0 [get_ports $port]
    set_input_delay {*}$outside -min 0.0 [get_ports $port]
  }
}

# Crossing end points and start points
# A name can match registers on both sides of a crossing, so keep those of the named clock only.
proc registers_of {clock pattern} {
  set found {}
  foreach register [all_registers -cells -clock $clock] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  if {![llength $found]} {
    sta::sta_warn 9001 "$pattern matches nothing on $clock"
  }
  return $found
}

# Synchronizer first stages by receiving clock
# The bounds end on the first stages rather than start at the named toggles and Gray pointers, because synthesis merges a Gray pointer's top bit with its binary counter.
set core_first_stages [registers_of clk_core *sync_stage1*]
set smp_first_stages [registers_of clk_smp *sync_stage1*]
set reg_first_stages [registers_of clk_reg *sync_stage1*]

# Crossings between clk_smp and clk_core
set smp_core_bound [expr {min($smp_period, $core_period)}]
# The Gray write pointer into u_wr_gray_sync, whose bits must not skew by more than one core period
set_max_delay -ignore_clock_latency $smp_core_bound -from [get_clocks clk_smp] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_smp] -to $core_first_stages
# The Gray read pointer into u_rd_gray_sync
set_max_delay -ignore_clock_latency $smp_core_bound -from [get_clocks clk_core] -to $smp_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $smp_first_stages
# A FIFO word is read only after its write pointer has passed the synchronizer, so it is stable for two core cycles
set fifo_words [registers_of clk_smp *fifo_words*]
set_max_delay -ignore_clock_latency $smp_core_bound -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# Crossings between clk_reg and clk_core
set reg_core_bound [expr {min($reg_period, $core_period)}]
# The commit toggle and the snapshot acknowledge toggle into the core's synchronizers
set_max_delay -ignore_clock_latency $reg_core_bound -from [get_clocks clk_reg] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_reg] -to $core_first_stages
# The commit acknowledge toggle and the snapshot toggle into the register side's synchronizers
set_max_delay -ignore_clock_latency $reg_core_bound -from [get_clocks clk_core] -to $reg_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $reg_first_stages
# The committed set is copied by the core only after the commit toggle has passed sync_2ff, and only a commit, which waits for the acknowledge, loads it
set settings [registers_of clk_reg *committed_*]
set_max_delay -ignore_clock_latency $reg_core_bound -from $settings -to [get_clocks clk_core]
set_false_path -hold -from $settings -to [get_clocks clk_core]
# The snapshot data is taken one cycle after its toggle has passed sync_2ff and stays still until the acknowledge returns
set snapshot [concat [registers_of clk_core *snapshot_events*] [registers_of clk_core *snapshot_solver_busy*]]
set_max_delay -ignore_clock_latency $reg_core_bound -from $snapshot -to [get_clocks clk_reg]
set_false_path -hold -from $snapshot -to [get_clocks clk_reg]
