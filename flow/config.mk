# Blencathra-EQ flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = blencathra_eq
export DESIGN_NICKNAME = blencathra_eq
export PLATFORM = sky130hd

# Views
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export VIEWS_DIR ?= $(PROJECT_ROOT)/build/views
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach m,$(SRAM_MASTERS),$(VIEWS_DIR)/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(VIEWS_DIR)/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)
# Synthesis maps against the slow corner, where the platform would give the typical library.
override export LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Synthesis
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/flow/blencathra_eq.sdc
export SDC_SOURCE = $(PROJECT_ROOT)/flow/blencathra_eq.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Leave adders to ABC's speed script. The platform's full-adder map builds ripple chains of ha and fa
# cells, which left the despreader's 24-bit sums at 18.6 ns at the slow corner.
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(PROJECT_ROOT)/flow/report_units.tcl
# Enable flip-flops are left out because their scan twins are slow, so enables become muxes.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
# Keep clkbuf_1 off data nets. On run R4's worst path, four of them drove fanouts of 8 to 10 at 1.4 to
# 1.9 ns of slew. The tree and the balance use larger clock buffers.
export DONT_USE_CELLS += sky130_fd_sc_hd__clkbuf_1

# Floorplan
# The core is 4917 sites by 732 rows, with a routing gap of 14 to 16 um to the die edge on every side.
# The columns set the rows, and the spine, 896 um wide, brings the synthesized cells (916,101 um2) to
# 45% of the area the macros leave.
export DIE_AREA = 0 0 2290.34 2023.68
export CORE_AREA = 14.26 16.32 2276.08 2007.36
export TARGET_UTILIZATION = 45
export UTILIZATION_TOLERANCE = 5
# Channels between stacked macros carry both macros' port pins, up to 160 nets, along 683 um. They are
# closed to placement but for the flops that capture the macros' read data, and there are 60 um of
# rows beyond each column end.
export MACRO_CHANNEL = 52.5
export MACRO_END = 60
# Channel widths from south to north before the edges are aligned to the GCells. The middle west
# channel takes the samples and the port-0 pins of u_cb2 and u_cb1, about 370 nets against 132 and
# 149 in the channels beside it, so it is given two GCells from each of them (run P11). In the global
# route of run G15, 2,860 of the 6,724 tracks of overflow lay over u_cb2 and u_cb1 and in the channel
# between them, and 53 in the two channels beside it.
export MACRO_CHANNELS_WEST = 52.5 94 52.5
export MACRO_CHANNELS_EAST = 60 60 60
# Global routing cells are 15 met2 pitches square from the die origin. Macro edges cut at most
# 1.3 um into them, and the core edges are chosen so that the spine-side edges of both columns do.
export GCELL_SIZE = 6.9
export MACRO_EDGE_COVER = 1.3
export MACRO_HALO = 2.5
export TAPS_CLEARANCE = 40
export CHANNEL_MAX_DENSITY = 50
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/supply_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl

# Placement
# Chains 0 to 13 run on clk_core, 14 on clk_smp and 15 on clk_reg, as the constraints expect.
export SCAN_CHAINS = 16
export SCAN_CHAINS_SMP = 1
export SCAN_CHAINS_REG = 1
export PLACE_DENSITY = 0.60
# Repair slew to 80% of the 1.5 ns limit and capacitance to 80% of each pin's. Routed wires took run
# R4's worst path to 1.5 to 1.9 ns, up to 27% over the limit that repair had held on estimated wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Place without the timing-driven and routability-driven loops, which held a single thread for over
# 15 minutes at 80,000 cells; repair_design and repair_timing after placement do that work once.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
# Buffer the ports with buf_4, since the stock choice of the smallest buffer gave clkdlybuf4s15_1
# delay cells, which then drove the whole wire to their loads.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/detail_place.tcl
# improve_placement runs in flow/repair_place.tcl, ahead of a legalizer that keeps the tie-cell padding.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/repair_place.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Clock tree
# The root gates are placed at the centre and fixed before the tree, and flow/post_cts.tcl balances
# the core clock with delay cells before repair.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_root.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_global_route.tcl
# Keep the global route of a congested placement, so that its overflow can be read and the
# detailed router can try it. Ten rip-up rounds, since fifty took 75 minutes on one core and left the
# overflow where it was.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# Repair slew, capacitance and setup on the global routes. Run G17's route left 3,215 pins over the
# 1.5 ns slew limit and setup at -0.88 ns.
export SKIP_INCREMENTAL_REPAIR = 0
# Antennas are only checked at global route (flow/post_global_route.tcl). On this congested route the
# incremental route after one round of diodes had not ended after 25 minutes (runs R5 and R6).
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing
# Antennas are repaired at global route only. A repair after detailed routing would run the detailed
# route a second time on a layout that is not yet clean, so the nets left over stand in the sign-off list.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Stop after six rounds of the detailed router (iterations 0 to 5), so that a congested route still
# gives a layout and a whole sign-off run within a working day. Six rounds took 4 h 41 min on the
# congested global route of run R1, and the rounds after the fourth handle few violations once the
# global route is nearly free of overflow (run G17).
export DETAILED_ROUTE_END_ITERATION = 5

# Finishing
export USE_FILL = 1
# The GDS is streamed with build/views/sky130hd.lyt, the platform's KLayout technology with the metal
# fill layers mapped. The platform's config sets KLAYOUT_TECH_FILE after this file is read, so the
# project Makefile passes it on ORFS's command line at the finish stage.

# ECO
# These settings come last, so that the stages before the ECO hash the same sections as without it.
# flow/eco.tcl repairs the routed block on its extracted wires. Each corner is extracted with the
# PDK's rules for it and the cut resistances of the sign-off extraction (ohms a cut).
export ECO_RCX_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_RCX_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export ECO_CUT_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
# Repair slew and capacitance to 90% of the limits. The extracted wires need no margin, and the
# margin covers the nets that the ECO changes, which are estimated from Steiner trees.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# Six rounds of the detailed router (0 to 5). In rounds 0 to 2 it routes only the nets that the ECO
# stripped, and from round 3 on it also reroutes the nets in each marker's region. Run R9 stopped it
# after round 2: only 893 nets changed their wires (R8: 4,687), but setup after the route was
# -6.257 ns against R8's -4.402, with 11,088 violations against 5,336. The stripped nets themselves
# come back long in the full spine (cb_dout1[60] from 195 to 2,195 wire entries), and rounds 3 to 5
# shorten some of them again.
export ECO_ROUTE_END_ITERATION = 5
# No antenna round on this layout. In run R7's first ECO, one round of repair_antennas -allow_congestion
# put 4,550 diodes on the 1,173 nets over their ratio, and the router's first round after it found
# 105,057 violations, against 4,228 before the diodes, in the congested spine. The nets over their ratio
# stand in the sign-off list. Each round costs another detailed route, pin access included.
export ECO_ANTENNA_ROUNDS = 0
# Reroute nets whose pins lost their access points (DRT-1231) at most six times. On run R15 the first
# round's router lost the access of one reset pin in each of three sessions, a new pin each time.
export ECO_ACCESS_ROUNDS = 6
# Put back a resized cell that the legalizer moves more than 5 um (two rows) from its old place, and
# repair again, at most three times. A move of 5 um lengthens each of the cell's nets by at most 10 um,
# about 2 fF; in run R7 the cells moved up to 150 um and their nets came back up to 0.47 pF longer.
export ECO_MAX_DISPLACEMENT = 5
export ECO_PLACE_ROUNDS = 3
# Send a new cell that the legalizer moves more than ECO_MAX_DISPLACEMENT um from the repair's place
# back to it once, and unlock the unchanged cells within 5 um on each side of it, in its row and the
# rows above and below, so that they shift aside (flow/eco_room.tcl). In run R8 the new slew buffer
# eco_slewbuf_411577 had 14.73 ns at its input and the hold buffer u_taps/hold11698 drove 289.1 fF
# against 100.7, both placed away from where the resizer sized them.
export ECO_ROOM_WINDOW = 5
# SRAM clock pins that get their own clock buffer beside their leaf buffer, whatever their distance.
# u_taps's clk0 hangs 150 um from clkbuf_leaf_20_clk_core_regs, whose registers u_taps/dout0 are the
# latest of the core clock at ss in run R7 (5.455 ns, against 4.830 for the earliest), so that core skew
# missed its 0.6 ns by 0.026 ns. The registers that the pin's SRAM drives have 5.68 ns of setup slack.
export ECO_CLOCK_PINS = u_taps/u_macro/clk0
# Register clock pins get no buffer of their own. Run R10 gave the two flip-flops that hang 316 and
# 457 um from the driver of clknet_4_11_0_clk_core_regs a clkbuf_16 beside that driver: their clock
# slew was met, but they came 0.5 ns late, and core skew at ss went from R8's 0.599 ns to 1.142 ns.
# Instead, flow/eco_clock.tcl moves a register clock pin that hangs more than 300 um from the driver of
# a net that feeds leaf buffers to the nearest leaf buffer of the same clock source.
