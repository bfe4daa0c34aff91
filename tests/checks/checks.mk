# Sign-off checks of the project
# Each check reads flow results that already exist and never starts a flow stage. The final files are
# taken once they exist, and every input can be set on the command line.

CHECKS_DIR := build/checks
CHECK_JOBS ?= 3
CHECK_TIMEOUT ?= 3600
CHECK_KIT := $(PDK_ROOT)/sky130A/libs.ref
CELL_MODELS := $(CHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(CHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CHECK_SRAM_MODELS := $(foreach s,$(SRAMS),$(CHECKS_DIR)/models/$(s).v)
CHECK_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CHECK_SRAM_LIBS := $(foreach s,$(SRAMS),build/views/$(s).lib)
CHECK_FINAL := $(wildcard $(RESULTS)/6_final.odb)
VERILATOR_CHECK = verilator --binary --timing --timescale 1ns/1ps -j $(CHECK_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique

.PHONY: checks checks-bad
.PHONY: check-scan_shift check-scan_shift-bad check-reset_four_state check-reset_four_state-bad
.PHONY: check-core_skew check-core_skew-bad check-idle_power check-idle_power-bad check-outline check-outline-bad
.PHONY: check-sram_pin_slew check-sram_pin_slew-bad
checks: check-scan_shift check-reset_four_state check-core_skew check-idle_power check-outline check-sram_pin_slew
checks-bad: check-scan_shift-bad check-reset_four_state-bad check-core_skew-bad check-idle_power-bad check-outline-bad \
  check-sram_pin_slew-bad

# Stop with a FAIL line when an input file is missing
check_inputs = @for file in $(1); do test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done

# Stop with a FAIL line when a flow result that a check needs does not exist
$(RESULTS)/%.odb:
	@echo "FAIL: $@ is missing"; exit 1
$(RESULTS)/%.v:
	@echo "FAIL: $@ is missing"; exit 1

# Run-time SRAM models
# Icarus rejects the kit's models, which read the memory before declaring it, so the copies declare it first and keep quiet about each access.
$(CHECKS_DIR)/models/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	{ echo "// Made by tests/checks/checks.mk from $(<F) with the memory declared first and access messages off"; \
	  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	      -e 's/^\( *parameter T_HOLD.*\)$$/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
	      -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $<; } > $@
	@grep -q '^  reg \[DATA_WIDTH-1:0\] mem' $@ || { echo "FAIL: $< no longer has the expected memory declaration"; rm -f $@; exit 1; }

# Netlists written from a database
$(CHECKS_DIR)/netlist/%.v: $(RESULTS)/%.odb tests/checks/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads 1 tests/checks/write_netlist.tcl > $@.log 2>&1 || { tail $@.log; rm -f $@; exit 1; }
	@tail -1 $@.log

# Scan shift
# The stitched final netlist once it exists, else one written from the placed database
SCAN_NETLIST ?= $(if $(wildcard $(RESULTS)/6_final.v),$(RESULTS)/6_final.v,$(CHECKS_DIR)/netlist/3_place.v)
SCAN_CHAIN_REPORT ?= $(REPORTS)/scan_chains.txt
SCAN_DIR := $(CHECKS_DIR)/scan_shift/$(notdir $(basename $(SCAN_NETLIST)))
SCAN_RUN = timeout $(CHECK_TIMEOUT) $(SCAN_DIR)/sim +verilator+rand+reset+2

# Compile the model without optimization. The bench runs for a second, and -Os took the compiler 20 minutes on the placed netlist.
$(SCAN_DIR)/sim: $(SCAN_NETLIST) tests/checks/scan_shift_tb.sv $(CHECK_SRAM_MODELS)
	@mkdir -p $(@D)
	@echo "Building the scan bench on $(SCAN_NETLIST)"
	$(VERILATOR_CHECK) -MAKEFLAGS OPT_FAST=-O0 --top-module scan_shift_tb -Mdir $(@D)/obj -o ../sim \
	  tests/checks/scan_shift_tb.sv $(SCAN_NETLIST) $(CHECK_SRAM_MODELS) $(CELL_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "FAIL: the scan bench did not build"; exit 1; }

check-scan_shift: $(SCAN_DIR)/sim
	$(call check_inputs,$(SCAN_NETLIST) $(SCAN_CHAIN_REPORT))
	@echo "Scan shift on $(SCAN_NETLIST) with the chains of $(SCAN_CHAIN_REPORT)"
	$(SCAN_RUN) +chains=$(SCAN_CHAIN_REPORT) > $(SCAN_DIR)/run.log 2>&1; echo "simulation exit status $$?" >> $(SCAN_DIR)/run.log
	@grep -E "chains read|shift cycles|PASS|FAIL|exit status|Error|error" $(SCAN_DIR)/run.log
	@grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/run.log

# Give chain 3 one flip-flop more in a copy of the report
check-scan_shift-bad: $(SCAN_DIR)/sim
	$(call check_inputs,$(SCAN_NETLIST) $(SCAN_CHAIN_REPORT))
	awk '$$1 == "chain" && $$2 == 3 { $$4 = $$4 + 1 } { print }' $(SCAN_CHAIN_REPORT) > $(SCAN_DIR)/chains_long.txt
	@echo "Bad case: $(SCAN_DIR)/chains_long.txt gives chain 3 as $$(awk '$$2 == 3 { print $$4 }' $(SCAN_DIR)/chains_long.txt) flip-flops"
	$(SCAN_RUN) +chains=$(SCAN_DIR)/chains_long.txt > $(SCAN_DIR)/bad_chain_length.log 2>&1; true
	@grep -E "FAIL" $(SCAN_DIR)/bad_chain_length.log
	@! grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/bad_chain_length.log
	@grep -q "FAIL: chain 3 .* the report says" $(SCAN_DIR)/bad_chain_length.log
	@echo "PASS: the scan shift check rejected the chain length off by one"

# Four-state reset
RESET_NETLIST ?= $(RESULTS)/1_2_yosys.v
RESET_DIR := $(CHECKS_DIR)/reset_four_state
# Flip-flops get a 0.1 ns clock-to-output delay, because Icarus would otherwise update a flip-flop on the ungated clock before a clock gate's output rises, and the gated flip-flop behind it would take the new value.
RESET_COMPILE = iverilog -g2012 -DFUNCTIONAL "-DUNIT_DELAY=\#0.1" -s reset_four_state_tb
define reset_run
	@mkdir -p $(RESET_DIR)
	@echo "Four-state reset on $(1)"
	timeout $(CHECK_TIMEOUT) $(RESET_COMPILE) -o $(RESET_DIR)/$(2).vvp tests/checks/reset_four_state_tb.sv $(1) \
	  $(CHECK_SRAM_MODELS) $(CELL_MODELS) > $(RESET_DIR)/$(2)_build.log 2>&1 || { grep -v -i warning $(RESET_DIR)/$(2)_build.log | head; echo "FAIL: the reset bench did not build"; exit 1; }
	timeout $(CHECK_TIMEOUT) vvp -n $(RESET_DIR)/$(2).vvp > $(RESET_DIR)/$(2).log 2>&1; echo "simulation exit status $$?" >> $(RESET_DIR)/$(2).log
	@grep -v -e "^PASS: scan_out" -e "finish called" $(RESET_DIR)/$(2).log
endef

check-reset_four_state: $(CHECK_SRAM_MODELS)
	$(call check_inputs,$(RESET_NETLIST))
	$(call reset_run,$(RESET_NETLIST),run)
	@grep -q "^RESET FOUR-STATE PASS" $(RESET_DIR)/run.log

# Tie the reset of the flip-flop that drives sym_valid inactive in a copy of the netlist
check-reset_four_state-bad: $(CHECK_SRAM_MODELS)
	$(call check_inputs,$(RESET_NETLIST))
	@mkdir -p $(RESET_DIR)
	python3 tests/checks/drop_reset.py $(RESET_NETLIST) $(RESET_DIR)/sym_valid_no_reset.v sym_valid
	$(call reset_run,$(RESET_DIR)/sym_valid_no_reset.v,bad_sym_valid)
	@! grep -q "^RESET FOUR-STATE PASS" $(RESET_DIR)/bad_sym_valid.log
	@grep -q "^FAIL: sym_valid is X or Z" $(RESET_DIR)/bad_sym_valid.log
	@echo "PASS: the four-state reset check rejected sym_valid without its reset"

# Core clock skew
# The final database with its parasitics once it exists, else the clock-tree database with parasitics estimated from placement
SKEW_DB ?= $(if $(CHECK_FINAL),$(RESULTS)/6_final.odb,$(RESULTS)/4_cts.odb)
SKEW_SPEF ?= $(if $(CHECK_FINAL),$(RESULTS)/6_final.spef,)
SKEW_SDC ?= $(basename $(SKEW_DB)).sdc
SKEW_LIMIT ?= 0.6
SKEW_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SKEW_DIR := $(CHECKS_DIR)/core_skew
SKEW_RUN = SKEW_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF) SKEW_SDC="$(SKEW_SDC)" FLOW_HOME=$(FLOW_HOME) \
  timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads 1 tests/checks/core_skew.tcl

check-core_skew: $(CHECK_SRAM_LIBS)
	$(call check_inputs,$(SKEW_DB) $(SKEW_SDC) $(SKEW_SPEF))
	@mkdir -p $(SKEW_DIR)
	@status=0; for corner in $(SKEW_CORNERS); do \
	  echo "Corner $$corner"; \
	  SKEW_CORNER=$$corner SKEW_LIMIT=$(SKEW_LIMIT) SKEW_LIBS="$(CHECK_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(CHECK_SRAM_LIBS)" \
	    $(SKEW_RUN) > $(SKEW_DIR)/$$corner.log 2>&1 || status=1; \
	  sed -n '/^Database/,$$p' $(SKEW_DIR)/$$corner.log | grep -v "^\[INFO"; \
	  grep -q "^CORE SKEW PASS" $(SKEW_DIR)/$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "CORE SKEW FAIL"; exit 1; fi; echo "CORE SKEW PASS at $(SKEW_CORNERS)"

# Cut one flip-flop from the tree, then hold the tree to 0.05 ns, each at the typical corner
check-core_skew-bad: $(CHECK_SRAM_LIBS)
	$(call check_inputs,$(SKEW_DB) $(SKEW_SDC) $(SKEW_SPEF))
	@mkdir -p $(SKEW_DIR)
	@echo "Bad case: tests/cases/skew_open_sink.tcl"
	SKEW_CASE=tests/cases/skew_open_sink.tcl SKEW_CORNER=tt_025C_1v80 SKEW_LIMIT=$(SKEW_LIMIT) \
	  SKEW_LIBS="$(CHECK_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(CHECK_SRAM_LIBS)" $(SKEW_RUN) > $(SKEW_DIR)/bad_open_sink.log 2>&1; true
	@grep -E "^Disconnecting|FAIL" $(SKEW_DIR)/bad_open_sink.log
	@grep -q "^FAIL: 1 flip-flops have no clock" $(SKEW_DIR)/bad_open_sink.log
	@echo "Bad case: a limit of 0.05 ns"
	SKEW_CORNER=tt_025C_1v80 SKEW_LIMIT=0.05 \
	  SKEW_LIBS="$(CHECK_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(CHECK_SRAM_LIBS)" $(SKEW_RUN) > $(SKEW_DIR)/bad_limit.log 2>&1; true
	@grep -E "FAIL" $(SKEW_DIR)/bad_limit.log
	@grep -q "^FAIL: clk_core arrival spread .* limit 0.05 ns" $(SKEW_DIR)/bad_limit.log
	@echo "PASS: the skew check rejected the open sink and the 0.05 ns limit"

# Idle power
# The final database with its parasitics once it exists, else the placed database with parasitics estimated from placement
POWER_DB ?= $(if $(CHECK_FINAL),$(RESULTS)/6_final.odb,$(RESULTS)/3_place.odb)
POWER_SPEF ?= $(if $(CHECK_FINAL),$(RESULTS)/6_final.spef,)
POWER_SDC ?= $(basename $(POWER_DB)).sdc
IDLE_LIMIT ?= 15
# Windows in chips of each run. The idle run's mask is zero in its slots 3 to 8, and the window takes
# slots 3 and 4 (chips 7712 to 12832), in which no solve runs, less 64 chips for the last active symbols
# to leave. The workload is at full load from its second slot on.
IDLE_CHIPS ?= 7776 12832
LOAD_CHIPS ?= 2656 6400
POWER_DIR := $(CHECKS_DIR)/idle_power/$(notdir $(basename $(POWER_DB)))
POWER_SESSION = POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_SDC="$(POWER_SDC)" FLOW_HOME=$(FLOW_HOME) \
  POWER_LIBS="$(CHECK_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(CHECK_SRAM_LIBS)" \
  timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads 1 tests/checks/idle_power.tcl

$(POWER_DIR)/netlist.v: $(POWER_DB) tests/checks/idle_power.tcl $(CHECK_SRAM_LIBS)
	@mkdir -p $(@D)
	POWER_NETLIST=$@ $(POWER_SESSION) > $(@D)/netlist.log 2>&1 || { tail $(@D)/netlist.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/netlist.log

# Compile the model at -O1 and leave the trace set-up at the default -O0, which is most of the code.
$(POWER_DIR)/sim: $(POWER_DIR)/netlist.v tests/checks/idle_power_top.sv tb/blencathra_eq_tb.sv $(CHECK_SRAM_MODELS)
	@echo "Building the bench with activity dump on $<"
	$(VERILATOR_CHECK) --trace-saif -MAKEFLAGS OPT_FAST=-O1 --top-module idle_power_top -Mdir $(@D)/obj -o ../sim \
	  tests/checks/idle_power_top.sv tb/blencathra_eq_tb.sv $< $(CHECK_SRAM_MODELS) $(CELL_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "FAIL: the power bench did not build"; exit 1; }

# Simulate a run over its window, then give its power
define power_run
	$(call check_inputs,$(POWER_DB) $(POWER_SDC) $(POWER_SPEF))
	@echo "Run $(1), chips $(2) to $(3)"
	timeout $(CHECK_TIMEOUT) stdbuf -oL $(POWER_DIR)/sim +test=$(1) +period_ns=13.333 +verilator+rand+reset+2 \
	  +from_chip=$(2) +to_chip=$(3) +saif=$(POWER_DIR)/$(1)_full.saif > $(POWER_DIR)/$(1).log 2>&1; \
	  echo "simulation exit status $$?" >> $(POWER_DIR)/$(1).log
	@grep -E "^test |activity dump|ERROR|exit status" $(POWER_DIR)/$(1).log | head -20
	python3 tests/checks/saif_window.py $(POWER_DIR)/$(1).log $(POWER_DIR)/$(1)_full.saif $(POWER_DIR)/$(1).saif
	@grep -q "activity dump stopped at chip .*, 0 errors and 0 mismatches" $(POWER_DIR)/$(1).log || { echo "FAIL: the bench did not run cleanly up to the window's end"; exit 1; }
	POWER_SAIF=$(POWER_DIR)/$(1).saif POWER_JSON=$(POWER_DIR)/$(1).json $(POWER_SESSION) > $(POWER_DIR)/$(1)_power.log 2>&1 \
	  || { tail $(POWER_DIR)/$(1)_power.log; echo "FAIL: power of run $(1) did not complete"; exit 1; }
	@sed -n '/^Database/,$$p' $(POWER_DIR)/$(1)_power.log | grep -v -e "^\[INFO" -e "^\[WARNING"
	@awk '$$1 == "annotated" { found = $$2 } $$1 == "unannotated" { left = $$2 } \
	  END { if (found == 0 || left > 0.05 * (found + left)) { print "FAIL: activity annotates " found + 0 " pins and leaves " left + 0; exit 1 } }' $(POWER_DIR)/$(1)_power.log
endef

$(POWER_DIR)/idle_active.json: $(POWER_DIR)/sim
	$(call power_run,idle_active,$(word 1,$(IDLE_CHIPS)),$(word 2,$(IDLE_CHIPS)))

$(POWER_DIR)/workload.json: $(POWER_DIR)/sim
	$(call power_run,workload,$(word 1,$(LOAD_CHIPS)),$(word 2,$(LOAD_CHIPS)))

check-idle_power: $(POWER_DIR)/idle_active.json $(POWER_DIR)/workload.json
	@echo "Idle power from $(POWER_DB)$(if $(POWER_SPEF), with $(POWER_SPEF), with parasitics estimated from placement)"
	python3 tests/checks/power_ratio.py $(POWER_DIR)/idle_active.json $(POWER_DIR)/workload.json $(IDLE_LIMIT)

# Take the workload's activity as the idle one
check-idle_power-bad: $(POWER_DIR)/workload.json
	@echo "Bad case: the workload's activity as idle"
	python3 tests/checks/power_ratio.py $(POWER_DIR)/workload.json $(POWER_DIR)/workload.json $(IDLE_LIMIT) > $(POWER_DIR)/bad_workload_as_idle.log 2>&1; true
	@cat $(POWER_DIR)/bad_workload_as_idle.log
	@grep -q "^IDLE POWER FAIL" $(POWER_DIR)/bad_workload_as_idle.log
	@echo "PASS: the idle power check rejected the workload's activity as idle"

# Outline
# Aspect, die and core here, utilization and pin edges from the floorplan check
OUTLINE_DB ?= $(if $(CHECK_FINAL),$(RESULTS)/6_final.odb,$(RESULTS)/3_place.odb)
OUTLINE_ASPECT ?= 1.3
OUTLINE_UNITS ?= $(REPORTS)/synth_units.txt
OUTLINE_SIDES ?=
OUTLINE_DIR := $(CHECKS_DIR)/outline
OUTLINE_RUN = OUTLINE_DB=$(OUTLINE_DB) OUTLINE_ASPECT=$(OUTLINE_ASPECT) FLOORPLAN_DB=$(OUTLINE_DB) FLOORPLAN_LEGAL=1 \
  SYNTH_UNITS=$(OUTLINE_UNITS) FLOORPLAN_SIDES="$(OUTLINE_SIDES)" FLOW_SETTINGS=flow/config.mk CHECK_TIMEOUT=$(CHECK_TIMEOUT) tests/checks/outline.sh

check-outline:
	$(call check_inputs,$(OUTLINE_DB) $(OUTLINE_UNITS))
	@mkdir -p $(OUTLINE_DIR)
	$(OUTLINE_RUN) $(OUTLINE_DIR)/run

# Stretch the die to 1.5 times its height
check-outline-bad:
	$(call check_inputs,$(OUTLINE_DB) $(OUTLINE_UNITS))
	@mkdir -p $(OUTLINE_DIR)
	@echo "Bad case: tests/cases/outline_wide.tcl"
	OUTLINE_CASE=tests/cases/outline_wide.tcl $(OUTLINE_RUN) $(OUTLINE_DIR)/bad_wide > $(OUTLINE_DIR)/bad_wide.log 2>&1; true
	@grep -E "Die stretched|FAIL" $(OUTLINE_DIR)/bad_wide.log
	@! grep -q "^OUTLINE PASS" $(OUTLINE_DIR)/bad_wide.log
	@grep -q "^FAIL: die aspect" $(OUTLINE_DIR)/bad_wide.log
	@echo "PASS: the outline check rejected the stretched die"

# SRAM pin slew
# The address and mask pins of the macros, which the flow repairs to 0.5 ns through the run-time Liberty
# and sign-off holds to the design's 1.5 ns, since the timer takes set_max_transition on no pin
SRAM_SLEW_DB ?= $(if $(CHECK_FINAL),$(RESULTS)/6_final.odb,$(RESULTS)/4_cts.odb)
SRAM_SLEW_SPEF ?= $(if $(CHECK_FINAL),$(RESULTS)/6_final.spef,)
SRAM_SLEW_SDC ?= $(basename $(SRAM_SLEW_DB)).sdc
SRAM_SLEW_LIMIT ?= 0.5
SRAM_SLEW_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_SLEW_DIR := $(CHECKS_DIR)/sram_pin_slew
SRAM_SLEW_RUN = SRAM_SLEW_DB=$(SRAM_SLEW_DB) SRAM_SLEW_SPEF=$(SRAM_SLEW_SPEF) SRAM_SLEW_SDC="$(SRAM_SLEW_SDC)" FLOW_HOME=$(FLOW_HOME) \
  timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads 1 tests/checks/sram_pin_slew.tcl

# Run the check at one corner into a log, with the session's exit status at its end
define sram_slew_run
	SRAM_SLEW_CORNER=$(1) SRAM_SLEW_LIMIT=$(2) SRAM_SLEW_CASE=$(3) \
	  SRAM_SLEW_LIBS="$(CHECK_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(CHECK_SRAM_LIBS)" \
	  $(SRAM_SLEW_RUN) > $(4) 2>&1; echo "openroad exit status $$?" >> $(4)
endef

check-sram_pin_slew: $(CHECK_SRAM_LIBS)
	$(call check_inputs,$(SRAM_SLEW_DB) $(SRAM_SLEW_SDC) $(SRAM_SLEW_SPEF))
	@mkdir -p $(SRAM_SLEW_DIR)
	@status=0; for corner in $(SRAM_SLEW_CORNERS); do \
	  echo "Corner $$corner"; start=$$(date +%s); \
	  $(call sram_slew_run,$$corner,$(SRAM_SLEW_LIMIT),,$(SRAM_SLEW_DIR)/$$corner.log); \
	  sed -n '/^SRAM pin slew at/,$$p' $(SRAM_SLEW_DIR)/$$corner.log | grep -v "^\[INFO"; \
	  echo "Corner $$corner took $$(( $$(date +%s) - start )) s"; \
	  grep -q "^SRAM PIN SLEW PASS" $(SRAM_SLEW_DIR)/$$corner.log || status=1; \
	  grep -q "^openroad exit status 0$$" $(SRAM_SLEW_DIR)/$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "SRAM PIN SLEW FAIL"; exit 1; fi; echo "SRAM PIN SLEW PASS at $(SRAM_SLEW_CORNERS)"

# Hold the pins to 0.05 ns, which every address pin exceeds, then give the far driver of u_cb1/u_macro/addr1[3] its weakest drive, each at the slow corner
check-sram_pin_slew-bad: $(CHECK_SRAM_LIBS)
	$(call check_inputs,$(SRAM_SLEW_DB) $(SRAM_SLEW_SDC) $(SRAM_SLEW_SPEF))
	@mkdir -p $(SRAM_SLEW_DIR)
	@echo "Bad case: a limit of 0.05 ns"
	@$(call sram_slew_run,ss_100C_1v60,0.05,,$(SRAM_SLEW_DIR)/bad_limit.log)
	@grep -E "FAIL|exit status" $(SRAM_SLEW_DIR)/bad_limit.log
	@! grep -q "^SRAM PIN SLEW PASS" $(SRAM_SLEW_DIR)/bad_limit.log
	@grep -q "^FAIL: [1-9][0-9]* of [0-9]* pins over the limit of 0.05 ns" $(SRAM_SLEW_DIR)/bad_limit.log
	@echo "Bad case: tests/cases/sram_pin_slew_far.tcl"
	@$(call sram_slew_run,ss_100C_1v60,$(SRAM_SLEW_LIMIT),tests/cases/sram_pin_slew_far.tcl,$(SRAM_SLEW_DIR)/bad_far.log)
	@grep -E "^Swapped|FAIL|exit status" $(SRAM_SLEW_DIR)/bad_far.log
	@! grep -q "^SRAM PIN SLEW PASS" $(SRAM_SLEW_DIR)/bad_far.log
	@grep -q "^FAIL: 1 of [0-9]* pins over the limit of $(SRAM_SLEW_LIMIT) ns .* at u_cb1/u_macro/addr1\[3\]$$" $(SRAM_SLEW_DIR)/bad_far.log
	@echo "PASS: the SRAM pin slew check rejected the 0.05 ns limit and the weak far driver"

# Revision B
# The checks above on revision B's final files, with results under build/checks/revb. The scan chains
# and the synthesis report are revision A's, which the ECO leaves as they are.
REVB_FINAL := $(REVB_RESULTS)/6_final
REVA_REPORTS ?= $(REPORTS)
REVB_SIDES := clk_smp west rst_smp_n west smp_* west est_* west sym_* north \
  clk_core south clk_reg south rst_core_n south rst_reg_n south reg_* south test_mode south scan_* south
REVB_CHECK_FILES = CHECKS_DIR=$(CHECKS_DIR)/revb \
  SCAN_NETLIST=$(REVB_FINAL).v SCAN_CHAIN_REPORT=$(REVA_REPORTS)/scan_chains.txt RESET_NETLIST=$(REVB_FINAL).v \
  SKEW_DB=$(REVB_FINAL).odb SKEW_SPEF=$(REVB_FINAL).spef SKEW_SDC=$(REVB_FINAL).sdc \
  POWER_DB=$(REVB_FINAL).odb POWER_SPEF=$(REVB_FINAL).spef POWER_SDC=$(REVB_FINAL).sdc \
  OUTLINE_DB=$(REVB_FINAL).odb OUTLINE_UNITS=$(REVA_REPORTS)/synth_units.txt OUTLINE_SIDES="$(REVB_SIDES)" \
  SRAM_SLEW_DB=$(REVB_FINAL).odb SRAM_SLEW_SPEF=$(REVB_FINAL).spef SRAM_SLEW_SDC=$(REVB_FINAL).sdc
REVB_CHECKS := scan_shift reset_four_state core_skew idle_power outline sram_pin_slew

.PHONY: checks-revb checks-revb-bad check-pin_edges check-pin_edges-bad check-eco_count check-eco_count-bad
.PHONY: check-port_budgets check-port_budgets-bad $(foreach check,$(REVB_CHECKS),check-$(check)-revb)
checks-revb: $(foreach check,$(REVB_CHECKS),check-$(check)-revb) check-pin_edges check-eco_count check-port_budgets
checks-revb-bad: check-pin_edges-bad check-eco_count-bad check-port_budgets-bad

$(foreach check,$(REVB_CHECKS),check-$(check)-revb):
	$(MAKE) --no-print-directory $(@:-revb=) $(REVB_CHECK_FILES)

# Pin edges
# The soft symbols on the north edge above u_ws1 on the south edge's layers, and no pins overlapping
PINS_DB ?= $(REVB_FINAL).odb
PINS_RUN = PINS_DB=$(PINS_DB) timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads 1 tests/checks/pin_edges.tcl
PINS_DIR := $(CHECKS_DIR)/revb/pin_edges

check-pin_edges:
	$(call check_inputs,$(PINS_DB))
	@mkdir -p $(PINS_DIR)
	$(PINS_RUN) > $(PINS_DIR)/run.log 2>&1; echo "exit status $$?" >> $(PINS_DIR)/run.log
	@sed -n '/^Database/,$$p' $(PINS_DIR)/run.log
	@grep -q "^PIN EDGES PASS" $(PINS_DIR)/run.log

# Put sym_valid back on the east edge
check-pin_edges-bad:
	$(call check_inputs,$(PINS_DB))
	@mkdir -p $(PINS_DIR)
	@echo "Bad case: tests/cases/sym_pin_east.tcl"
	PINS_CASE=tests/cases/sym_pin_east.tcl $(PINS_RUN) > $(PINS_DIR)/bad_east.log 2>&1; true
	@grep -E "^Moved|FAIL" $(PINS_DIR)/bad_east.log
	@! grep -q "^PIN EDGES PASS" $(PINS_DIR)/bad_east.log
	@grep -q "^FAIL: sym_valid .* is not on the north edge above u_ws1" $(PINS_DIR)/bad_east.log
	@echo "PASS: the pin edge check rejected sym_valid on the east edge"

# ECO count
# Standard cells added, moved or resized against revision A, and the macros, taps and supply wiring unchanged
ECO_BEFORE_DB ?= $(REVA_DB)
ECO_AFTER_DB ?= $(REVB_FINAL).odb
ECO_LIMIT ?= 3
ECO_DIR := $(CHECKS_DIR)/revb/eco_count
ECO_DUMP = timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads 1 tests/checks/cell_dump.tcl

$(ECO_DIR)/before.tsv: $(ECO_BEFORE_DB) tests/checks/cell_dump.tcl
	@mkdir -p $(@D)
	DUMP_DB=$< DUMP_FILE=$@ $(ECO_DUMP) > $@.log 2>&1 || { tail $@.log; rm -f $@; exit 1; }
	@tail -1 $@.log

$(ECO_DIR)/after.tsv: $(ECO_AFTER_DB) tests/checks/cell_dump.tcl
	@mkdir -p $(@D)
	DUMP_DB=$< DUMP_FILE=$@ $(ECO_DUMP) > $@.log 2>&1 || { tail $@.log; rm -f $@; exit 1; }
	@tail -1 $@.log

check-eco_count: $(ECO_DIR)/before.tsv $(ECO_DIR)/after.tsv
	@echo "ECO count of $(ECO_AFTER_DB) against $(ECO_BEFORE_DB)"
	python3 tests/checks/eco_count.py $^ $(ECO_LIMIT)

# Move every twentieth standard cell of revision B by one site
check-eco_count-bad: $(ECO_DIR)/before.tsv
	@echo "Bad case: tests/cases/eco_shift_cells.tcl"
	DUMP_DB=$(ECO_AFTER_DB) DUMP_FILE=$(ECO_DIR)/bad_shifted.tsv DUMP_CASE=tests/cases/eco_shift_cells.tcl $(ECO_DUMP) > $(ECO_DIR)/bad_shifted.tsv.log 2>&1 \
	  || { tail $(ECO_DIR)/bad_shifted.tsv.log; exit 1; }
	@grep "^Shifted" $(ECO_DIR)/bad_shifted.tsv.log
	python3 tests/checks/eco_count.py $(ECO_DIR)/before.tsv $(ECO_DIR)/bad_shifted.tsv $(ECO_LIMIT) > $(ECO_DIR)/bad_shifted.log 2>&1; true
	@cat $(ECO_DIR)/bad_shifted.log
	@! grep -q "^ECO COUNT PASS" $(ECO_DIR)/bad_shifted.log
	@grep -q "^FAIL: .* cells added, moved or resized" $(ECO_DIR)/bad_shifted.log
	@echo "PASS: the ECO count check rejected 5% of the cells moved"

# Port budgets
# The -max delays of the estimate and soft-symbol ports in constraints written by the timer, since
# sign-off holds these ports to revision B's budgets in shift and capture only
PORT_SDCS ?= $(REVB_FINAL).sdc
PORT_BUDGETS := 'est_*=6.7' 'sym_*=7.3'

check-port_budgets:
	$(call check_inputs,$(PORT_SDCS))
	@status=0; for sdc in $(PORT_SDCS); do python3 tests/checks/port_budgets.py $$sdc $(PORT_BUDGETS) || status=1; done; exit $$status

# Revision A's own constraints, with 5.3 ns on both buses
check-port_budgets-bad:
	$(call check_inputs,$(basename $(REVA_DB)).sdc)
	@mkdir -p $(CHECKS_DIR)/revb
	@echo "Bad case: $(basename $(REVA_DB)).sdc"
	python3 tests/checks/port_budgets.py $(basename $(REVA_DB)).sdc $(PORT_BUDGETS) > $(CHECKS_DIR)/revb/port_budgets_bad.log 2>&1; true
	@cat $(CHECKS_DIR)/revb/port_budgets_bad.log
	@! grep -q "^PORT BUDGETS PASS" $(CHECKS_DIR)/revb/port_budgets_bad.log
	@grep -q "^FAIL: .* est_\* ports have a -max delay below 6.7 ns" $(CHECKS_DIR)/revb/port_budgets_bad.log
	@echo "PASS: the port budget check rejected revision A's constraints"
