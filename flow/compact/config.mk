include $(PROJECT_ROOT)/flow/config.mk

# the compact derivative: release 1.3's function on a smaller outline
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/eco/synth/pirita_fde.v

# floorplan
# A 2:1 die of 35,869 um2. Four rows of bumps need 130 um of height, and the width holds the macro rows, the
# coefficient unit between them and seven bump columns. Rows and sites divide the core exactly.
export DIE_AREA = 0 0 267.84 133.92
export CORE_AREA = 1.08 1.08 266.76 132.84
export PIN_PLACES = $(PROJECT_ROOT)/flow/compact/pins.csv

# bumps
# The chip's 40 um lattice is centred on the die, so that seven columns and four rows of landings lie on it.
export BUMP_OFFSET = 13.92 6.96

# placement
export PLACE_DENSITY = 0.76
export SPARE_CLUSTER_PITCH = 23.0

# own checks
export OUTLINE_ASPECT = 1.6 2.0
export OUTLINE_MAX_AREA = 36000
export PLANNED_UTILIZATION = 60
export AXI_REACH = 40
