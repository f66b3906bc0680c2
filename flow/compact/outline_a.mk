include $(PROJECT_ROOT)/flow/config.mk

# outline A of the derivative's outline study: the block's height and bump offset on a narrower die
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/eco/synth/pirita_fde.v
export DIE_AREA = 0 0 247.806 145.26
export CORE_AREA = 1.08 1.08 246.726 144.18
export PIN_PLACES = $(PROJECT_ROOT)/flow/compact/pins_outline_a.csv
export BUMP_OFFSET = 20 20
export PLACE_DENSITY = 0.80
export SPARE_CLUSTER_PITCH = 23.0
