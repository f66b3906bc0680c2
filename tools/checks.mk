# own checks that read the database through laypnr

$(CHECK_NETLIST): $(CHECK_DB)
	mkdir -p $(CHECK_DIR)
	DB=$< NETLIST=$@ $(LAYPNR) -exit flow/write_netlist.tcl > $(CHECK_DIR)/netlist.log 2>&1 \
	  || (tail -5 $(CHECK_DIR)/netlist.log; exit 1)

# outline, utilization, SLVT share, power track share and chains
layout-checks: $(CHECK_DB)
	mkdir -p $(CHECK_DIR)
	CHECK_DB=$< $(LAYPNR) -exit flow/check_placement.tcl > $(CHECK_DIR)/layout.log 2>&1; status=$$?; \
	grep "^PASS\|^FAIL\|^INFO\|passed,\|Error" $(CHECK_DIR)/layout.log; exit $$status

# Clock-path slew applies only where a mode's constraints limit it. Each corner runs in a session of its own.
clock-slew: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	@if ! grep -q "set_max_transition.*-clock_path" $(foreach mode,$(CHECK_MODES),$(lastword $(subst :, ,$(mode)))); then \
	  echo "clock-path slew: does not apply, no mode's constraints set set_max_transition -clock_path"; exit 0; fi; \
	failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libraries="$(call corner_libs,SS)"; else libraries="$(call corner_libs,FF)"; fi; \
	    CHECK_DB=$< CHECK_SPEF=$(CHECK_SPEF) MODE_NAME=$${mode%%:*} MODE_SDC=$${mode#*:} CORNER_NAME=$$corner \
	      CORNER_LIBS="$$libraries" $(LAYPNR) -exit flow/clock_slew.tcl > $(CHECK_DIR)/slew_$${mode%%:*}_$$corner.log 2>&1 \
	      || failed=1; \
	    grep -A10 "clock-network pins\|clock-path slew\|Error" $(CHECK_DIR)/slew_$${mode%%:*}_$$corner.log; \
	  done; \
	done; \
	exit $$failed

# static drop of the routed grid under the sign-off's workload power, every SRAM at no less than its specified
# figure
IR_WORKLOAD_TABLE ?= $(BUILD)/signoff/pirita_fde/power/instances.tsv

ir-workload: $(CHECK_DB)
	mkdir -p $(CHECK_DIR)/ir_workload
	STUDY_LOAD=workload STUDY_DB=$< STUDY_POWER_TABLE=$(IR_WORKLOAD_TABLE) STUDY_SDC=$(FUNC_SDC) \
	  STUDY_REPORTS=$(CHECK_DIR)/ir_workload PLATFORM_DIR=$(PLATFORM_DIR) TYPICAL_LIB_FILES="$(call corner_libs,TT)" \
	  $(LAYPNR) -exit flow/ir_study.tcl > $(CHECK_DIR)/ir_workload/ir_study.log 2>&1; status=$$?; \
	  grep "^power\|^bumps\|^ir\|^tracks" $(CHECK_DIR)/ir_workload/ir_study.log; exit $$status

# clock latency at each SRAM against the registers of its worst paths, setup at the slow corner and hold at the
# fast one, one session a corner
macro-clock: $(CHECK_DB)
	mkdir -p $(CHECK_DIR)
	status=0; \
	for corner in SS FF; do \
	  name=$$([ $$corner = SS ] && echo slow || echo fast); \
	  CORNER_LIBS="$$([ $$corner = SS ] && echo '$(call corner_libs,SS)' || echo '$(call corner_libs,FF)')" \
	    MACRO_DB=$< MACRO_SPEF=$(CHECK_SPEF) MACRO_SDC=$(FUNC_SDC) CORNER_NAME=$$name \
	    $(LAYPNR) -threads 4 -exit flow/macro_clock.tcl > $(CHECK_DIR)/macro_clock_$$corner.log 2>&1 || status=1; \
	  grep "^macro\|^u_" $(CHECK_DIR)/macro_clock_$$corner.log; \
	done; \
	exit $$status
