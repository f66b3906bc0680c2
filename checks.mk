# own checks on the routed design, for the targets that sign-off does not measure
# CHECK_STAGE names the database that they read: 6_final, or 3_place while the layout is not routed.
CHECK_STAGE ?= 6_final
CHECK_DIR = $(BUILD)/checks/$(CHECK_STAGE)
CHECK_DB = $(FLOW_RESULTS)/$(CHECK_STAGE).odb
CHECK_DEF = $(FLOW_RESULTS)/$(CHECK_STAGE).def
CHECK_GDS = $(if $(filter 6_final,$(CHECK_STAGE)),$(FLOW_RESULTS)/6_final.gds)
CHECK_SPEF = $(FLOW_RESULTS)/$(CHECK_STAGE).spef
CHECK_NETLIST = $(CHECK_DIR)/$(CHECK_STAGE).v
CHECK_CELLS = $(CHECK_DIR)/cells.sv
CHECK_MODES = func:constraints/pirita_fde_func.sdc shift:constraints/pirita_fde_shift.sdc
LATENCY_LIMIT = 1400
LATENCY_SPREAD_LIMIT = 1

.PHONY: final-checks scan-shift gate-latency gate-run layout-checks layer-check clock-slew ir-workload macro-clock \
  spare-check landing-check

# gate-level models
# Kit cells are modelled from the slow Liberty, the clock gate included; the SRAMs keep their behavioural models.
GATE_MODELS = $(filter-out %_ASAP7_75t_R.sv,$(wildcard tb/models/*.sv))
VERILATOR_GATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --timescale 1ns/1ps -j $(NUM_CORES)
GATE_RUN = +verilator+rand+reset+2 +verilator+seed+1

# cell_models: the models of the cells in netlist $(1), written to $(2)
cell_models = python3 tests/gate/cell_models.py --netlist $(1) $(addprefix --models ,$(GATE_MODELS)) \
  --empty 'TAPCELL*' --empty 'FILLER*' --empty 'DECAP*' -o $(2) \
  $$(for library in $(LIBRARY_DIR)/asap7sc7p5t_*VT_SS_*; do echo --liberty $$library; done)

$(CHECK_CELLS): $(CHECK_NETLIST) $(call digest,cell-models,tests/gate/cell_models.py $(GATE_MODELS))
	mkdir -p $(@D)
	$(call cell_models,$<,$@)

# scan shift through every chain
$(CHECK_DIR)/scan/obj/scan_shift: $(CHECK_NETLIST) $(CHECK_CELLS) $(call digest,tests/scan/tb_scan_shift.sv)
	rm -rf $(CHECK_DIR)/scan/obj
	mkdir -p $(CHECK_DIR)/scan
	$(VERILATOR_GATE) --top-module tb_scan_shift --Mdir $(CHECK_DIR)/scan/obj -o scan_shift \
	  $(CHECK_NETLIST) $(CHECK_CELLS) $(GATE_MODELS) tests/scan/tb_scan_shift.sv > $(CHECK_DIR)/scan/build.log 2>&1 \
	  || (tail -20 $(CHECK_DIR)/scan/build.log; exit 1)

# The chains are traced in the netlist for the map, and shifted whatever the trace found, so that a broken
# chain shows in both.
scan-shift: $(CHECK_DIR)/scan/obj/scan_shift
	python3 tests/scan/chain_map.py $(CHECK_NETLIST) $(CHECK_CELLS) --map $(CHECK_DIR)/scan/chains.hex \
	  > $(CHECK_DIR)/scan/trace.log; traced=$$?; cat $(CHECK_DIR)/scan/trace.log; \
	$< +map=$(CHECK_DIR)/scan/chains.hex $(GATE_RUN) > $(CHECK_DIR)/scan/shift.log 2>&1; \
	grep -v "^chain [0-9]*: \|^- " $(CHECK_DIR)/scan/shift.log; \
	test $$traced -eq 0 && grep -q "^SCAN PASS" $(CHECK_DIR)/scan/shift.log

# latency of the workload on the routed netlist
# CHECK_BENCH may name another copy of the testbench, under its own CHECK_NAME.
CHECK_NAME = base
CHECK_BENCH = tb/tb_axi_master.sv tb/tb_pirita_fde.sv

$(CHECK_DIR)/latency/obj/bench: $(CHECK_NETLIST) $(CHECK_CELLS) $(call digest,bench-$(CHECK_NAME),$(CHECK_BENCH))
	rm -rf $(CHECK_DIR)/latency/obj
	mkdir -p $(CHECK_DIR)/latency
	$(VERILATOR_GATE) --top-module tb_pirita_fde --Mdir $(CHECK_DIR)/latency/obj -o bench \
	  $(CHECK_NETLIST) $(CHECK_CELLS) $(GATE_MODELS) $(CHECK_BENCH) \
	  > $(CHECK_DIR)/latency/build.log 2>&1 || (tail -20 $(CHECK_DIR)/latency/build.log; exit 1)

gate-latency: $(CHECK_DIR)/latency/obj/bench
	$< +test=workload +period_ns=0.909 $(GATE_RUN) > $(CHECK_DIR)/latency/workload.log 2>&1; \
	python3 tests/gate/check_figures.py $(CHECK_DIR)/latency/workload.log \
	  --max latency_cycles=$(LATENCY_LIMIT) --max latency_spread_cycles=$(LATENCY_SPREAD_LIMIT)

# one run of the testbench on the routed netlist
GATE_TEST = workload

gate-run: $(CHECK_DIR)/latency/obj/bench
	$< +test=$(GATE_TEST) +period_ns=0.909 $(GATE_RUN) > $(CHECK_DIR)/latency/$(GATE_TEST).log 2>&1; status=$$?; \
	grep -m 5 "FAIL\|Error\|BENCH PASS" $(CHECK_DIR)/latency/$(GATE_TEST).log; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(CHECK_DIR)/latency/$(GATE_TEST).log && \
	  ! grep -q "BENCH FAIL\|Error" $(CHECK_DIR)/latency/$(GATE_TEST).log

# layers of the GDS, the DEF and the derived platform
layer-check:
	python3 flow/check_layers.py $(PLATFORM_DIR) --config flow/config.mk --def $(CHECK_DEF) \
	  $(addprefix --gds ,$(CHECK_GDS)) $(addprefix --lef ,$(wildcard $(FLOW_RESULTS)/*.lef))

# spare cells at their clusters' places from the global placement log
CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef)

spare-check:
	python3 flow/check_spares.py $(CHECK_DEF) $(FLOW_LOGS)/3_3_place_gp.log --lef $(CELL_LEFS)

# bump landings wholly on the M7 straps of their rail
landing-check:
	python3 flow/bump_sources.py $(CHECK_DEF) --landings --offset $(BUMP_OFFSET)

# all checks, each run to its end
# A layout adds checks of its own in LAYOUT_FINAL_CHECKS.
LAYOUT_FINAL_CHECKS =
FINAL_CHECKS = placement-check layout-checks layer-check clock-slew scan-shift gate-latency ir-workload \
  $(LAYOUT_FINAL_CHECKS)

final-checks:
	@passed=0; failed=0; \
	for step in $(FINAL_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step CHECK_STAGE=$(CHECK_STAGE); then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "$$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "final checks on $(CHECK_STAGE): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

include tools/checks.mk
