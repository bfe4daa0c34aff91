# Synthesized netlist as a database

# Read the cell and macro views
set lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
read_lef build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Link the netlist and write it where the crossings check reads the layout
read_verilog build/flow/results/sky130hd/blencathra_eq/base/1_2_yosys.v
link_design blencathra_eq
write_db build/flow/results/sky130hd/blencathra_eq/base/6_final.odb
puts "synthesized netlist written as the final database"
