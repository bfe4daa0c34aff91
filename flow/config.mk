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
override export LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Synthesis
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/flow/blencathra_eq.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export POST_SYNTH_TCL = $(PROJECT_ROOT)/flow/report_units.tcl
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Floorplan
# The core is 4261 sites by 687 rows, with a 15 um routing gap to the die edge on every side.
export DIE_AREA = 0 0 1989.5 1901.28
export CORE_AREA = 14.72 16.32 1974.78 1884.96
export TARGET_UTILIZATION = 45
export UTILIZATION_TOLERANCE = 5
export MACRO_CHANNEL = 40
export MACRO_HALO = 2.5
export TAPS_CLEARANCE = 40
export CHANNEL_MAX_DENSITY = 50
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl

# Placement
export SCAN_CHAINS = 16
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
