include = ["signoff/blencathra_eq.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# The block is large, so every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/flow/results/sky130hd/blencathra_eq/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/blencathra_eq/base/6_final.odb"
gds = "build/flow/results/sky130hd/blencathra_eq/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/blencathra_eq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/blencathra_eq.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/blencathra_eq.sdc"]

# Port budgets beside the specification's
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "smp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 14.6]

[[timing.port]]
name = "est_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "sym_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# SRAMs, with the flow's LEF copies that carry gate areas on their inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, below any cell's output; sign-off holds them to the SDC's 1.5 ns, and the flow repairs them to 0.5 ns, the macro's limit on its other inputs"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are replaced by scan flip-flops after the floorplan and stitched into 16 chains after global placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_smp_in.u_fifo.wr_gray", "u_smp_in.u_fifo.wr_bin", "u_smp_in.u_fifo.rd_gray", "u_smp_in.u_fifo.rd_bin", "u_reg_port.commit_toggle", "u_reg_port.commit_ack_toggle", "u_reg_port.snapshot_toggle", "u_reg_port.snapshot_ack_toggle"]
reason = "Gray FIFO pointers and hand-over toggles, each into its own sync_2ff; synthesis merges each Gray pointer's top bit with the binary counter's, so the counters are listed too"

[[crossing]]
scheme = "qualified"
from = ["u_smp_in.u_fifo.fifo_words"]
reason = "a FIFO word is read only after its write pointer has passed u_wr_gray_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.committed_weight", "u_reg_port.committed_qam", "u_reg_port.committed_mask", "u_reg_port.committed_scramble"]
reason = "the core copies the committed set one cycle after the commit toggle has passed u_commit_sync. Only a commit loads the set and no reset clears it, and a commit waits for the acknowledge of the one before and for the guard after a register reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.snapshot_events", "u_reg_port.snapshot_solver_busy"]
reason = "the snapshot data is taken one cycle after the snapshot toggle has passed u_snapshot_sync and held until the acknowledge returns"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_reg_n"]
to = ["u_clk_ctrl.u_core_rst.*", "u_clk_ctrl.u_smp_rst.*", "u_clk_ctrl.u_smp_side_core_rst.*", "u_clk_ctrl.u_reg_rst.*"]
modes = ["func"]
reason = "each raw reset is asserted at once in the domain that it clears, which for the core reset includes the FIFO write side, and is released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_reg_n", "rst_core_n"]
to = ["u_clk_ctrl.u_core_side_smp_rst.*", "u_clk_ctrl.u_core_side_reg_rst.*", "u_clk_ctrl.u_reg_side_core_rst.*"]
stages = 4
modes = ["func"]
reason = "a domain that only watches another domain's reset takes it through reset_sync and then sync_2ff, so that the assertion reaches its logic through a synchronizer as the release does"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "in test mode reset_sync is bypassed and the tester drives every reset directly"

# Clock gating in idle slots, which the ports do not show
[[extra_bench]]
top = "blencathra_eq_gating_tb"
files = ["tests/gating/clock_gate_pulses.sv", "tests/gating/clock_gate_probe.sv", "tests/gating/blencathra_eq_gating_tb.sv", "tb/blencathra_eq_tb.sv"]
plusargs = ["+test=idle_active"]

# Design faults that the bench must catch, each planted again by its patch
[[fault]]
patch = "tests/faults/slot_tags_alias.patch"
fails = "bench:run/test=long_hold"

[[fault]]
patch = "tests/faults/h1_owed_forever.patch"
fails = "bench:run/test=aborted_sets"

[[fault]]
patch = "tests/faults/late_on_first_commit.patch"
fails = "bench:run/test=commits_and_late"

[[fault]]
patch = "tests/faults/scramble_after_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/reset_settings_copied.patch"
fails = "bench:run/test=reset_reg"

# The crossings check reads the netlist alone, so the synthesized one stands in for the layout
[[fault]]
patch = "tests/faults/sample_reset_unsynchronized.patch"
build = "make synth && openroad -exit -no_init tests/faults/link_synth.tcl"
fails = "crossings:reset/rst_smp_n"
