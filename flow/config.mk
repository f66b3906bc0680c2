export DESIGN_NAME = pirita_fde
export DESIGN_NICKNAME = pirita_fde
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7_7m

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/pirita_fde.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/pirita_fde_func.sdc
export PIRITA_SDC = $(SDC_FILE)

# libraries
export ASAP7_USE_VT = RVT LVT
export MACRO_NAMES = fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The outline is the 2:1 die at which cells, taps and macros fill about 52% of the core after placement: 21,400 um2
# placed over a core of about 288 by 144 um inside a 1.08 um margin. The height is then rounded up to 145.26 um,
# so that the fourth row of the chip's bumps (y = 140 um, 10 um landings) lies on the die: with three rows the
# VSS drop of the grid reached 3.6% (runs/ir_study.rst). Rows and sites divide the core exactly. Until RTL freeze
# it is derived again whenever the placement check finds the utilization off by more than two points.
export DIE_AREA = 0 0 290.52 145.26
export CORE_AREA = 1.08 1.08 289.44 144.18
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl

# placement
# The signal pins are placed from flow/pins.csv just before the flow's pin placer, which then finds none to
# place. Placed at the floorplan, they would make the flow skip the first global placement, which scan
# stitching needs.
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pin_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/spare_cells.tcl

# clock tree
# Port budgets count from the built tree, so the constraints are read again before repair.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 20

# routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# finish
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pre_final_report.tcl

export SKIP_REPORT_METRICS = 1
