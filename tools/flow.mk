FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
NUM_CORES ?= 8
SYNTH_THREADS ?= 8

PLATFORM_DIR = $(BUILD)/platform/asap7_7m
PLATFORM_STAMP = $(PLATFORM_DIR)/derived.stamp
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/pirita_fde.v
FLOW_WORK = $(BUILD)/flow

# layout variant: the base, or another outline of the same design with a configuration of its own
LAYOUT_VARIANT ?= base
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pirita_fde/$(LAYOUT_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/pirita_fde/$(LAYOUT_VARIANT)
MACRO_NAMES = fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46

# derived seven-layer platform
$(PLATFORM_STAMP): $(call digest,platform,flow/derive_platform.py flow/check_layers.py flow/config.mk)
	python3 flow/derive_platform.py $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)
	python3 flow/check_layers.py $(PLATFORM_DIR) --config flow/config.mk
	touch $@

# synthesis
$(SYNTH_NETLIST): $(call digest,synthesis,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(CROSSING_SDC)) $(PLATFORM_STAMP)
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_MACROS="$(MACRO_NAMES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_TOP=pirita_fde SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_STAGES=$(SYNTH_DIR)/stages $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep "FLOW-040" $(SYNTH_DIR)/synth.log

# place and route
# The flow starts from the synthesized netlist. Its own synthesis outputs are marked old (-o), and every later
# result is removed when a new netlist arrives, because make would otherwise keep them. The stage scripts are
# marked old as well, because the flow takes some of them as prerequisites by date, and the netlist stamp
# follows their content instead.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The tree aims at 50 ps on register clock pins at the slow corner, so that the typical corner stays well under
# the 60 ps of sign-off, and its skew is bounded so that port registers stay within 30 ps of their mean; laypnr's
# tree builder spends skew on timing without the bound. After the detailed route, laypnr repairs setup and hold
# on the extracted wires (post_detail_route.tcl).
LAYPNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 50 -max_skew 25
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/$(LAYOUT_CONFIG) \
  FLOW_VARIANT=$(LAYOUT_VARIANT) PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(ORFS_DONT_USE)" CTS_ARGS="$(LAYPNR_CTS_ARGS)" \
  POST_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/tools/post_detail_route.tcl \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc $(addprefix -o $(PROJECT_ROOT)/,$(FLOW_STAGE_SCRIPTS))

# Scripts that the flow's stages do not run are left out, so that a change to a report or to the ECO does not
# start the layout again.
FLOW_REPORT_SCRIPTS = eco.tcl final_timing.tcl report_timing.tcl check_placement.tcl ir_study.tcl layout_picture.tcl \
  write_def.tcl write_netlist.tcl clock_slew.tcl
FLOW_STAGE_SCRIPTS = $(filter-out $(addprefix flow/,$(FLOW_REPORT_SCRIPTS)),$(wildcard flow/*.tcl))

$(FLOW_RESULTS)/netlist.stamp: $(LAYOUT_NETLIST) $(call digest,layout-$(LAYOUT_VARIANT),$(FUNC_SDC) $(CROSSING_SDC) \
  $(sort flow/config.mk $(LAYOUT_CONFIG)) $(FLOW_STAGE_SCRIPTS) $(PIN_TABLE) tools/flow.mk tools/post_detail_route.tcl)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/[1-6]_*
	cp $(LAYOUT_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(CROSSING_SDC) $(FLOW_RESULTS)/
	touch $@

flow-%: $(FLOW_RESULTS)/netlist.stamp $(PLATFORM_STAMP)
	$(ORFS) $(FLOW_RESULTS)/$*.odb

# one stage again on the results at hand, after a change of its settings or hooks
redo-%:
	$(ORFS) do-$*

# placed database as DEF, for sign-off and the layer check
$(FLOW_RESULTS)/%.def: flow-%
	DB=$(FLOW_RESULTS)/$*.odb DEF=$@ $(LAYPNR) -exit flow/write_def.tcl > $(FLOW_LOGS)/$*_def.log 2>&1

# placement and scan targets
.PHONY: placement-check
placement-check: flow-3_place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb $(LAYPNR) -exit flow/check_placement.tcl

# placed timing at both corners, with placement parasitics
LIBRARY_DIR = $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIBRARY_DIR)/$(macro).lib)
corner_libs = $(foreach vt,RVT LVT,$(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(MACRO_LIBS)

.PHONY: placed-timing
placed-timing: flow-3_place
	mkdir -p $(FLOW_WORK)/reports
	FLOW_RESULTS=$(FLOW_RESULTS) REPORT_STAGE=3_place REPORT_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(call corner_libs,SS)" FAST_LIB_FILES="$(call corner_libs,FF)" \
	  $(LAYPNR) -exit flow/report_timing.tcl > $(FLOW_WORK)/reports/3_place_timing.txt 2>&1
	grep "^worst slack\|^tns" $(FLOW_WORK)/reports/3_place_timing.txt

# static IR drop of the placed grid at the typical corner, with the bumps as sources
.PHONY: ir-study
ir-study: flow-3_place
	STUDY_DB=$(FLOW_RESULTS)/3_place.odb STUDY_SDC=$(FUNC_SDC) STUDY_REPORTS=$(FLOW_WORK)/reports/ir \
	  PLATFORM_DIR=$(PLATFORM_DIR) TYPICAL_LIB_FILES="$(call corner_libs,TT)" \
	  $(LAYPNR) -exit flow/ir_study.tcl > $(FLOW_LOGS)/ir_study.log 2>&1; status=$$?; \
	  grep "^power\|^bumps\|^ir\|^tracks" $(FLOW_LOGS)/ir_study.log; exit $$status

# clock tree, routing and finish
# The finish stage writes the final database, DEF and netlist, and merges the GDS with the derived platform's
# cells. The flow prints the run time of every stage at its end. The merge dates the library and every cell with
# the time of the run, so those dates are set to 1970-01-01, and two builds of one commit give the same GDS.
.PHONY: cts route gds routed-timing
cts: flow-4_cts

route: flow-5_route

gds: eco
	$(ORFS) finish
	python3 flow/gds_dates.py $(FLOW_RESULTS)/6_final.gds

# ECO on the routed database
# flow/eco.tcl reads the filled, routed design with its extracted wires and repairs what remains of setup, hold,
# slew and capacitance. Its database takes the place of the flow's copy of the routed one, so that the finish
# stage starts from it.
.PHONY: eco
eco: flow-5_3_fillcell
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(call digest,flow/eco.tcl)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	grep "^eco" $(FLOW_LOGS)/5_4_eco.log
	$(ORFS) $(FLOW_RESULTS)/5_route.sdc
	cp $@ $(FLOW_RESULTS)/5_route.odb

# routed timing of each mode, extracted once and read at the slow and fast corners
routed-timing: gds
	mkdir -p $(FLOW_WORK)/reports
	for mode in func shift; do \
	  FLOW_RESULTS=$(FLOW_RESULTS) REPORT_SDC=constraints/pirita_fde_$$mode.sdc REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(call corner_libs,SS)" FAST_LIB_FILES="$(call corner_libs,FF)" \
	    $(LAYPNR) -exit flow/final_timing.tcl > $(FLOW_WORK)/reports/6_final_timing_$$mode.txt 2>&1 || exit 1; \
	  echo "mode $$mode"; grep "^worst slack\|^tns" $(FLOW_WORK)/reports/6_final_timing_$$mode.txt; \
	done

# equivalence of the placed netlist with the RTL
# eqcheck refuses paths through the build link and inputs in its working folder, so it runs in the real folder
# with its inputs one level below. The scan outputs are taken off both designs, and scan is held off.
SLOW_LIBS = $(call corner_libs,SS)
LIBERTY_LIST = $(shell echo $(SLOW_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")

.PHONY: equivalence
equivalence: flow-3_place
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/in
	cd $$(realpath $(BUILD)/equivalence) && \
	  cp -r $(SYNTH_DIR)/stages in/stages && \
	  $(GATESYN) ref --top pirita_fde $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings in/findings.txt -o in/ref.v $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES)) > ref.log 2>&1 && \
	  DB=$(FLOW_RESULTS)/3_place.odb NETLIST=placed.v $(LAYPNR) -exit $(PROJECT_ROOT)/flow/write_netlist.tcl \
	    > netlist.log 2>&1 && \
	  python3 $(PROJECT_ROOT)/flow/drop_port.py placed.v scan_out in/net.v && \
	  sed "s|LIBERTY_FILES|$(LIBERTY_LIST)|" $(PROJECT_ROOT)/tools/equivalence.yaml > job.yaml && \
	  eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep "Verdict" run.log; exit $$status
