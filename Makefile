# Blencathra-EQ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 4
# Thread counts by stage. The placer, resizer and router give other results at other thread counts,
# so each stage runs at the count that made the shipped layout (run R12b): synthesis to global route
# at 8, the detailed route at 12, the post-route ECO at 4 and the finish at 12. Revision B's pins and
# repair run at 4 and its route at 8. NUM_CORES serves the reports and checks, whose results do not
# depend on it.
FLOW_CORES ?= 8
ROUTE_CORES ?= 12
ECO_CORES ?= 4
FINISH_CORES ?= 12
# The router rounds after the second and third post-route ECO rounds (make polish, make polish3): six
# rounds at 12 threads
POLISH_END_ITERATION ?= 5
POLISH_CORES ?= 12
POLISH_ACCESS_ROUNDS ?= 6
# The router rounds after the swap of cells on masters that the flow does not use (make swap), at
# POLISH_CORES threads
SWAP_END_ITERATION ?= 5
# The core clock skew stage after the swap (make skew, flow/clock_skew.tcl), at POLISH_CORES threads: a
# single-load net longer than SKEW_REPEATER_REACH um with more than SKEW_REPEATER_SLEW ns of slew at
# its load at ss (the design's max_transition) gets a SKEW_REPEATER_CELL half way; the clock gates and
# then the leaf buffers whose flip-flops arrive more than SKEW_TARGET ns ahead of the latest get a
# delay cell ahead of the gate or a SKEW_LEAF_CELL after the leaf; hold is repaired to
# SKEW_HOLD_MARGIN ns at the fast corner; logic cells within SKEW_ROOM um of a new cell may shift
SKEW_REPEATER_REACH ?= 600
SKEW_REPEATER_CELL ?= sky130_fd_sc_hd__buf_4
SKEW_REPEATER_SLEW ?= 1.5
SKEW_TARGET ?= 0.57
SKEW_LEAF_CELL ?= sky130_fd_sc_hd__clkbuf_8
SKEW_HOLD_MARGIN ?= 0.03
SKEW_ROOM ?= 15
# Rounds of the setup repair by sizing in place after the skew stage (make size, flow/size_in_place.tcl),
# at POLISH_CORES threads
SIZE_ROUNDS ?= 4
# Cells beside a resized cell may shift this many um in their row to make room for it
SIZE_ROOM ?= 5
# Register clock pins farther than CLOCKPIN_REACH um from the driver of a clock net that also feeds clock
# buffers move to the nearest leaf net of their branch (make clockpins, flow/clock_pins.tcl), after
# which hold is repaired to CLOCKPIN_HOLD_MARGIN ns at the fast corner. The post-route ECO's clock step
# moves such pins from 300 um (flow/eco_clock.tcl); on run R16 a pin 275 um away saw 171 ps of clock
# slew at tt against 150.
CLOCKPIN_REACH ?= 250
CLOCKPIN_HOLD_MARGIN ?= 0.03
# Slew and capacitance repair by sizing in place after the clock pin stage (make drv, flow/drv_in_place.tcl):
# each driver of a pin over its limits takes the next drive strength of its cell family, at most
# DRV_STEPS times in each of SIZE_ROUNDS rounds, in the size stage's rows and room; the changed nets are
# then routed in DRV_END_ITERATION + 1 router rounds, at DRV_CORES threads
DRV_STEPS ?= 4
DRV_END_ITERATION ?= 5
DRV_CORES ?= 8
# Router rounds 0 to FINALROUTE_END_ITERATION in a router session of their own on the drv stage's database
# (make finalroute, flow/polish.tcl), at FINALROUTE_CORES threads
FINALROUTE_END_ITERATION ?= 8
FINALROUTE_CORES ?= 12
SKEW_SETTINGS = $(SKEW_REPEATER_REACH) $(SKEW_REPEATER_CELL) $(SKEW_REPEATER_SLEW) $(SKEW_TARGET) $(SKEW_LEAF_CELL) $(SKEW_HOLD_MARGIN) \
  $(SKEW_ROOM) $(POLISH_CORES)
WORK_HOME ?= build/flow
export FLOW_HOME PDK_ROOT

# Sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES := $(abspath $(RTL_FILES))
CONSTRAINTS := $(wildcard constraints/*.sdc) flow/blencathra_eq.sdc

# Flow
# $(call orfs,THREADS) is the flow's make at that thread count
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(WORK_HOME)) \
  VIEWS_DIR=$(abspath build/views) \
  NUM_CORES=$(1)
ORFS = $(call orfs,$(NUM_CORES))
RESULTS := $(WORK_HOME)/results/sky130hd/blencathra_eq/base
REPORTS := $(WORK_HOME)/reports/sky130hd/blencathra_eq/base
LOGS := $(WORK_HOME)/logs/sky130hd/blencathra_eq/base
HASHES := $(WORK_HOME)/hashes
COMMA := ,

.PHONY: all synth floorplan place cts grt route eco eco2 polish eco3 polish3 swap skew size clockpins drv finalroute finish ci-flow check-flow check-floorplan check-floorplan-bad views timing-place timing-grt grt-probe image clean FORCE
.PHONY: ci test early cases gplace check-grid check-eco-bad check-swap-bad handoff handoff-inputs handoff-pins check-handoff-bad power-sources signoff density image-final
all: finish

# Run-time SRAM views
# The Liberty copy raises the 0.04 ns address and mask slew limit to 0.5 ns, the macro's limit on its other inputs. The LEF copy gives every input pin a gate area, so antenna repair sees the macros.
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(foreach s,$(SRAMS),build/views/$(s).lib build/views/$(s).lef)
views: $(VIEWS) build/views/sky130hd.lyt

build/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	{ echo "/* Made by the project Makefile from $(<F) with max_transition 0.5 in place of 0.04 */"; \
	  sed 's/max_transition *: *0.04 *;/max_transition : 0.5 ;/' $<; } > $@
	@! grep -q 'max_transition *: *0.04' $@ || { echo "FAIL: $@ still limits a pin to 0.04 ns"; rm -f $@; exit 1; }

# The platform's KLayout technology streams metal fill to layers that it does not map, so the copy maps
# met1 to met5 fill to the kit's fill layers (datatype 28 on each metal's mask layer).
FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';
build/views/sky130hd.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	@mkdir -p $(@D)
	sed -e "s|layer_map('areaid.analog|layer_map($(FILL_LAYERS)'areaid.analog|" $< > $@
	@grep -q "met5.FILL : 59/28" $@ || { echo "FAIL: $< no longer has the expected layer map"; rm -f $@; exit 1; }

build/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	{ echo "# Made by the project Makefile from $(<F) with ANTENNAGATEAREA on every input pin"; \
	  awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $<; } > $@

# Input hashes
# A stage reruns when the hash of its inputs changes, whatever the files' dates. Each stage hashes its own section of the flow settings.
define hash_stage
$(HASHES)/$(1).sha: FORCE $(if $(4),$(HASHES)/$(4).sha)
	@mkdir -p $$(@D)
	@{ echo "$(2)"; sed -n '$(5)' flow/config.mk; cat $(3) $(if $(4),$(HASHES)/$(4).sha); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef
$(eval $(call hash_stage,synth,$(patsubst $(CURDIR)/%,%,$(RTL_FILES)),$(RTL_FILES) $(CONSTRAINTS) flow/report_units.tcl $(VIEWS),,1$(COMMA)/^# Floorplan/p))
$(eval $(call hash_stage,floorplan,,flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/supply_pins.tcl flow/scan_replace.tcl,synth,/^# Floorplan/$(COMMA)/^# Placement/p))
$(eval $(call hash_stage,place,,flow/pins.tcl flow/post_global_place_skip_io.tcl flow/hold_fifo.tcl flow/hold_estimates.tcl flow/scan_stitch.tcl flow/post_global_place.tcl flow/hold_units.tcl flow/detail_place.tcl flow/clear_columns.tcl flow/repair_place.tcl flow/port_buffers.tcl,floorplan,/^# Placement/$(COMMA)/^# Clock tree/p))
$(eval $(call hash_stage,cts,,flow/clock_root.tcl flow/clock_balance.tcl flow/post_cts.tcl,place,/^# Clock tree/$(COMMA)/^# Routing/p))
$(eval $(call hash_stage,grt,,flow/global_route.tcl flow/post_global_route.tcl,cts,/^# Routing/$(COMMA)/^# Detailed routing/p))
$(eval $(call hash_stage,route,,,grt,/^# Detailed routing/$(COMMA)/^# Finishing/p))
$(eval $(call hash_stage,eco,,flow/eco.tcl flow/eco_clock.tcl flow/eco_room.tcl flow/eco_route.tcl flow/eco_slew.tcl flow/eco_extract.tcl flow/eco_report.tcl,route,/^# ECO/$(COMMA)$$$$p))
$(eval $(call hash_stage,eco2,,,eco,))
$(eval $(call hash_stage,polish,polish $(POLISH_END_ITERATION) $(POLISH_CORES) $(POLISH_ACCESS_ROUNDS),flow/polish.tcl,eco2,))
$(eval $(call hash_stage,eco3,,,polish,))
$(eval $(call hash_stage,polish3,polish $(POLISH_END_ITERATION) $(POLISH_CORES) $(POLISH_ACCESS_ROUNDS),flow/polish.tcl,eco3,))
$(eval $(call hash_stage,swap,swap $(SWAP_END_ITERATION) $(POLISH_CORES) $(POLISH_ACCESS_ROUNDS),flow/dont_use_swap.tcl flow/eco_route.tcl,polish3,))
$(eval $(call hash_stage,skew,skew $(SKEW_SETTINGS),flow/clock_skew.tcl flow/eco_route.tcl flow/eco_report.tcl,swap,))
$(eval $(call hash_stage,size,size $(SIZE_ROUNDS) $(SIZE_ROOM) $(POLISH_CORES) $(POLISH_ACCESS_ROUNDS),flow/size_in_place.tcl flow/eco_route.tcl flow/eco_report.tcl,skew,))
$(eval $(call hash_stage,clockpins,clockpins $(CLOCKPIN_REACH) $(CLOCKPIN_HOLD_MARGIN) $(POLISH_CORES) $(POLISH_ACCESS_ROUNDS),flow/clock_pins.tcl flow/eco_route.tcl flow/eco_report.tcl,size,))
$(eval $(call hash_stage,drv,drv $(DRV_STEPS) $(DRV_END_ITERATION) $(DRV_CORES) $(SIZE_ROUNDS) $(SIZE_ROOM) $(POLISH_ACCESS_ROUNDS),flow/drv_in_place.tcl flow/size_in_place.tcl flow/eco_route.tcl flow/eco_report.tcl,clockpins,))
$(eval $(call hash_stage,finalroute,finalroute $(FINALROUTE_END_ITERATION) $(FINALROUTE_CORES) $(POLISH_ACCESS_ROUNDS),flow/polish.tcl flow/eco_route.tcl,drv,))
$(eval $(call hash_stage,finish,,build/views/sky130hd.lyt,finalroute,/^# Finishing/$(COMMA)/^# ECO/p))
$(HASHES)/finish.sha: build/views/sky130hd.lyt
$(HASHES)/synth.sha: $(VIEWS)

# Stages
synth: $(HASHES)/synth.done
floorplan: $(HASHES)/floorplan.done
place: $(HASHES)/place.done
gplace: $(HASHES)/gplace.done
cts: $(HASHES)/cts.done
grt: $(HASHES)/grt.done
route: $(HASHES)/route.done
eco: $(HASHES)/eco.done
eco2: $(HASHES)/eco2.done
polish: $(HASHES)/polish.done
eco3: $(HASHES)/eco3.done
polish3: $(HASHES)/polish3.done
swap: $(HASHES)/swap.done
skew: $(HASHES)/skew.done
size: $(HASHES)/size.done
clockpins: $(HASHES)/clockpins.done
drv: $(HASHES)/drv.done
finalroute: $(HASHES)/finalroute.done
finish: $(HASHES)/finish.done

$(HASHES)/synth.done: $(HASHES)/synth.sha $(VIEWS)
	@test -n "$(RTL_FILES)" || { echo "No RTL: design.json lists no files"; exit 1; }
	$(ORFS) clean_synth
	$(call orfs,$(FLOW_CORES)) synth
	@touch $@

$(HASHES)/floorplan.done: $(HASHES)/floorplan.sha $(HASHES)/synth.done
	$(ORFS) clean_floorplan
	$(call orfs,$(FLOW_CORES)) floorplan
	@touch $@

$(HASHES)/place.done: $(HASHES)/place.sha $(HASHES)/floorplan.done
	$(ORFS) clean_place
	$(call orfs,$(FLOW_CORES)) place
	@touch $@

# Global placement alone, with the scan chains stitched, for CI
$(HASHES)/gplace.done: $(HASHES)/place.sha $(HASHES)/floorplan.done
	$(ORFS) clean_place
	$(call orfs,$(FLOW_CORES)) 3_3_place_gp
	@touch $@

$(HASHES)/cts.done: $(HASHES)/cts.sha $(HASHES)/place.done
	$(ORFS) clean_cts
	$(call orfs,$(FLOW_CORES)) cts
	@touch $@

$(HASHES)/grt.done: $(HASHES)/grt.sha $(HASHES)/cts.done
	$(ORFS) clean_route
	$(call orfs,$(FLOW_CORES)) grt
	@touch $@

# Detailed routing keeps the global route, so only its own results are removed
$(HASHES)/route.done: $(HASHES)/route.sha $(HASHES)/grt.done
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	$(call orfs,$(ROUTE_CORES)) route
	@touch $@

# Post-route ECO
# flow/eco.tcl starts from the router's own result, so that the stage can run again, and its result
# then stands as 5_route.odb for the finish stage. Both corners are extracted before and after it.
ECO_RUN = $(call orfs,$(ECO_CORES)) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) > /dev/null
define eco_extract
	for corner in slow fast; do \
	  ECO_CORNER=$$corner ECO_DB=$(1) ECO_SPEF_STEM=$(2) $(call ECO_RUN,eco_extract,$(2)_$$corner) & \
	done; wait
	@test -s $(RESULTS)/$(2)_slow.spef -a -s $(RESULTS)/$(2)_fast.spef || { echo "FAIL: no $(2) parasitics (see $(LOGS)/$(2)_*.log)"; exit 1; }
endef

# $(call eco_round,DB,SPEF_STEM,OUT,CLOCK_STEP): flow/eco.tcl on DB with the parasitics SPEF_STEM_*.spef,
# saved as OUT.odb, then both corners extracted as OUT_after_*.spef and timed; CLOCK_STEP 0 skips the
# clock step
define eco_round
	ECO_CLOCK_STEP=$(4) ECO_DB=$(1) ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=$(2) ECO_OUT=$(3).odb $(call ECO_RUN,eco,$(3))
	@test -s $(RESULTS)/$(3).odb || { echo "FAIL: the ECO wrote no $(3).odb (see $(LOGS)/$(3).log)"; exit 1; }
	$(call eco_extract,$(3).odb,$(3)_after)
	ECO_DB=$(3).odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=$(3)_after $(call ECO_RUN,eco_report,$(3)_report)
	@grep -h -e "^ECO " -e "^Clock tree held" -e "DRT-0199" -e "ANT-0002" $(LOGS)/$(3).log $(LOGS)/$(3)_report.log
	cp $(RESULTS)/$(3).odb $(RESULTS)/5_route.odb
endef

$(HASHES)/eco.done: $(HASHES)/eco.sha $(HASHES)/route.done
	rm -f $(RESULTS)/5_4_eco*
	$(call eco_extract,5_3_fillcell.odb,5_4_eco_before)
	$(call eco_round,5_3_fillcell.odb,5_4_eco_before,5_4_eco,1)
	@touch $@

# Second post-route ECO round
# flow/eco.tcl again, on the first round's routed database and its extracted wires, without the clock
# step. The nets that the first round's router rerouted in the spine come back longer than its repair
# estimated them; this round repairs them on their extracted wires. On run R12b's first round, the
# worst setup path (-4.319 ns at ss) lost 4.8 ns in one a222oi_1 that drives 114 fF at 5.83 ns of slew.
# On R12b's first round (run R13) this round added 42 cells, resized 43 and moved 46, and setup on its
# own extraction went from -4.319 to -0.616 ns (slew pins 114 to 82), but its six router rounds left
# 16,351 violations against the first round's 5,237: its 339 rerouted nets land in the full spine.
$(HASHES)/eco2.done: $(HASHES)/eco2.sha $(HASHES)/eco.done
	rm -f $(RESULTS)/5_5_eco*
	$(call eco_round,5_4_eco.odb,5_4_eco_after,5_5_eco,0)
	@touch $@

# $(call polish_round,IN,OUT,END_ITERATION,THREADS): router rounds 0 to END_ITERATION on the routed
# database IN.odb (flow/polish.tcl) at THREADS threads, in a router session of their own, saved as OUT.odb; both corners are then extracted as OUT_after_*.spef
# for the ECO's timing report
define polish_round
	rm -f $(RESULTS)/$(2)*
	POLISH_IN=$(RESULTS)/$(1).odb POLISH_OUT=$(RESULTS)/$(2).odb POLISH_END_ITERATION=$(3) \
	  POLISH_DRC=$(REPORTS)/$(2)_drc.rpt POLISH_ANTENNAS=$(REPORTS)/$(2)_antennas.log ECO_ACCESS_ROUNDS=$(POLISH_ACCESS_ROUNDS) \
	  openroad -exit -no_init -threads $(4) flow/polish.tcl > $(LOGS)/$(2).log 2>&1 \
	  || { tail -20 $(LOGS)/$(2).log; rm -f $(RESULTS)/$(2).odb; exit 1; }
	@test -s $(RESULTS)/$(2).odb || { echo "FAIL: the router rounds wrote no database (see $(LOGS)/$(2).log)"; exit 1; }
	@grep -h -e "DRT-0199" -e "afresh" -e "ANT-0002" $(LOGS)/$(2).log
	$(call eco_extract,$(2).odb,$(2)_after)
	ECO_DB=$(2).odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=$(2)_after $(call ECO_RUN,eco_report,$(2)_report)
	@grep -h -e "^ECO figures" $(LOGS)/$(2)_report.log
	cp $(RESULTS)/$(2).odb $(RESULTS)/5_route.odb
endef

# Router rounds on the second ECO round's routed database, in a router session of their own
$(HASHES)/polish.done: $(HASHES)/polish.sha $(HASHES)/eco2.done
	$(call polish_round,5_5_eco,5_6_polish,$(POLISH_END_ITERATION),$(POLISH_CORES))
	@touch $@

# Third post-route ECO round
# flow/eco.tcl once more, on the polished database of the second round and its extracted wires,
# without the clock step, and six router rounds after it. On run R13q the worst setup paths ran
# through nets that the second round's router had rerouted long (u_regenerator/g_product[0].u_product/
# _1489_, a buf_1 driving 204 fF at 3.71 ns of slew) and through delay cells on data nets. On R13q
# (run R14q) this round added 14 cells, resized 26 and moved 3, and with the router rounds after it
# setup on its own extraction went from -0.608 to -0.510 ns (slew pins 73 to 51), and the router's
# violations from 7,360 to 3,071.
$(HASHES)/eco3.done: $(HASHES)/eco3.sha $(HASHES)/polish.done
	rm -f $(RESULTS)/5_7_eco*
	$(call eco_round,5_6_polish.odb,5_6_polish_after,5_7_eco,0)
	@touch $@

$(HASHES)/polish3.done: $(HASHES)/polish3.sha $(HASHES)/eco3.done
	$(call polish_round,5_7_eco,5_8_polish,$(POLISH_END_ITERATION),$(POLISH_CORES))
	@touch $@

# Swap of cells on masters that the flow does not use (flow/dont_use_swap.tcl), on the third round's
# polished database, with six router rounds; both corners are then extracted and timed. The ECO rounds
# repair without DONT_USE_CELLS. On run R15 the third round put in one sky130_fd_sc_hd__probec_p_8, and
# the finish stage's supply check stopped on it (PSM-0069).
$(HASHES)/swap.done: $(HASHES)/swap.sha $(HASHES)/polish3.done
	rm -f $(RESULTS)/5_9_swap*
	SWAP_END_ITERATION=$(SWAP_END_ITERATION) SWAP_DRC=$(REPORTS)/5_9_swap_drc.rpt SWAP_ANTENNAS=$(REPORTS)/5_9_swap_antennas.log \
	  ECO_ACCESS_ROUNDS=$(POLISH_ACCESS_ROUNDS) ECO_DB=5_8_polish.odb ECO_SDC=5_1_grt.sdc ECO_OUT=5_9_swap.odb \
	  $(call orfs,$(POLISH_CORES)) run RUN_SCRIPT=$(CURDIR)/flow/dont_use_swap.tcl RUN_LOG_NAME_STEM=5_9_swap > /dev/null
	@test -s $(RESULTS)/5_9_swap.odb || { echo "FAIL: the swap wrote no database (see $(LOGS)/5_9_swap.log)"; exit 1; }
	@grep -h -e "^Swapped" -e "DRT-0199" -e "afresh" -e "ANT-0002" $(LOGS)/5_9_swap.log
	$(call eco_extract,5_9_swap.odb,5_9_swap_after)
	ECO_DB=5_9_swap.odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=5_9_swap_after $(call ECO_RUN,eco_report,5_9_swap_report)
	@grep -h -e "^ECO figures" $(LOGS)/5_9_swap_report.log
	cp $(RESULTS)/5_9_swap.odb $(RESULTS)/5_route.odb
	@touch $@

# Core clock skew and long single-load nets (flow/clock_skew.tcl) on the swapped database and its
# extracted wires, both corners then extracted and timed. On run R15 at ss core skew was 0.838 ns: the
# root branch spans 4.634 to 5.245 ns, its latest flip-flops behind clkbuf_4_15_0_clk_core_regs at
# the north edge, and the gated branches start at 4.408 to 4.527 ns.
$(HASHES)/skew.done: $(HASHES)/skew.sha $(HASHES)/swap.done
	rm -f $(RESULTS)/5_10_*
	SKEW_REPEATER_REACH=$(SKEW_REPEATER_REACH) SKEW_REPEATER_CELL=$(SKEW_REPEATER_CELL) SKEW_REPEATER_SLEW=$(SKEW_REPEATER_SLEW) \
	  SKEW_TARGET=$(SKEW_TARGET) SKEW_LEAF_CELL=$(SKEW_LEAF_CELL) SKEW_HOLD_MARGIN=$(SKEW_HOLD_MARGIN) SKEW_ROOM=$(SKEW_ROOM) \
	  ECO_ACCESS_ROUNDS=$(POLISH_ACCESS_ROUNDS) ECO_DB=5_9_swap.odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=5_9_swap_after ECO_OUT=5_10_skew.odb \
	  $(call orfs,$(POLISH_CORES)) run RUN_SCRIPT=$(CURDIR)/flow/clock_skew.tcl RUN_LOG_NAME_STEM=5_10_skew > /dev/null
	@test -s $(RESULTS)/5_10_skew.odb || { echo "FAIL: the skew stage wrote no database (see $(LOGS)/5_10_skew.log)"; exit 1; }
	@grep -h -e "^Core clock at ss" -e "^  u_clk_ctrl" -e "^  root" -e "^Window" -e "^Repeater" -e "^Gate delay" -e "^Leaf delay" \
	  -e "^Placed [0-9]" -e "^Skew stage" -e "^ECO figures" -e "DRT-0199" -e "afresh" -e "ANT-0002" $(LOGS)/5_10_skew.log
	$(call eco_extract,5_10_skew.odb,5_10_skew_after)
	ECO_DB=5_10_skew.odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=5_10_skew_after $(call ECO_RUN,eco_report,5_10_skew_report)
	@grep -h -e "^ECO figures" $(LOGS)/5_10_skew_report.log
	cp $(RESULTS)/5_10_skew.odb $(RESULTS)/5_route.odb
	@touch $@

# Setup repair by sizing in place (flow/size_in_place.tcl) on the skew stage's database and extracted
# wires: larger masters only where they fit in their row's free room, the changed nets routed afresh,
# both corners extracted and timed
$(HASHES)/size.done: $(HASHES)/size.sha $(HASHES)/skew.done
	rm -f $(RESULTS)/5_11_*
	SIZE_ROUNDS=$(SIZE_ROUNDS) SIZE_ROOM=$(SIZE_ROOM) ECO_ACCESS_ROUNDS=$(POLISH_ACCESS_ROUNDS) ECO_DB=5_10_skew.odb ECO_SDC=5_1_grt.sdc \
	  ECO_SPEF_STEM=5_10_skew_after ECO_OUT=5_11_size.odb \
	  $(call orfs,$(POLISH_CORES)) run RUN_SCRIPT=$(CURDIR)/flow/size_in_place.tcl RUN_LOG_NAME_STEM=5_11_size > /dev/null
	@test -s $(RESULTS)/5_11_size.odb || { echo "FAIL: the sizing wrote no database (see $(LOGS)/5_11_size.log)"; exit 1; }
	@grep -h -e "^Sizing" -e "^Legalization" -e "^ECO figures" -e "DRT-0199" -e "afresh" -e "ANT-0002" $(LOGS)/5_11_size.log
	$(call eco_extract,5_11_size.odb,5_11_size_after)
	ECO_DB=5_11_size.odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=5_11_size_after $(call ECO_RUN,eco_report,5_11_size_report)
	@grep -h -e "^ECO figures" $(LOGS)/5_11_size_report.log
	cp $(RESULTS)/5_11_size.odb $(RESULTS)/5_route.odb
	@touch $@

# Far register clock pins (flow/clock_pins.tcl) on the sizing's database and extracted wires, both
# corners then extracted and timed
$(HASHES)/clockpins.done: $(HASHES)/clockpins.sha $(HASHES)/size.done
	rm -f $(RESULTS)/5_12_*
	CLOCKPIN_REACH=$(CLOCKPIN_REACH) CLOCKPIN_HOLD_MARGIN=$(CLOCKPIN_HOLD_MARGIN) ECO_ACCESS_ROUNDS=$(POLISH_ACCESS_ROUNDS) \
	  ECO_DB=5_11_size.odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=5_11_size_after ECO_OUT=5_12_clockpins.odb \
	  $(call orfs,$(POLISH_CORES)) run RUN_SCRIPT=$(CURDIR)/flow/clock_pins.tcl RUN_LOG_NAME_STEM=5_12_clockpins > /dev/null
	@test -s $(RESULTS)/5_12_clockpins.odb || { echo "FAIL: the clock pin stage wrote no database (see $(LOGS)/5_12_clockpins.log)"; exit 1; }
	@grep -h -e "^Clock pin" -e "^Moved" -e "^  .*arrival" -e "^ECO figures" -e "^Placed" -e "DRT-0199" -e "afresh" -e "ANT-0002" \
	  $(LOGS)/5_12_clockpins.log
	$(call eco_extract,5_12_clockpins.odb,5_12_clockpins_after)
	ECO_DB=5_12_clockpins.odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=5_12_clockpins_after $(call ECO_RUN,eco_report,5_12_clockpins_report)
	@grep -h -e "^ECO figures" $(LOGS)/5_12_clockpins_report.log
	cp $(RESULTS)/5_12_clockpins.odb $(RESULTS)/5_route.odb
	@touch $@

# Slew and capacitance repair by sizing in place (flow/drv_in_place.tcl) on the clock pin stage's
# database and extracted wires, both corners then extracted and timed
$(HASHES)/drv.done: $(HASHES)/drv.sha $(HASHES)/clockpins.done
	rm -f $(RESULTS)/5_13_*
	DRV_STEPS=$(DRV_STEPS) SIZE_ROUNDS=$(SIZE_ROUNDS) SIZE_ROOM=$(SIZE_ROOM) ECO_ACCESS_ROUNDS=$(POLISH_ACCESS_ROUNDS) \
	  ECO_ROUTE_END_ITERATION=$(DRV_END_ITERATION) ECO_DB=5_12_clockpins.odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=5_12_clockpins_after \
	  ECO_OUT=5_13_drv.odb $(call orfs,$(DRV_CORES)) run RUN_SCRIPT=$(CURDIR)/flow/drv_in_place.tcl RUN_LOG_NAME_STEM=5_13_drv > /dev/null
	@test -s $(RESULTS)/5_13_drv.odb || { echo "FAIL: the design rule sizing wrote no database (see $(LOGS)/5_13_drv.log)"; exit 1; }
	@grep -h -e "^Design rule sizing" -e "^Sizing" -e "^Legalization" -e "^ECO figures" -e "DRT-0199" -e "afresh" -e "ANT-0002" \
	  $(LOGS)/5_13_drv.log
	$(call eco_extract,5_13_drv.odb,5_13_drv_after)
	ECO_DB=5_13_drv.odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=5_13_drv_after $(call ECO_RUN,eco_report,5_13_drv_report)
	@grep -h -e "^ECO figures" $(LOGS)/5_13_drv_report.log
	cp $(RESULTS)/5_13_drv.odb $(RESULTS)/5_route.odb
	@touch $@

# Router rounds on the drv stage's routed database, in a router session of their own
$(HASHES)/finalroute.done: $(HASHES)/finalroute.sha $(HASHES)/drv.done
	$(call polish_round,5_13_drv,5_14_finalroute,$(FINALROUTE_END_ITERATION),$(FINALROUTE_CORES))
	@touch $@

# Probe (flow/put_back_probe.tcl): the parasitics that the ECO's timer gives a cell's output net after it
# resizes the cell and puts it back, on R13q's database and extracted wires
PROBE_CELL ?= u_regenerator/g_product\[0\].u_product/_1489_
PROBE_MASTER ?= sky130_fd_sc_hd__buf_4
.PHONY: put-back-probe
put-back-probe:
	PROBE_CELL='$(PROBE_CELL)' PROBE_MASTER=$(PROBE_MASTER) ECO_DB=5_6_polish.odb ECO_SDC=5_1_grt.sdc \
	  ECO_SPEF_STEM=5_6_polish_after $(call ECO_RUN,put_back_probe,put_back_probe)
	@grep -h -A14 "^Probe" $(LOGS)/put_back_probe.log

# Probe (flow/eco_reread_probe.tcl): flow/eco.tcl on the third round's polished database with the
# extracted wires read again after each legalization, saved as 5_9_reread.odb and timed on its own
# extraction; not a stage of the flow
.PHONY: eco-reread-probe
eco-reread-probe:
	rm -f $(RESULTS)/5_9_reread*
	ECO_CLOCK_STEP=0 ECO_DB=5_8_polish.odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=5_8_polish_after ECO_OUT=5_9_reread.odb \
	  $(call ECO_RUN,eco_reread_probe,5_9_reread)
	@test -s $(RESULTS)/5_9_reread.odb || { echo "FAIL: the probe wrote no database (see $(LOGS)/5_9_reread.log)"; exit 1; }
	$(call eco_extract,5_9_reread.odb,5_9_reread_after)
	ECO_DB=5_9_reread.odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=5_9_reread_after $(call ECO_RUN,eco_report,5_9_reread_report)
	@grep -h -e "^ECO " -e "^Probe" -e "DRT-0199" $(LOGS)/5_9_reread.log $(LOGS)/5_9_reread_report.log

# Show that the ECO stops on a clock buffer resized after its repair
check-eco-bad: $(HASHES)/eco.done
	@echo "Bad case: tests/cases/eco_clock_resize.tcl"
	! ECO_DB=5_3_fillcell.odb ECO_SDC=5_1_grt.sdc ECO_SPEF_STEM=5_4_eco_before ECO_OUT=5_4_eco_bad.odb \
	  ECO_CASE=$(CURDIR)/tests/cases/eco_clock_resize.tcl $(call ECO_RUN,eco,5_4_eco_bad)
	grep "FAIL: clock cell .* was resized, moved or removed" $(LOGS)/5_4_eco_bad.log
	@test ! -e $(RESULTS)/5_4_eco_bad.odb || { echo "FAIL: the bad case wrote a database"; exit 1; }
	@echo "PASS: the ECO rejected a resized clock buffer"

# Show that the swap stops on a cell that no allowed master can replace: with buf_8 left out too, a
# buf_8 of the block has no allowed master of its width and function, and the stage must fail before it
# routes or writes
SWAP_BAD_DONT_USE = $(shell $(ORFS) -s print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: //') sky130_fd_sc_hd__buf_8
check-swap-bad: $(HASHES)/polish3.done
	@echo "Bad case: flow/dont_use_swap.tcl on 5_8_polish.odb with sky130_fd_sc_hd__buf_8 left out"
	! SWAP_END_ITERATION=0 SWAP_DRC=$(REPORTS)/5_9_swap_bad_drc.rpt SWAP_ANTENNAS=$(REPORTS)/5_9_swap_bad_antennas.log \
	  ECO_ACCESS_ROUNDS=0 ECO_DB=5_8_polish.odb ECO_SDC=5_1_grt.sdc ECO_OUT=5_9_swap_bad.odb \
	  $(call orfs,$(ECO_CORES)) DONT_USE_CELLS="$(SWAP_BAD_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/dont_use_swap.tcl \
	  RUN_LOG_NAME_STEM=5_9_swap_bad > /dev/null
	grep "no allowed master has its width, pins and functions" $(LOGS)/5_9_swap_bad.log
	@test ! -e $(RESULTS)/5_9_swap_bad.odb || { echo "FAIL: the bad case wrote a database"; exit 1; }
	@echo "PASS: the swap stopped on a cell without an allowed master"

# Fill, final reports, GDS and the netlist
# The platform's config.mk sets KLAYOUT_TECH_FILE after the design's, so the copy with the fill layers
# mapped is given on the command line, and ORFS's technology file, which it remakes only by date, is
# removed first. Run R1's GDS, streamed without this, had its fill on unmapped layers 7/28 to 13/28.
# ORFS's do-finish and do-gds run the finishing steps without its own checks of file dates, since the
# stages above decide by content what to run again: in a fresh checkout every source is newer than a
# kept build, and ORFS's finish target began the synthesis again (run R16).
KLAYOUT_LYT := $(WORK_HOME)/objects/sky130hd/blencathra_eq/base/klayout.lyt
$(HASHES)/finish.done: $(HASHES)/finish.sha $(HASHES)/finalroute.done build/views/sky130hd.lyt
	$(ORFS) clean_finish
	rm -f $(KLAYOUT_LYT)
	$(call orfs,$(FINISH_CORES)) do-finish KLAYOUT_TECH_FILE=$(abspath build/views/sky130hd.lyt)
	$(call orfs,$(FINISH_CORES)) do-gds KLAYOUT_TECH_FILE=$(abspath build/views/sky130hd.lyt)
	@grep -q "met2.FILL : 41/28" $(KLAYOUT_LYT) || { echo "FAIL: $(KLAYOUT_LYT) does not map the fill layers"; exit 1; }
	@touch $@

# Checks
# The checks read the placed database, or the globally placed one with PLACED=gplace
PLACED ?= place
PLACED_DB = $(if $(filter gplace,$(PLACED)),$(RESULTS)/3_3_place_gp.odb,$(RESULTS)/3_place.odb)
SLOW_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach s,$(SRAMS),build/views/$(s).lib)
FAST_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach s,$(SRAMS),build/views/$(s).lib)

# Flow checks in every mode, failing also on a constraint that matches nothing
check-flow: $(PLACED)
	@for mode in func shift capture; do \
	  CHECK_MODE=$$mode CHECK_DB=$(PLACED_DB) CHECK_GRID=$(if $(filter gplace,$(PLACED)),0,1) CHECK_LIBS="$(SLOW_LIBS)" PROJECT_ROOT=$(CURDIR) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/check_flow.tcl > $(REPORTS)/check_flow_$$mode.log 2>&1; \
	  status=$$?; \
	  grep -E "PASS|FAIL|Flow checks" $(REPORTS)/check_flow_$$mode.log; \
	  if grep -E "WARNING STA-.*(not found|matches nothing|no valid objects)" $(REPORTS)/check_flow_$$mode.log; then \
	    echo "FAIL: a constraint in mode $$mode matches nothing"; exit 1; \
	  fi; \
	  test $$status -eq 0 || exit 1; \
	done

# Floorplan and scan targets on the placed database
FLOORPLAN_CHECK = FLOORPLAN_DB=$(PLACED_DB) FLOORPLAN_LEGAL=$(if $(filter gplace,$(PLACED)),0,1) SYNTH_UNITS=$(REPORTS)/synth_units.txt \
  openroad -exit -no_init -threads 1 tests/floorplan/check_floorplan.tcl
check-floorplan: $(PLACED)
	FLOW_SETTINGS=flow/config.mk $(FLOORPLAN_CHECK)

# Show that the check catches sample pins moved east and signals allowed on met5
check-floorplan-bad: $(PLACED)
	@echo "Bad case: tests/cases/samples_east.tcl"
	! FLOW_SETTINGS=flow/config.mk FLOORPLAN_CASE=tests/cases/samples_east.tcl $(FLOORPLAN_CHECK) > $(REPORTS)/check_samples_east.log 2>&1
	grep "FAIL: smp_data.* is on the east edge, expected west" $(REPORTS)/check_samples_east.log | head -2
	@echo "Bad case: tests/cases/met5_signals.mk"
	! FLOW_SETTINGS="flow/config.mk tests/cases/met5_signals.mk" $(FLOORPLAN_CHECK) > $(REPORTS)/check_met5_signals.log 2>&1
	grep "FAIL: signals route on met1 to met5" $(REPORTS)/check_met5_signals.log
	@echo "Bad case: tests/cases/scan_gate_enable.tcl"
	! FLOW_SETTINGS=flow/config.mk FLOORPLAN_CASE=tests/cases/scan_gate_enable.tcl $(FLOORPLAN_CHECK) > $(REPORTS)/check_scan_gate_enable.log 2>&1
	grep "FAIL: chain 0 .* does not run from scan_in to scan_out" $(REPORTS)/check_scan_gate_enable.log
	! grep "FAIL: chain 1 " $(REPORTS)/check_scan_gate_enable.log
	@echo "PASS: the floorplan check rejected all three bad cases"

# Grid connectivity on the floorplan, for runs that stop before legal placement
check-grid: floorplan
	CHECK_DB=$(RESULTS)/2_floorplan.odb openroad -exit -no_init -threads 1 flow/check_grid.tcl > $(REPORTS)/check_grid.log 2>&1; \
	  status=$$?; grep -E "PASS|FAIL|Grid check" $(REPORTS)/check_grid.log; test $$status -eq 0

ci-flow: check-flow check-floorplan check-floorplan-bad check-grid

# Timing reports at placement and global route, one corner a session
TIMING = PROJECT_ROOT=$(CURDIR) openroad -exit -no_init -threads $(NUM_CORES) flow/report_timing.tcl
timing-place: place
	TIMING_CORNER=ss_100C_1v60 TIMING_LIBS="$(SLOW_LIBS)" TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=$(RESULTS)/3_place.sdc TIMING_ROUTED=0 \
	  $(TIMING) > $(REPORTS)/timing_place_slow.txt
	TIMING_CORNER=ff_n40C_1v95 TIMING_LIBS="$(FAST_LIBS)" TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=$(RESULTS)/3_place.sdc TIMING_ROUTED=0 \
	  $(TIMING) > $(REPORTS)/timing_place_fast.txt
	grep -E "^Timing|^worst slack|^tns" $(REPORTS)/timing_place_slow.txt $(REPORTS)/timing_place_fast.txt

# Global-route congestion on the placed design, with the base pins and with the soft symbols on the north edge
grt-probe: place
	for pins in base eco; do PROBE_DB=$(RESULTS)/3_place.odb PROBE_PINS=$$pins PROBE_OUT=$(REPORTS)/grt_probe_$$pins \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/grt_probe.tcl > $(REPORTS)/grt_probe_$$pins.log || exit 1; \
	  sed -n '/^Pin set/p;/Final congestion report/,/^Total/p;/^Overflowing GCells/,/^Saved/p' $(REPORTS)/grt_probe_$$pins.log; done

timing-grt: grt
	TIMING_CORNER=ss_100C_1v60 TIMING_LIBS="$(SLOW_LIBS)" TIMING_DB=$(RESULTS)/5_1_grt.odb TIMING_SDC=$(RESULTS)/5_1_grt.sdc TIMING_ROUTED=1 \
	  $(TIMING) > $(REPORTS)/timing_grt_slow.txt
	TIMING_CORNER=ff_n40C_1v95 TIMING_LIBS="$(FAST_LIBS)" TIMING_DB=$(RESULTS)/5_1_grt.odb TIMING_SDC=$(RESULTS)/5_1_grt.sdc TIMING_ROUTED=1 \
	  $(TIMING) > $(REPORTS)/timing_grt_fast.txt
	grep -E "^Timing|^worst slack|^tns" $(REPORTS)/timing_grt_slow.txt $(REPORTS)/timing_grt_fast.txt

# Standard-cell density by 50 um bin on the placed database, or on DENSITY_DB
DENSITY_DB ?= $(RESULTS)/3_place.odb
density:
	DENSITY_DB=$(DENSITY_DB) DENSITY_BIN=50 openroad -exit -no_init -threads 1 flow/density_map.tcl > $(REPORTS)/density_map.txt
	grep -v -e '^OpenROAD' -e '^Features' -e 'license' -e '^\[INFO' $(REPORTS)/density_map.txt

# Layout picture of the latest stage
IMAGE_DB ?= $(lastword $(wildcard $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb $(RESULTS)/5_1_grt.odb))
IMAGE_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(filter %.lef,$(VIEWS)))
image: $(VIEWS)
	echo 'read_db $(IMAGE_DB); write_def $(REPORTS)/layout.def' > $(REPORTS)/layout_def.tcl
	openroad -exit -no_init $(REPORTS)/layout_def.tcl
	IMAGE_DEF=$(REPORTS)/layout.def IMAGE_FILE=$(REPORTS)/layout.png IMAGE_LEFS="$(IMAGE_LEFS)" klayout -zz -r flow/save_image.py

# Picture of the finished layout with the router's markers, from ORFS's final report, at 800 pixels and 64 colours
image-final:
	test -s $(REPORTS)/final_all.webp.png || { echo "FAIL: no final layout picture; run make finish"; exit 1; }
	convert $(REPORTS)/final_all.webp.png -resize 800x800 -colors 64 runs/layout.png

# Revision B by ECO
# Read ahead of the hand-off rules, whose inputs name revision B's files.
include eco/revb.mk

# Hand-off views
# A revision's views are written from its final database, GDS, netlist and constraints, and take their
# parasitics from the whole sign-off run on that database. Revision A is the frozen flow's block.
# Revision B is the ECO's, whose rules or command line set the HANDOFF_*_b variables.
REVISION ?= a
HANDOFF_ODB_a ?= $(RESULTS)/6_final.odb
HANDOFF_GDS_a ?= $(RESULTS)/6_final.gds
HANDOFF_NETLIST_a ?= $(RESULTS)/6_final.v
HANDOFF_SDC_a ?= constraints/blencathra_eq.sdc
HANDOFF_SIGNOFF_a ?= build/signoff/whole

HANDOFF := build/handoff/$(REVISION)
HANDOFF_ODB = $(HANDOFF_ODB_$(REVISION))
HANDOFF_GDS = $(HANDOFF_GDS_$(REVISION))
HANDOFF_NETLIST = $(HANDOFF_NETLIST_$(REVISION))
HANDOFF_SDC = $(HANDOFF_SDC_$(REVISION))
HANDOFF_SIGNOFF = $(HANDOFF_SIGNOFF_$(REVISION))
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift capture
LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_SRAM_LIBS := $(foreach s,$(SRAMS),build/views/$(s).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/blencathra_eq,.gds .lef .v .pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_SESSION = PROJECT_ROOT=$(CURDIR) HANDOFF_DB=$(HANDOFF_ODB) openroad -exit -no_init -threads $(NUM_CORES)

handoff: handoff-inputs $(HANDOFF_VIEWS)
	python3 flow/check_handoff.py $(HANDOFF) $(HANDOFF_NETLIST)

# Stop early when a revision lacks an input
handoff-inputs:
	@$(foreach name,ODB GDS NETLIST SDC SIGNOFF,$(if $(HANDOFF_$(name)),,echo "FAIL: revision $(REVISION) has no HANDOFF_$(name)_$(REVISION)"; exit 1;))true
	$(call check_inputs,$(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SDC) $(HANDOFF_SIGNOFF)/layout/final.odb \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef))
	@echo "Hand-off of revision $(REVISION) from $(HANDOFF_ODB)"

$(HANDOFF)/logs $(HANDOFF)/liberty:
	mkdir -p $@

$(HANDOFF)/blencathra_eq.gds: $(HANDOFF_GDS) | $(HANDOFF)/logs
	cp $< $@

$(HANDOFF)/blencathra_eq.lef $(HANDOFF)/blencathra_eq.v $(HANDOFF)/blencathra_eq.pg.v &: $(HANDOFF_ODB) flow/handoff_layout.tcl | $(HANDOFF)/logs
	HANDOFF_OUT=$(HANDOFF)/blencathra_eq $(HANDOFF_SESSION) flow/handoff_layout.tcl > $(HANDOFF)/logs/layout.log 2>&1 || { tail $(HANDOFF)/logs/layout.log; exit 1; }
	@grep ^Wrote $(HANDOFF)/logs/layout.log

# Take the parasitics of the sign-off run only if it read this very database
$(HANDOFF)/blencathra_eq_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef $(HANDOFF_SIGNOFF)/layout/final.odb $(HANDOFF_ODB) | $(HANDOFF)/logs
	@cmp -s $(HANDOFF_SIGNOFF)/layout/final.odb $(HANDOFF_ODB) || \
	  { echo "FAIL: $(HANDOFF_SIGNOFF) was run on another database than $(HANDOFF_ODB)"; exit 1; }
	cp $< $@

# Drop the boundary driver from the constraints of the timing views. write_timing_model counts the
# driving cell into every arc from an input, where the top adds its own driver again.
$(HANDOFF)/liberty/blencathra_eq.sdc: $(HANDOFF_SDC) | $(HANDOFF)/liberty
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $^ > $@
	@! grep -n set_driving_cell $@ || { echo "FAIL: $@ still sets a driving cell"; exit 1; }

# Write each timing view in a session of its own, with only its corner loaded
$(HANDOFF)/blencathra_eq_%.lib: $(HANDOFF)/blencathra_eq_%.spef $(HANDOFF)/liberty/blencathra_eq.sdc constraints/func.sdc $(HANDOFF_ODB) \
  $(HANDOFF_SRAM_LIBS) flow/handoff.tcl
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__$*.lib $(HANDOFF_SRAM_LIBS)" HANDOFF_SPEF=$< \
	  HANDOFF_SDC="constraints/func.sdc $(HANDOFF)/liberty/blencathra_eq.sdc" HANDOFF_SDC_OUT=$(HANDOFF)/liberty/blencathra_eq_$*.sdc \
	  HANDOFF_LIB_OUT=$@ $(HANDOFF_SESSION) flow/handoff.tcl > $(HANDOFF)/logs/liberty_$*.log 2>&1 || { tail $(HANDOFF)/logs/liberty_$*.log; exit 1; }
	@grep -E "^(Insertion|Wrote)" $(HANDOFF)/logs/liberty_$*.log

# Write each mode's constraints as the timer reads them at the typical corner, which picks the reference pins of the port budgets
$(HANDOFF)/blencathra_eq_%.sdc: constraints/%.sdc $(HANDOFF_SDC) $(HANDOFF)/blencathra_eq_tt_025C_1v80.spef $(HANDOFF_ODB) \
  $(HANDOFF_SRAM_LIBS) flow/handoff.tcl
	HANDOFF_CORNER=tt_025C_1v80 HANDOFF_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(HANDOFF_SRAM_LIBS)" \
	  HANDOFF_SPEF=$(HANDOFF)/blencathra_eq_tt_025C_1v80.spef HANDOFF_SDC="$< $(HANDOFF_SDC)" HANDOFF_SDC_OUT=$@ \
	  $(HANDOFF_SESSION) flow/handoff.tcl > $(HANDOFF)/logs/sdc_$*.log 2>&1 || { tail $(HANDOFF)/logs/sdc_$*.log; exit 1; }
	@grep -E "^Wrote" $(HANDOFF)/logs/sdc_$*.log

# Pins of the revision by edge and layer
handoff-pins: $(HANDOFF_ODB) | $(HANDOFF)/logs
	PINS_DB=$(HANDOFF_ODB) openroad -exit -no_init -threads 1 flow/pin_edges.tcl > $(HANDOFF)/logs/pins.log 2>&1 || { tail $(HANDOFF)/logs/pins.log; exit 1; }
	sed -n '/^Pins /,$$p' $(HANDOFF)/logs/pins.log | tee $(HANDOFF)/pins.txt

# Boundary arcs of the revision's timing views, in the layout of the table in doc/integration.rst
.PHONY: arcs check-arc-table-bad
arcs:
	python3 flow/arc_table.py $(HANDOFF) > $(HANDOFF)/arcs.rst || { rm -f $(HANDOFF)/arcs.rst; exit 1; }

# Show that the view check rejects a faulty view of every kind
HANDOFF_FAULTS := "ss_100C_1v60.lib is 0 bytes" "ff_n40C_1v95.spef is missing" "differs from the flow's netlist" "pg.v lacks VSS and" \
  "gds has no GDSII header" "lef has no pin for clk_reg" "lef has VSS without" "liberty/blencathra_eq_ss_100C_1v60.sdc sets a driving cell" \
  "tt_025C_1v80.lib has no pin for est_data" "tt_025C_1v80.lib lacks clk_reg" "tt_025C_1v80.spef is of other_block" "shift.sdc does not define clk_reg"
check-handoff-bad:
	@mkdir -p build/handoff
	! python3 flow/check_handoff.py tests/cases/handoff_bad tests/cases/handoff_bad/flow.v > build/handoff/check_handoff_bad.log 2>&1
	@count=0; for fault in $(HANDOFF_FAULTS); do \
	  grep -F "FAIL: " build/handoff/check_handoff_bad.log | grep -F -q "$$fault" || { echo "FAIL: the view check missed '$$fault'"; exit 1; }; \
	  count=$$((count + 1)); \
	done; echo "PASS: the view check rejected all $$count faults of tests/cases/handoff_bad"

# Show that the arc table refuses a missing arc, an unreadable table and a row without ports, and prints no figure then
ARC_TABLE_FAULTS := "ss_100C_1v60.lib: sym_ready has no setup arc" "ff_n40C_1v95.lib: scan_in[1] has no hold arc" \
  "tt_025C_1v80.lib line 47: cannot read the cell_fall table of est_ready" "ff_n40C_1v95.lib has no output port matching reg_*"
check-arc-table-bad:
	@mkdir -p build/handoff
	! python3 flow/arc_table.py tests/cases/arc_table_bad > build/handoff/check_arc_table_bad.rst 2> build/handoff/check_arc_table_bad.log
	@test ! -s build/handoff/check_arc_table_bad.rst || { echo "FAIL: the arc table printed figures for tests/cases/arc_table_bad"; exit 1; }
	@count=0; for fault in $(ARC_TABLE_FAULTS); do \
	  grep -F "FAIL: " build/handoff/check_arc_table_bad.log | grep -F -q "$$fault" || { echo "FAIL: the arc table missed '$$fault'"; exit 1; }; \
	  count=$$((count + 1)); \
	done; echo "PASS: the arc table rejected all $$count faults of tests/cases/arc_table_bad"
checks-bad: check-handoff-bad check-arc-table-bad

# Supply feed points for sign-off, from the floorplan
power-sources: floorplan
	SOURCES_DB=$(RESULTS)/2_floorplan.odb openroad -exit -no_init flow/power_sources.tcl > $(REPORTS)/power_sources.log 2>&1
	{ echo "# Generated by flow/power_sources.tcl (make power-sources) from the floorplan: a feed point at each end of every met5 strap"; \
	  echo "[power]"; grep -v -e '^OpenROAD' -e '^Features' -e 'license' -e '^\[INFO' $(REPORTS)/power_sources.log; } > signoff/power_sources.toml

clean:
	rm -rf $(WORK_HOME) build/views

# Sign-off command on the sources: lock, design, bench, coverage and mutants
SIGNOFF_CONFIG := signoff/blencathra_eq.toml
SIGNOFF_JOBS ?= $(NUM_CORES)
# Jobs of the whole sign-off runs in make signoff (about 25 min each at 8 on this machine)
WHOLE_JOBS ?= 8
# The whole runs of make signoff write their figures to runs/signoff.csv, which the record check
# compares the next run with (SIGNOFF_RECORD= leaves the file as it is)
SIGNOFF_RECORD ?= --record
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/test

# Constraints and taps on the placed database, in every mode and corner
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -j $(SIGNOFF_JOBS) --out build/signoff/early

# Every level from the sources to GDS and revision B from revision A's final database, then the whole
# sign-off run of each and all of the project's own checks on both (-k, so that one failing check does
# not stop the others)
signoff: finish
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(WHOLE_JOBS) $(SIGNOFF_RECORD) --out build/signoff/whole || status=1; \
	$(MAKE) --no-print-directory signoff-revb SIGNOFF_JOBS=$(WHOLE_JOBS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory -k checks checks-revb || status=1; exit $$status

# Bench cases from the reference model
cases:
	python3 -m model.cases

# Sustained throughput of the bench at each accepted lane count, outside sign-off
THROUGHPUT_LANES ?= 5 6 7 8
.PHONY: lanes-throughput
lanes-throughput:
	tests/throughput/run.sh build/throughput $(THROUGHPUT_LANES)

# Everything that CI runs: the source checks beside the flow through global placement, then the
# checks of the placed database side by side
ci:
	$(MAKE) --no-print-directory -j 2 test ci-place
	$(MAKE) --no-print-directory -j 5 --output-sync=target ci-flow early PLACED=gplace

# Global placement for CI, without ORFS's timing reports at the floorplan and global placement, which
# CI never reads. The flow's make must run serially (-j1), because ORFS makes the netlist and its SDC
# as two targets of one Yosys run, which a parallel make would start twice.
.PHONY: ci-place
ci-place:
	$(MAKE) --no-print-directory -j1 gplace SKIP_REPORT_METRICS=1

# Project checks beside sign-off
include tests/checks/checks.mk
