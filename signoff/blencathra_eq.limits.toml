# Blencathra-EQ: the specification's limits for the block level

kind = "block"
kit = "sky130hd"

# twice the specification's estimate of 38,000 cells; at RTL freeze the design
# synthesizes to 88,323 cells at five lanes, the fewest accepted
cells = 76000

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# test clocks: shift and stuck-at capture at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# port budgets
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 14.6]

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# static IR drop is judged with 8 mW in every SRAM
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# sustained throughput: the two passes take 80 complex MACs a chip, so five lanes, the count built,
# give one chip per 16 core cycles (4.7 Mcps at 75 MHz) against the 19.53 that 3.84 Mcps leaves
[[goal]]
figure = "bench_cycles_per_chip"
max = 16.0

# stream-two soft values of a symbol leave within 48 chips of its last chip
[[goal]]
figure = "bench_stream2_latency_chips"
max = 48.0

# outline at RTL freeze: 45% starting utilization of the synthesized standard cells
# (915,792 um2) in the core less the nine SRAMs, a 2,290.34 x 2,023.68 um die
[[goal]]
figure = "die_area_um2"
max = 4635000.0
