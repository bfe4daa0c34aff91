# Revision B by ECO on revision A's routed database

# Revision A's final database and parasitics, which make can name anew
REVA_DB ?= $(RESULTS)/6_final.odb
REVA_SPEF ?= $(basename $(REVA_DB)).spef
REVB_VARIANT ?= revb
REVB_RESULTS := $(WORK_HOME)/results/sky130hd/blencathra_eq/$(REVB_VARIANT)
REVB_REPORTS := $(WORK_HOME)/reports/sky130hd/blencathra_eq/$(REVB_VARIANT)
REVB_LOGS := $(WORK_HOME)/logs/sky130hd/blencathra_eq/$(REVB_VARIANT)
REVB_KLAYOUT_LYT := $(WORK_HOME)/objects/sky130hd/blencathra_eq/$(REVB_VARIANT)/klayout.lyt
# Six router rounds (0 to 5), as revision A's ECO. On R12b a pin that lost its access point had its
# reset net routed afresh, and one round left 10,067 violations against revision A's 5,237.
ECO_ROUTE_END_ITERATION ?= 5
# Reroute nets whose pins lost their access points at most six times, as revision A's ECO_ACCESS_ROUNDS
REVB_ACCESS_ROUNDS ?= 6
# Thread counts of revision B's stages on R12b: pins and repair at 4, route and finish at 8
REVB_CORES ?= 4
REVB_ROUTE_CORES ?= 8
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.0
ECO_FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
REVB_SDC := eco/flow.sdc eco/constraints/blencathra_eq_revb.sdc flow/blencathra_eq.sdc constraints/blencathra_eq.sdc

.PHONY: revb revb-grt revb-route revb-eco signoff-revb
revb: $(REVB_RESULTS)/6_final.gds
revb-grt: $(REVB_RESULTS)/eco_3_grt.odb
revb-route: $(REVB_RESULTS)/eco_4_route.odb
revb-eco: $(REVB_RESULTS)/eco_5_eco.odb

# Pins, repair of the port paths and the incremental global route, in one session so that the
# router sees every edit
$(REVB_RESULTS)/eco_3_grt.odb: $(REVA_DB) $(REVA_SPEF) eco/revb.tcl flow/global_route.tcl $(REVB_SDC) $(VIEWS)
	@mkdir -p $(REVB_RESULTS) $(REVB_REPORTS) $(REVB_LOGS)
	@echo "Revision B pins, repair and global route on $(REVA_DB)"
	PROJECT_ROOT=$(CURDIR) ECO_INPUT=$(REVA_DB) ECO_SPEF=$(REVA_SPEF) ECO_SDC=eco/flow.sdc ECO_RESULTS=$(REVB_RESULTS) \
	  ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(FAST_LIBS)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  openroad -exit -no_init -threads $(REVB_CORES) eco/revb.tcl > $(REVB_LOGS)/eco_1_3.log 2>&1 \
	  || { tail -20 $(REVB_LOGS)/eco_1_3.log; exit 1; }
	@grep -E "^(Removed|Moved|Longest|Port paths|  Ports|  est|  sym|Repair|Cleared|Stripped)|not repaired|GRT-0014|GRT-0018" $(REVB_LOGS)/eco_1_3.log

$(REVB_RESULTS)/eco_4_route.odb: $(REVB_RESULTS)/eco_3_grt.odb eco/route.tcl flow/eco_route.tcl
	@mkdir -p $(REVB_REPORTS) $(REVB_LOGS)
	@echo "Revision B detailed route, rounds 0 to $(ECO_ROUTE_END_ITERATION)"
	ECO_RESULTS=$(REVB_RESULTS) ECO_REPORTS=$(REVB_REPORTS) ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
	  ECO_ACCESS_ROUNDS=$(REVB_ACCESS_ROUNDS) \
	  openroad -exit -no_init -threads $(REVB_ROUTE_CORES) eco/route.tcl > $(REVB_LOGS)/eco_4_route.log 2>&1 \
	  || { tail -20 $(REVB_LOGS)/eco_4_route.log; exit 1; }
	@grep -E "DRT-0199|elapsed time|ANT-0002|soft-symbol nets" $(REVB_LOGS)/eco_4_route.log

# Repair of revision B on its own extracted wires
# flow/eco.tcl without the clock step, as revision A's second ECO round, on the routed revision B and
# both corners extracted from it. On R12b, revision B's repair resized u_sym_out/_1224_ (buf_2 to
# clkbuf_4) on revision A's wires. Rerouted, its net went from 136 to 457 fF, and sym_ready missed
# setup by 1.168 ns on 10 endpoints through it, with 2.2 ns of slew at the selects of ten mux2_1.
REVB_ECO_CORES ?= 8
REVB_RUN = $(call orfs,$(REVB_ECO_CORES)) FLOW_VARIANT=$(REVB_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) > /dev/null
$(REVB_RESULTS)/eco_5_eco.odb: $(REVB_RESULTS)/eco_4_route.odb flow/eco.tcl flow/eco_room.tcl flow/eco_route.tcl flow/eco_slew.tcl \
  flow/eco_extract.tcl flow/eco_report.tcl
	rm -f $(REVB_RESULTS)/eco_5_eco* $(REVB_RESULTS)/eco_4_route_after_*
	for corner in slow fast; do \
	  ECO_CORNER=$$corner ECO_DB=eco_4_route.odb ECO_SPEF_STEM=eco_4_route_after $(call REVB_RUN,eco_extract,eco_4_route_after_$$corner) & \
	done; wait
	@test -s $(REVB_RESULTS)/eco_4_route_after_slow.spef -a -s $(REVB_RESULTS)/eco_4_route_after_fast.spef \
	  || { echo "FAIL: no parasitics of revision B's route (see $(REVB_LOGS)/eco_4_route_after_*.log)"; exit 1; }
	ECO_CLOCK_STEP=0 ECO_DB=eco_4_route.odb ECO_SDC=eco_3_grt.sdc ECO_SPEF_STEM=eco_4_route_after ECO_OUT=eco_5_eco.odb \
	  $(call REVB_RUN,eco,eco_5_eco)
	@test -s $(REVB_RESULTS)/eco_5_eco.odb || { echo "FAIL: revision B's repair wrote no database (see $(REVB_LOGS)/eco_5_eco.log)"; exit 1; }
	@grep -h -e "^ECO " -e "^Clock tree held" -e "DRT-0199" -e "ANT-0002" $(REVB_LOGS)/eco_5_eco.log

# Swap of cells on masters that the flow does not use, as revision A's (flow/dont_use_swap.tcl): revision
# B's repairs (eco/revb.tcl and flow/eco.tcl) also run without DONT_USE_CELLS
$(REVB_RESULTS)/eco_6_swap.odb: $(REVB_RESULTS)/eco_5_eco.odb flow/dont_use_swap.tcl flow/eco_route.tcl
	rm -f $(REVB_RESULTS)/eco_6_swap*
	SWAP_END_ITERATION=$(ECO_ROUTE_END_ITERATION) SWAP_DRC=$(REVB_REPORTS)/eco_6_swap_drc.rpt SWAP_ANTENNAS=$(REVB_REPORTS)/eco_6_swap_antennas.log \
	  ECO_ACCESS_ROUNDS=$(REVB_ACCESS_ROUNDS) ECO_DB=eco_5_eco.odb ECO_SDC=eco_3_grt.sdc ECO_OUT=eco_6_swap.odb \
	  $(call orfs,$(REVB_ROUTE_CORES)) FLOW_VARIANT=$(REVB_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/dont_use_swap.tcl RUN_LOG_NAME_STEM=eco_6_swap > /dev/null
	@test -s $@ || { echo "FAIL: revision B's swap wrote no database (see $(REVB_LOGS)/eco_6_swap.log)"; exit 1; }
	@grep -h -e "^Swapped" -e "DRT-0199" -e "afresh" -e "ANT-0002" $(REVB_LOGS)/eco_6_swap.log

# Setup repair by sizing in place, as revision A's size stage (flow/size_in_place.tcl), on the swapped
# revision B and both corners extracted from it
$(REVB_RESULTS)/eco_7_size.odb: $(REVB_RESULTS)/eco_6_swap.odb flow/size_in_place.tcl flow/eco_route.tcl flow/eco_extract.tcl \
  flow/eco_report.tcl
	rm -f $(REVB_RESULTS)/eco_7_size* $(REVB_RESULTS)/eco_6_swap_after_*
	for corner in slow fast; do \
	  ECO_CORNER=$$corner ECO_DB=eco_6_swap.odb ECO_SPEF_STEM=eco_6_swap_after $(call REVB_RUN,eco_extract,eco_6_swap_after_$$corner) & \
	done; wait
	@test -s $(REVB_RESULTS)/eco_6_swap_after_slow.spef -a -s $(REVB_RESULTS)/eco_6_swap_after_fast.spef \
	  || { echo "FAIL: no parasitics of revision B's swap (see $(REVB_LOGS)/eco_6_swap_after_*.log)"; exit 1; }
	SIZE_ROUNDS=$(SIZE_ROUNDS) SIZE_ROOM=$(SIZE_ROOM) ECO_ACCESS_ROUNDS=$(REVB_ACCESS_ROUNDS) ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
	  ECO_DB=eco_6_swap.odb ECO_SDC=eco_3_grt.sdc ECO_SPEF_STEM=eco_6_swap_after ECO_OUT=eco_7_size.odb \
	  $(call orfs,$(REVB_ROUTE_CORES)) FLOW_VARIANT=$(REVB_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/size_in_place.tcl RUN_LOG_NAME_STEM=eco_7_size > /dev/null
	@test -s $@ || { echo "FAIL: revision B's sizing wrote no database (see $(REVB_LOGS)/eco_7_size.log)"; exit 1; }
	@grep -h -e "^Sizing" -e "^Legalization" -e "^ECO figures" -e "DRT-0199" -e "afresh" -e "ANT-0002" $(REVB_LOGS)/eco_7_size.log

# Slew and capacitance repair by sizing in place, as revision A's drv stage (flow/drv_in_place.tcl), on
# revision B's sizing and both corners extracted from it
$(REVB_RESULTS)/eco_8_drv.odb: $(REVB_RESULTS)/eco_7_size.odb flow/drv_in_place.tcl flow/size_in_place.tcl flow/eco_route.tcl \
  flow/eco_extract.tcl flow/eco_report.tcl
	rm -f $(REVB_RESULTS)/eco_8_drv* $(REVB_RESULTS)/eco_7_size_after_*
	for corner in slow fast; do \
	  ECO_CORNER=$$corner ECO_DB=eco_7_size.odb ECO_SPEF_STEM=eco_7_size_after $(call REVB_RUN,eco_extract,eco_7_size_after_$$corner) & \
	done; wait
	@test -s $(REVB_RESULTS)/eco_7_size_after_slow.spef -a -s $(REVB_RESULTS)/eco_7_size_after_fast.spef \
	  || { echo "FAIL: no parasitics of revision B's sizing (see $(REVB_LOGS)/eco_7_size_after_*.log)"; exit 1; }
	DRV_STEPS=$(DRV_STEPS) SIZE_ROUNDS=$(SIZE_ROUNDS) SIZE_ROOM=$(SIZE_ROOM) ECO_ACCESS_ROUNDS=$(REVB_ACCESS_ROUNDS) \
	  ECO_ROUTE_END_ITERATION=$(DRV_END_ITERATION) ECO_DB=eco_7_size.odb ECO_SDC=eco_3_grt.sdc ECO_SPEF_STEM=eco_7_size_after \
	  ECO_OUT=eco_8_drv.odb $(call orfs,$(DRV_CORES)) FLOW_VARIANT=$(REVB_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/drv_in_place.tcl \
	  RUN_LOG_NAME_STEM=eco_8_drv > /dev/null
	@test -s $@ || { echo "FAIL: revision B's design rule sizing wrote no database (see $(REVB_LOGS)/eco_8_drv.log)"; exit 1; }
	@grep -h -e "^Design rule sizing" -e "^Sizing" -e "^Legalization" -e "^ECO figures" -e "DRT-0199" -e "afresh" -e "ANT-0002" \
	  $(REVB_LOGS)/eco_8_drv.log

# Fill, final report and GDS by ORFS as its flow variant revb
$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/eco_8_drv.odb build/views/sky130hd.lyt
	cp $(REVB_RESULTS)/eco_8_drv.odb $(REVB_RESULTS)/5_route.odb
	cp $(REVB_RESULTS)/eco_3_grt.sdc $(REVB_RESULTS)/5_route.sdc
	rm -f $(REVB_KLAYOUT_LYT)
	$(call orfs,$(REVB_ROUTE_CORES)) FLOW_VARIANT=$(REVB_VARIANT) KLAYOUT_TECH_FILE=$(abspath build/views/sky130hd.lyt) do-finish
	$(call orfs,$(REVB_ROUTE_CORES)) FLOW_VARIANT=$(REVB_VARIANT) KLAYOUT_TECH_FILE=$(abspath build/views/sky130hd.lyt) do-gds
	@grep -q "met2.FILL : 41/28" $(REVB_KLAYOUT_LYT) || { echo "FAIL: $(REVB_KLAYOUT_LYT) does not map the fill layers"; exit 1; }

# Whole sign-off run of revision B
# The folder of REVA_DB must also hold revision A's synthesized netlist.
REVB_SIGNOFF_CONFIG := signoff/blencathra_eq_eco.toml
REVB_SIGNOFF ?= build/signoff/revb
signoff-revb: revb
	signoff run $(REVB_SIGNOFF_CONFIG) -D reva=$(patsubst %/,%,$(dir $(REVA_DB))) -D revb=$(REVB_RESULTS) \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(REVB_SIGNOFF)

# Hand-off views of revision B, with its port budgets read after revision A's constraints
HANDOFF_ODB_b ?= $(REVB_RESULTS)/6_final.odb
HANDOFF_GDS_b ?= $(REVB_RESULTS)/6_final.gds
HANDOFF_NETLIST_b ?= $(REVB_RESULTS)/6_final.v
HANDOFF_SDC_b ?= constraints/blencathra_eq.sdc eco/constraints/blencathra_eq_revb.sdc
HANDOFF_SIGNOFF_b ?= $(REVB_SIGNOFF)
