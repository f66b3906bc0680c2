PROJECT_ROOT := $(abspath .)
BUILD = $(PROJECT_ROOT)/build
SIGNOFF_CONFIG = signoff/pirita_fde.toml

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/pirita_fde_func.sdc
CROSSING_SDC = constraints/pirita_fde_crossings.sdc
PIN_TABLE = flow/pins.csv

# content digests
# Rules depend on $(call digest,name,files), or $(call digest,file), instead of on the sources, because a new
# checkout dates every file anew. Each digest is taken as make reads this file, -n and -q included, and rewritten
# only when the files or their list change. A new digest takes the date of its newest file, so that its first use
# rebuilds what the dates alone would have. A missing file drops the digest, and make stops at the rule.
DIGEST_DIR = $(BUILD)/digest
digest = $(call refresh_digest,$(DIGEST_DIR)/$(1).sha256,$(or $(2),$(1)))
refresh_digest = $(shell mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
  { [ -e $(1) ] || touch -r "$$(ls -t $(2) | head -1)" $(1).new; } && \
  { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); } || rm -f $(1).new $(1); echo $(1))

include tools/flow.mk

# settings of the own checks that a derivative's layout configuration gives: the bump grid's offset from the
# die corner, the outline's aspect range and largest area, the planned utilization and the AXI pins' reach
# They are read once, after the flow include has set the layout's configuration.
layout_setting = $(or $(shell sed -n 's/^export $(1) = //p' $(LAYOUT_CONFIG)),$(2))
BUMP_OFFSET := $(call layout_setting,BUMP_OFFSET,20 20)
OUTLINE_ASPECT := $(call layout_setting,OUTLINE_ASPECT,1.95 2.05)
OUTLINE_MAX_AREA := $(call layout_setting,OUTLINE_MAX_AREA,)
PLANNED_UTILIZATION := $(call layout_setting,PLANNED_UTILIZATION,52)
AXI_REACH := $(call layout_setting,AXI_REACH,45)
export BUMP_OFFSET OUTLINE_ASPECT PLANNED_UTILIZATION AXI_REACH
ifneq ($(OUTLINE_MAX_AREA),)
export OUTLINE_MAX_AREA
endif
include tools/reset_sim.mk

.PHONY: platform synth floorplan global-place place timing early checks bench unit vectors ci clean

# implementation through placement
platform: $(PLATFORM_STAMP)

synth: $(SYNTH_NETLIST)

floorplan: flow-2_floorplan

global-place: flow-3_3_place_gp

place: flow-3_place

timing: placed-timing

# sign-off on the sources and on the placed design
bench: $(PLATFORM_STAMP)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# unit tests against the bit-exact model
unit:
	python3 tests/unit/run_all.py

# the bench's vectors as the model writes them, and the detector values that the axi run covers
vectors:
	python3 tests/vectors/check_vectors.py
	python3 tests/vectors/check_categories.py

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

checks: $(FLOW_RESULTS)/3_place.def placement-check
	python3 flow/check_layers.py $(PLATFORM_DIR) --config flow/config.mk --def $<
	python3 flow/check_pins.py $(PIN_TABLE) --def $<
	python3 flow/bump_sources.py $< --check $(SIGNOFF_CONFIG) --offset $(BUMP_OFFSET)

# continuous integration: a clean build, every step runs, and the summary counts them
CI_STEPS = bench unit vectors reset-sim place equivalence early checks compact-checks

ci: clean
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sign-off: a clean build to GDS, the hand-off views, the whole sign-off run in both modes, then the project's
# own checks, for the base and for the compact derivative
# Each step goes on when an earlier one fails, so that one call gives every figure. The sign-off runs write their
# figures to runs/signoff.csv, and the console of each step is kept in build/signoff_console for the run record.
SIGNOFF_CONSOLE = $(BUILD)/signoff_console
BASE_SIGNOFF_STEPS = routed-timing views macro-clock

.PHONY: signoff
signoff: clean
	mkdir -p $(SIGNOFF_CONSOLE)
	{ $(MAKE) --no-print-directory gds; echo $$? > $(SIGNOFF_CONSOLE)/gds.status; } 2>&1 | tee $(SIGNOFF_CONSOLE)/gds.txt
	test "$$(cat $(SIGNOFF_CONSOLE)/gds.status)" = 0
	status=0; \
	for step in $(BASE_SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step > $(SIGNOFF_CONSOLE)/$$step.txt 2>&1 || status=1; \
	  cat $(SIGNOFF_CONSOLE)/$$step.txt; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j 4 --record > $(SIGNOFF_CONSOLE)/signoff.txt 2>&1 || status=1; \
	cat $(SIGNOFF_CONSOLE)/signoff.txt; \
	$(MAKE) --no-print-directory final-checks > $(SIGNOFF_CONSOLE)/final-checks.txt 2>&1 || status=1; \
	cat $(SIGNOFF_CONSOLE)/final-checks.txt; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	echo "make signoff: exit $$status"; \
	exit $$status

# pictures of the routed block for the documents
# LAYOUT_DEF can name the DEF of another build, with LAYOUT_LEF_DIR for its platform's LEFs, and the finish
# stage is then not run.
LAYOUT_DEF ?= $(FLOW_RESULTS)/6_final.def
LAYOUT_LEF_DIR ?= $(PLATFORM_DIR)/lef
LAYOUT_LEFS = $(addprefix $(LAYOUT_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef $(addsuffix .lef,$(MACRO_NAMES)))

.PHONY: layout-picture
layout-picture: $(if $(filter $(FLOW_RESULTS)/6_final.def,$(LAYOUT_DEF)),gds)
	mkdir -p $(FLOW_WORK)/reports
	rm -f doc/layout.png doc/layout_routed.png
	python3 flow/layout_picture.py $(LAYOUT_DEF) doc/layout.png --lef $(LAYOUT_LEFS)
	LEF_FILES="$(LAYOUT_LEFS)" DEF=$(LAYOUT_DEF) PICTURE=doc/layout_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads 1 -no_init -exit flow/layout_picture.tcl > $(FLOW_WORK)/reports/layout_routed.log 2>&1
	test -s doc/layout_routed.png

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/platform $(BUILD)/equivalence $(BUILD)/views $(BUILD)/checks \
	  $(BUILD)/compact $(SIGNOFF_CONSOLE)

include checks.mk

# hand-off views
# Every view is written from the final routed results in VIEWS_SOURCE, which may name another layout's folder.
# The timing views take one session a corner, from the boundary constraints without their drivers.
VIEWS_SOURCE = $(FLOW_RESULTS)
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_REPORTS = $(VIEWS_DIR)/reports
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_THREADS = 4
VIEWS_ARC_PORTS = afe_data[0] sb_soft[0] s_axi_wdata[0] s_axi_rdata[0]
MODEL_TOLERANCE_PS = 2
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
DERIVED_FILES = lef/asap7_tech_1x_201209.lef setRC.tcl openRoad/make_tracks.tcl rcx_patterns.rules
corner_rcx = $(shell python3 -c 'import sys, tomllib; \
  print(next(c["rcx"] for c in tomllib.load(open(sys.argv[1], "rb"))["corner"] if c["name"] == sys.argv[2]))' \
  $(SIGNOFF_CONFIG) $(1))
view_timer = /usr/bin/time -a -o $(VIEWS_REPORTS)/times.txt -f "%e s  $(1)"

VIEW_FILES = $(VIEWS_DIR)/pirita_fde.gds $(VIEWS_DIR)/pirita_fde.lef $(VIEWS_DIR)/pirita_fde.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/liberty/pirita_fde_$(corner).lib $(VIEWS_DIR)/spef/pirita_fde_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/pirita_fde_boundary_$(mode).sdc) \
  $(VIEWS_DIR)/sdc/pirita_fde_crossings.sdc $(VIEWS_DIR)/sdc/pirita_fde_reference_pins.sdc \
  $(addprefix $(VIEWS_DIR)/platform/,$(DERIVED_FILES) derive_platform.py) $(VIEWS_DIR)/scan/chains.txt
VIEW_CHECKS = $(VIEWS_REPORTS)/layer_check.txt $(VIEWS_REPORTS)/pin_check.txt $(VIEWS_REPORTS)/abstract_read.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/model_check_$(corner).txt) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_REPORTS)/boundary_$(mode).txt)

.PHONY: views view-files pin-table
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/pirita_fde_$(corner).lib $(VIEWS_REPORTS)/model_$(corner).txt)

views:
	@mkdir -p $(VIEWS_REPORTS)
	@rm -f $(VIEWS_REPORTS)/times.txt
	@start=$$(date +%s); $(MAKE) --no-print-directory view-files; status=$$?; \
	  if [ -f $(VIEWS_REPORTS)/times.txt ]; then cat $(VIEWS_REPORTS)/times.txt; fi; \
	  echo "views: $$(($$(date +%s) - start)) s from $(VIEWS_SOURCE) into $(VIEWS_DIR)"; exit $$status

view-files: $(VIEW_FILES) $(VIEW_CHECKS)

# merged layout and netlist as the flow wrote them
$(VIEWS_DIR)/pirita_fde.gds: $(VIEWS_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pirita_fde.v: $(VIEWS_SOURCE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# abstract with the supply pins on the straps where the bumps land
$(VIEWS_DIR)/pirita_fde.lef: $(VIEWS_WORK)/abstract.lef \
  $(call digest,abstract,flow/views/finish_abstract.py $(SIGNOFF_CONFIG)) $(PLATFORM_STAMP)
	$(call view_timer,abstract finish) python3 flow/views/finish_abstract.py $< $@ --tech-lef $(TECH_LEF) \
	  --sources $(SIGNOFF_CONFIG)

$(VIEWS_REPORTS)/abstract_read.txt: $(VIEWS_DIR)/pirita_fde.lef $(call digest,flow/views/read_abstract.tcl)
	TECH_LEF=$(TECH_LEF) ABSTRACT_LEF=$< openroad -no_init -threads 1 -exit flow/views/read_abstract.tcl > $@ 2>&1 \
	  || (cat $@; rm -f $@; exit 1)
	grep "^abstract" $@

# liberty with its caveats
$(VIEWS_DIR)/liberty/pirita_fde_%.lib: $(VIEWS_WORK)/pirita_fde_%.lib $(call digest,flow/views/finish_model.py)
	mkdir -p $(@D)
	python3 flow/views/finish_model.py $< $@ --corner $*

$(VIEWS_REPORTS)/model_check_%.txt: $(VIEWS_DIR)/liberty/pirita_fde_%.lib $(VIEWS_REPORTS)/model_%.txt \
  $(call digest,flow/check_timing_model.py)
	$(call view_timer,model check $*) python3 flow/check_timing_model.py $(wordlist 1,2,$^) \
	  --ports $(foreach port,$(VIEWS_ARC_PORTS),'$(port)') \
	  --tolerance $(MODEL_TOLERANCE_PS) > $@.new; status=$$?; sed "s/^/$*  /" $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# boundary constraints as the chip applies them, the model's copy without drivers
VIEW_CONSTRAINTS = $(foreach mode,$(VIEWS_MODES),pirita_fde_boundary_$(mode).sdc) pirita_fde_crossings.sdc
$(foreach name,$(VIEW_CONSTRAINTS),$(eval $(VIEWS_DIR)/sdc/$(name): $(call digest,constraints/$(name))))

$(VIEWS_DIR)/sdc/%.sdc:
	mkdir -p $(@D)
	cp constraints/$*.sdc $@

$(VIEWS_WORK)/sdc/model_func.sdc: $(VIEWS_DIR)/sdc/pirita_fde_boundary_func.sdc $(VIEWS_DIR)/sdc/pirita_fde_crossings.sdc \
  $(VIEWS_DIR)/sdc/pirita_fde_reference_pins.sdc
	mkdir -p $(@D)
	cp $(wordlist 2,3,$^) $(@D)/
	grep -v "^set_driving_cell" $< > $@

# derived seven-layer platform files
$(VIEWS_DIR)/platform/derive_platform.py: $(call digest,flow/derive_platform.py)
	mkdir -p $(@D)
	cp flow/derive_platform.py $@

$(VIEWS_DIR)/platform/%: $(PLATFORM_STAMP)
	mkdir -p $(@D)
	cp $(PLATFORM_DIR)/$* $@

# scan chains of the routed netlist
$(VIEWS_DIR)/scan/chains.txt: $(VIEWS_DIR)/pirita_fde.v \
  $(call digest,chains,tests/gate/cell_models.py tests/scan/chain_map.py $(GATE_MODELS)) $(PLATFORM_STAMP)
	mkdir -p $(@D) $(VIEWS_WORK) $(VIEWS_REPORTS)
	$(call view_timer,cell models) $(call cell_models,$<,$(VIEWS_WORK)/cells.sv)
	$(call view_timer,chain trace) python3 tests/scan/chain_map.py $< $(VIEWS_WORK)/cells.sv --map $(@D)/chains.hex > $@.new \
	  || (cat $@.new; exit 1)
	mv $@.new $@
	tail -1 $@

# nothing above M7 in the layout and the abstract
$(VIEWS_REPORTS)/layer_check.txt: $(VIEWS_DIR)/pirita_fde.gds $(VIEWS_DIR)/pirita_fde.lef \
  $(call digest,flow/check_layers.py) $(PLATFORM_STAMP)
	mkdir -p $(@D)
	$(call view_timer,layer check) python3 flow/check_layers.py $(PLATFORM_DIR) --gds $< --lef $(word 2,$^) > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# signal pins of the abstract at the places of the pin table
$(VIEWS_REPORTS)/pin_check.txt: $(VIEWS_DIR)/pirita_fde.lef $(call digest,pin-check,flow/check_pins.py $(PIN_TABLE))
	mkdir -p $(@D)
	$(call view_timer,pin check) python3 flow/check_pins.py $(PIN_TABLE) --lef $< > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# pin table of the integration notes, from the abstract
PIN_TABLE_SOURCE =
PIN_TABLE_DOC = doc/integration_pins.rst

pin-table: $(VIEWS_DIR)/pirita_fde.lef
	python3 flow/pin_table.py $< -o $(PIN_TABLE_DOC) --source "$(PIN_TABLE_SOURCE)"

include tools/views.mk

# spare cluster table of the integration notes, from the log of the global placement stage, with the compact
# derivative's clusters after the base's
SPARE_TABLE_SOURCE =

.PHONY: spare-table
spare-table:
	python3 flow/spare_table.py $(FLOW_LOGS)/3_3_place_gp.log -o doc/integration_spares.rst --source "$(SPARE_TABLE_SOURCE)" \
	  --also "The compact derivative places its own 48 clusters by the same rule, each fixed on free sites at its place:" \
	  $(FLOW_WORK)/logs/asap7/pirita_fde/$(COMPACT_VARIANT)/3_3_place_gp.log

# hand-off views kept in the repository
# The abstract and the timing models of a release are committed in views/, where chip integration takes them,
# and the sign-off's rebuilt check compares them with those that make views has just written.
COMMITTED_VIEWS = views/pirita_fde.lef $(foreach corner,$(VIEWS_CORNERS),views/liberty/pirita_fde_$(corner).lib)

.PHONY: commit-views
commit-views: $(VIEWS_DIR)/pirita_fde.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/liberty/pirita_fde_$(corner).lib)
	mkdir -p views/liberty
	$(foreach view,$(COMMITTED_VIEWS),cp $(VIEWS_DIR)/$(patsubst views/%,%,$(view)) $(view);)
	sha256sum $(COMMITTED_VIEWS)

# workload power by unit and kind, and each SRAM's accesses against its clock edges, from the sign-off's power
# table and a run of the workload on the RTL
POWER_TABLES ?= runs/power_tables_1_1.rst
POWER_TITLE ?= Release 1.1
POWER_SOURCE ?= commit $(shell git rev-parse --short HEAD)

.PHONY: power-table
power-table:
	mkdir -p $(BUILD)/power
	python3 tests/power/access_count.py --out $(BUILD)/power/access.tsv
	python3 flow/power_table.py --power $(BUILD)/signoff/pirita_fde/power/instances.tsv \
	  --netlist $(FLOW_RESULTS)/6_final.v --access $(BUILD)/power/access.tsv --liberty $(LIBRARY_DIR) \
	  --title "$(POWER_TITLE)" --source "$(POWER_SOURCE)" > $(POWER_TABLES).new
	mv $(POWER_TABLES).new $(POWER_TABLES)

# compact derivative
# The base's netlist on a smaller outline, placed and routed as a flow variant with a floorplan configuration,
# pin table and bump offset of its own. Every base target runs on it as compact-TARGET. Its final checks add the
# spare and landing checks on the routed DEF.
COMPACT_CONFIG = signoff/pirita_fde_compact.toml
COMPACT_VARIANT = compact
COMPACT_BUILD = $(BUILD)/compact
COMPACT_LAYOUT = LAYOUT_VARIANT=$(COMPACT_VARIANT) LAYOUT_CONFIG=flow/compact/config.mk \
  LAYOUT_NETLIST=$(SYNTH_NETLIST) PIN_TABLE=flow/compact/pins.csv SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
  VIEWS_DIR=$(COMPACT_BUILD)/views CHECK_DIR=$(COMPACT_BUILD)/checks/'$$(CHECK_STAGE)' CHECK_NAME=compact \
  IR_WORKLOAD_TABLE=$(BUILD)/signoff/pirita_fde_compact/power/instances.tsv \
  PIN_TABLE_DOC=doc/integration_pins_compact.rst LAYOUT_FINAL_CHECKS="spare-check landing-check"

compact-%:
	$(MAKE) --no-print-directory $* $(COMPACT_LAYOUT)

# the derivative alone: its layout, views and own checks, and its sign-off
COMPACT_SIGNOFF_STEPS = compact-routed-timing compact-views compact-macro-clock

.PHONY: compact-signoff
compact-signoff:
	mkdir -p $(SIGNOFF_CONSOLE)
	status=0; \
	$(MAKE) --no-print-directory synth > $(SIGNOFF_CONSOLE)/compact-synth.txt 2>&1 || status=1; \
	cat $(SIGNOFF_CONSOLE)/compact-synth.txt; \
	for step in $(COMPACT_SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step > $(SIGNOFF_CONSOLE)/$$step.txt 2>&1 || status=1; \
	  cat $(SIGNOFF_CONSOLE)/$$step.txt; \
	done; \
	signoff run $(COMPACT_CONFIG) -j 4 --record > $(SIGNOFF_CONSOLE)/compact-signoff.txt 2>&1 || status=1; \
	cat $(SIGNOFF_CONSOLE)/compact-signoff.txt; \
	$(MAKE) --no-print-directory compact-final-checks > $(SIGNOFF_CONSOLE)/compact-final-checks.txt 2>&1 || status=1; \
	cat $(SIGNOFF_CONSOLE)/compact-final-checks.txt; \
	echo "make compact-signoff: exit $$status"; \
	exit $$status

# The derivative's abstract and timing models are committed in views/compact/.
COMPACT_COMMITTED_VIEWS = views/compact/pirita_fde.lef $(foreach corner,$(VIEWS_CORNERS),views/compact/pirita_fde_$(corner).lib)

.PHONY: commit-compact-views
commit-compact-views: compact-views
	mkdir -p views/compact
	cp $(COMPACT_BUILD)/views/pirita_fde.lef views/compact/
	$(foreach corner,$(VIEWS_CORNERS),cp $(COMPACT_BUILD)/views/liberty/pirita_fde_$(corner).lib views/compact/;)
	sha256sum $(COMPACT_COMMITTED_VIEWS)

# bump sources for a layout's sign-off configuration, from its routed DEF (make compact-bump-sources)
.PHONY: bump-sources
bump-sources: gds
	python3 flow/bump_sources.py $(FLOW_RESULTS)/6_final.def --offset $(BUMP_OFFSET)

# picture of the derivative's routed layout, drawn as the base's
.PHONY: compact-layout-picture
compact-layout-picture: compact-gds
	python3 flow/layout_picture.py $(FLOW_WORK)/results/asap7/pirita_fde/$(COMPACT_VARIANT)/6_final.def \
	  doc/layout_compact.png --lef $(LAYOUT_LEFS)

# hold margin study
# Every hold endpoint's slack on a routed database as the flow's repairs see it (placement and global-route
# estimates, and the flow's own extraction), at FF and SS in both modes, one session each, against the sign-off's
# timing of the same database. The hold buffers are then classed by the pins they feed. Run as
# make compact-hold-study, or with HOLD_STUDY_DB and HOLD_STUDY_SIGNOFF of another build.
HOLD_STUDY_DB = $(FLOW_RESULTS)/6_final.odb
HOLD_STUDY_SPEF = $(dir $(HOLD_STUDY_DB))6_final.spef
HOLD_STUDY_SIGNOFF = $(BUILD)/signoff/pirita_fde_compact
HOLD_STUDY_DIR = $(BUILD)/hold_study/$(LAYOUT_VARIANT)

.PHONY: hold-study
hold-study:
	mkdir -p $(HOLD_STUDY_DIR)
	for corner in FF SS; do \
	  libraries="$$([ $$corner = SS ] && echo '$(call corner_libs,SS)' || echo '$(call corner_libs,FF)')"; \
	  for mode in func shift; do \
	    for parasitics in placement global_routing extracted; do \
	      HOLD_LIBS="$$libraries" HOLD_DB=$(HOLD_STUDY_DB) HOLD_SDC=constraints/pirita_fde_$$mode.sdc \
	        HOLD_PARASITICS=$$([ $$parasitics = extracted ] && echo $(HOLD_STUDY_SPEF) || echo $$parasitics) \
	        HOLD_OUT=$(HOLD_STUDY_DIR)/$${parasitics}_$${mode}_$$corner.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(LAYPNR) -threads 4 -exit flow/compact/hold_slacks.tcl > $(HOLD_STUDY_DIR)/$${parasitics}_$${mode}_$$corner.log \
	        2>&1 || exit 1; \
	    done; \
	  done; \
	done
	python3 flow/compact/hold_compare.py $(HOLD_STUDY_SIGNOFF)/timing $(HOLD_STUDY_DIR)/*_*_*.tsv \
	  > $(HOLD_STUDY_DIR)/compare.txt
	HOLD_LIBS="$(call corner_libs,FF)" HOLD_DB=$(HOLD_STUDY_DB) HOLD_SPEF=$(HOLD_STUDY_SIGNOFF)/parasitics/FF.spef \
	  HOLD_SDC=constraints/pirita_fde_shift.sdc HOLD_BUFFERS=$(HOLD_STUDY_DIR)/hold_buffers.tsv \
	  HOLD_LINKS=$(HOLD_STUDY_DIR)/shift_links.tsv $(LAYPNR) -threads 4 -exit flow/compact/hold_buffers.tcl \
	  > $(HOLD_STUDY_DIR)/hold_buffers.log 2>&1
	grep -A6 "^extracted func FF\|^global_routing func FF\|^placement func FF" $(HOLD_STUDY_DIR)/compare.txt
	grep "^hold buffers\|^same leaf\|^other\|^port launch" $(HOLD_STUDY_DIR)/hold_buffers.log

# vectorless activity by cell class and by scan flop
# The placed drop study's input activity on a placed database, with the ports of ACTIVITY_HOLD held at 0. Run as
# make compact-activity-study, or with ACTIVITY_DB of another placement.
ACTIVITY_DB = $(FLOW_RESULTS)/3_place.odb
ACTIVITY_HOLD =
ACTIVITY_LOG = $(FLOW_WORK)/reports/$(LAYOUT_VARIANT)/activity$(if $(strip $(ACTIVITY_HOLD)),_held).log

.PHONY: activity-study
activity-study:
	mkdir -p $(dir $(ACTIVITY_LOG))
	ACTIVITY_DB=$(ACTIVITY_DB) ACTIVITY_HOLD="$(ACTIVITY_HOLD)" ACTIVITY_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  TYPICAL_LIB_FILES="$(call corner_libs,TT)" $(LAYPNR) -exit flow/compact/activity_classes.tcl \
	  > $(ACTIVITY_LOG) 2>&1; status=$$?; \
	  grep "^activity\|^port\|^class\|^cells\|^scan" $(ACTIVITY_LOG); exit $$status

# legalizer moves by region
# The cell places before and after the detailed placement, with the region edges of the macro placement's log.
.PHONY: cell-moves
cell-moves: flow-3_place
	mkdir -p $(FLOW_WORK)/reports/$(LAYOUT_VARIANT)
	for stage in 3_4_place_resized 3_5_place_dp; do \
	  PLACES_DB=$(FLOW_RESULTS)/$$stage.odb PLACES_OUT=$(FLOW_WORK)/reports/$(LAYOUT_VARIANT)/$$stage.places \
	    $(LAYPNR) -exit flow/compact/cell_places.tcl > /dev/null || exit 1; \
	done
	python3 flow/compact/cell_moves.py $(FLOW_WORK)/reports/$(LAYOUT_VARIANT)/3_4_place_resized.places \
	  $(FLOW_WORK)/reports/$(LAYOUT_VARIANT)/3_5_place_dp.places \
	  --regions $$(awk '/^region / {printf "%s,", $$4} END {print ""}' $(FLOW_LOGS)/2_2_floorplan_macro.log)$$(awk \
	  '/^region / {last = $$6} END {print last}' $(FLOW_LOGS)/2_2_floorplan_macro.log)
