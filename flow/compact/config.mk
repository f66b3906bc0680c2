include $(PROJECT_ROOT)/flow/config.mk

# floorplan
# A 2:1 die of 35,869 um2. Four rows of bumps need 130 um of height, and the width holds the macro rows, the
# coefficient unit between them and seven bump columns. Rows and sites divide the core exactly.
export DIE_AREA = 0 0 267.84 133.92
export CORE_AREA = 1.08 1.08 266.76 132.84
export PIN_PLACES = $(PROJECT_ROOT)/flow/compact/pins.csv

# Row pieces narrower than 20 um, between keep-outs or beside the core edge, are removed: the legalizer filled
# them with cells from 20 to 75 um away.
export ROW_PIECE_MIN = 20.0

# power grid
# M3 straps 2.97 um apart, so that two scan flops fit between neighbours (doc/plan.rst). The M7 straps run to
# the core edge, so that the first and last bump rows land wholly on them.
export PDN_M3_PITCH = 5.94
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/pdn_m7_edge.tcl

# bumps
# The chip's 40 um lattice is centred on the die, so that seven columns and four rows of landings lie on it.
export BUMP_OFFSET = 13.92 6.96

# placement
export PLACE_DENSITY = 0.76
export SPARE_CLUSTER_PITCH = 23.0
export SPARE_SITES = legal
export SCAN_GATE_GROUPS = 1
export SCAN_LEAF_ORDER = 1

# clock tree and routing
# Hold is repaired to 7 ps at the clock tree and the global route, and to 10 ps on the extracted wires after the
# detailed route, which has the last word: the flow's extraction read hold up to 6.2 ps above the sign-off's on
# release 2.0, and the reroute, fill and ECO stage come after it (doc/plan.rst).
export HOLD_SLACK_MARGIN = 7
export ROUTED_HOLD_MARGIN = 10

# own checks
export OUTLINE_ASPECT = 1.6 2.0
export OUTLINE_MAX_AREA = 36000
export PLANNED_UTILIZATION = 60
export AXI_REACH = 40
