# metal-only ECO: synthesis of the patched RTL, the ECO script on the base's routed database, and the finish
# stage of the ECO's flow variant

ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/pirita_fde.v
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_SOURCE)/design.json 2>/dev/null)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-synth metal-eco eco-timing eco-drc

eco-synth: $(ECO_SYNTH_NETLIST)

# synthesis of the patched RTL, as the base's, for the equivalence of the ECO's netlist
$(ECO_SYNTH_NETLIST): $(ECO_SOURCE)/design.json $(call digest,eco-synthesis,tools/synth.tcl $(FUNC_SDC) $(CROSSING_SDC)) \
  $(PLATFORM_STAMP)
	mkdir -p $(ECO_SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_MACROS="$(MACRO_NAMES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_TOP=pirita_fde SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages $(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

# the ECO script reads the base's final database and writes the variant's filled one
$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(call digest,eco/soft_saturation.tcl)
	mkdir -p $(ECO_RESULTS)
	ECO_START_DB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc \
	  $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/soft_saturation.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
	  || (tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1)
	grep "^eco: cluster\|^eco: .* nets routed\|violations\." $(ECO_LOGS)/6_0_eco.log
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

# final database, DEF, netlist and GDS of the variant, after the base's
metal-eco: gds
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_ORFS) do-6_report do-gds > $(ECO_LOGS)/6_finish.log 2>&1 || (tail -20 $(ECO_LOGS)/6_finish.log; exit 1)
	python3 flow/gds_dates.py $@

# routed timing of each mode, and the paths through the joined spares at the slow and the fast corner
eco-timing: $(ECO_RESULTS)/6_final.spef

$(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.gds $(call digest,eco-timing,flow/final_timing.tcl eco/eco_paths.tcl)
	mkdir -p $(ECO_REPORTS)
	for mode in func shift; do \
	  FLOW_RESULTS=$(ECO_RESULTS) REPORT_SDC=constraints/pirita_fde_$$mode.sdc REPORT_SPEF=$@.new \
	    PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(call corner_libs,SS)" FAST_LIB_FILES="$(call corner_libs,FF)" \
	    $(LAYPNR) -exit flow/final_timing.tcl > $(ECO_REPORTS)/6_final_timing_$$mode.txt 2>&1 || exit 1; \
	  echo "mode $$mode"; grep "^worst slack\|^tns" $(ECO_REPORTS)/6_final_timing_$$mode.txt; \
	done
	for corner in SS FF; do \
	  CORNER_NAME=$$corner CORNER_LIBS="$$([ $$corner = SS ] && echo '$(call corner_libs,SS)' || echo '$(call corner_libs,FF)')" \
	    ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$@.new ECO_SDC=$(FUNC_SDC) \
	    $(LAYPNR) -exit eco/eco_paths.tcl > $(ECO_REPORTS)/eco_paths_$$corner.txt 2>&1 \
	    || { tail -20 $(ECO_REPORTS)/eco_paths_$$corner.txt; exit 1; }; \
	  grep "^eco paths" $(ECO_REPORTS)/eco_paths_$$corner.txt || exit 1; \
	done
	mv $@.new $@

# the router's own rule check over the whole die, of the base and of the ECO
eco-drc: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_REPORTS)
	for stage in base $(ECO_VARIANT); do \
	  DRC_DB=$(FLOW_WORK)/results/asap7/pirita_fde/$$stage/6_final.odb DRC_REPORT=$(ECO_REPORTS)/router_drc_$$stage.rpt \
	    $(LAYPNR) -threads 4 -exit eco/router_drc.tcl > $(ECO_REPORTS)/router_drc_$$stage.log 2>&1 \
	    || { tail -5 $(ECO_REPORTS)/router_drc_$$stage.log; exit 1; }; \
	  grep "^router drc" $(ECO_REPORTS)/router_drc_$$stage.log; \
	done
