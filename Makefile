PROJECT_ROOT := $(abspath .)
BUILD = $(PROJECT_ROOT)/build
SIGNOFF_CONFIG = signoff/pirita_fde.toml

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/pirita_fde_func.sdc
CROSSING_SDC = constraints/pirita_fde_crossings.sdc

include tools/flow.mk
include tools/reset_sim.mk

.PHONY: platform synth floorplan global-place place timing early checks bench unit ci clean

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

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

checks: $(FLOW_RESULTS)/3_place.def placement-check
	python3 flow/check_layers.py $(PLATFORM_DIR) --config flow/config.mk --def $<
	python3 flow/bump_sources.py $< --check $(SIGNOFF_CONFIG)

# continuous integration: a clean build, every step runs, and the summary counts them
CI_STEPS = bench unit reset-sim place equivalence early checks

ci: clean
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sign-off: a clean build to GDS, the whole sign-off run in both modes, then the project's own checks
# Each step goes on when an earlier one fails, so that one call gives every figure.
.PHONY: signoff
signoff: clean
	$(MAKE) gds
	status=0; \
	$(MAKE) routed-timing || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 4 || status=1; \
	$(MAKE) final-checks || status=1; \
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
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/platform $(BUILD)/equivalence

include checks.mk
