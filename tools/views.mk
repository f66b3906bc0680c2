# views that laypnr writes from the routed database

VIEWS_DB = $(VIEWS_SOURCE)/6_final.odb

# boundary registers from the block's own functional constraints, at the slow corner
$(VIEWS_DIR)/sdc/pirita_fde_reference_pins.sdc: $(VIEWS_DB) \
  $(call digest,reference-pins,flow/views/reference_pins.tcl $(FUNC_SDC) $(CROSSING_SDC)) $(PLATFORM_STAMP)
	mkdir -p $(@D) $(VIEWS_WORK) $(VIEWS_REPORTS)
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_DB=$< PLATFORM_DIR=$(PLATFORM_DIR) CORNER_LIBS="$(call corner_libs,SS)" \
	  CORNER_RCX=$(call corner_rcx,SS) CORNER_SPEF=$(VIEWS_WORK)/reference_SS.spef BLOCK_SDC=$(FUNC_SDC) \
	  REFERENCE_PINS=$@ \
	  $(call view_timer,reference registers) $(LAYPNR) -exit flow/views/reference_pins.tcl \
	  > $(VIEWS_REPORTS)/reference_pins.log 2>&1 || (tail -20 $(VIEWS_REPORTS)/reference_pins.log; rm -f $@; exit 1)
	rm -f $(VIEWS_WORK)/reference_SS.spef
	grep "^reference" $(VIEWS_REPORTS)/reference_pins.log

# timing model, parasitics and the paths behind the compared arcs, one session a corner
$(VIEWS_WORK)/pirita_fde_%.lib $(VIEWS_DIR)/spef/pirita_fde_%.spef $(VIEWS_REPORTS)/model_%.txt: $(VIEWS_DB) \
  $(VIEWS_WORK)/sdc/model_func.sdc $(call digest,flow/views/timing_model.tcl) $(PLATFORM_STAMP)
	mkdir -p $(VIEWS_WORK) $(VIEWS_DIR)/spef $(VIEWS_REPORTS)
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_DB=$< PLATFORM_DIR=$(PLATFORM_DIR) CORNER_NAME=$* \
	  CORNER_LIBS="$(call corner_libs,$*)" CORNER_RCX=$(call corner_rcx,$*) \
	  CORNER_SPEF=$(VIEWS_DIR)/spef/pirita_fde_$*.spef MODEL_SDC=$(VIEWS_WORK)/sdc/model_func.sdc \
	  CORNER_LIBERTY=$(VIEWS_WORK)/pirita_fde_$*.lib ARC_PORTS="$(VIEWS_ARC_PORTS)" \
	  $(call view_timer,model and parasitics $*) $(LAYPNR) -exit flow/views/timing_model.tcl \
	  > $(VIEWS_REPORTS)/model_$*.txt 2>&1 || (tail -20 $(VIEWS_REPORTS)/model_$*.txt; exit 1)
	grep "^worst slack" $(VIEWS_REPORTS)/model_$*.txt | sed "s/^/$*  /"

# abstract as laypnr writes it
$(VIEWS_WORK)/abstract.lef: $(VIEWS_DB) $(call digest,flow/views/abstract.tcl)
	mkdir -p $(@D) $(VIEWS_REPORTS)
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_DB=$< ABSTRACT_LEF=$@ \
	  $(call view_timer,abstract) $(LAYPNR) -exit flow/views/abstract.tcl > $(VIEWS_REPORTS)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_REPORTS)/abstract.log; exit 1)

# each mode's boundary constraints on the routed block at the slow corner
$(VIEWS_REPORTS)/boundary_%.txt: $(VIEWS_DIR)/sdc/pirita_fde_boundary_%.sdc $(VIEWS_DIR)/sdc/pirita_fde_crossings.sdc \
  $(VIEWS_DIR)/sdc/pirita_fde_reference_pins.sdc $(VIEWS_DIR)/spef/pirita_fde_SS.spef \
  $(call digest,flow/views/boundary_timing.tcl)
	mkdir -p $(VIEWS_REPORTS)
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_DB=$(VIEWS_DB) CORNER_LIBS="$(call corner_libs,SS)" \
	  CORNER_SPEF=$(VIEWS_DIR)/spef/pirita_fde_SS.spef BOUNDARY_SDC=$< \
	  $(call view_timer,boundary timing $*) $(LAYPNR) -exit flow/views/boundary_timing.tcl > $@.new 2>&1 \
	  || (tail -20 $@.new; exit 1)
	mv $@.new $@
	grep "^worst slack\|^tns" $@ | sed "s/^/$*  /"
