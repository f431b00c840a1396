# B0 takes the derivative's settings, so that its floorplan is found by revision 1's queries
B0_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(B0_CONFIG_DIR)/../config.mk

# The pin placer puts each pin near the cells that it serves, so its result follows the
# placement. A drop-in stepping keeps revision 1's pins, which B0 takes from revision 1's final
# layout in place of the placer's regions.
export PIN_TABLE            = $(B0_CONFIG_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(PIN_TABLE)
