# trough_msk16 takes A0's flow settings, with the outline, the descriptor's place and the scan
# chains of four lanes

# outline
# four bands of 106 rows and a north strip of 36 for the flattener, on a 3:2 die at 56% of
# the core with spare cells counted
export CORE_ROWS  = 460
export CORE_SITES := $(shell awk 'BEGIN { printf "%d", (1.5 * (22.68 + $(CORE_ROWS) * 3.78) - 20.16) / 0.48 + 0.5 }')

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export DESIGN_NAME     = trough_msk16

# A1's changes are RTL here, so the sorters' insert enables are buffered like any other net
export KEEP_INSERT_ENABLE = 0
export DESIGN_NICKNAME = trough_msk16
export LANES           = 4

export SYNTH_NETLIST_FILES = $(abspath $(BUILD))/synth/trough_msk16.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)

# the descriptor sits at the north end of the east column, beside reg_if and the register pins.
# Wires from the flattener into the east column pass between it and the top span buffer, where
# a gap of 40 um left four tracks short.
export DESC_COLUMN = east
export DESC_GAP    = 100

# the flattener's write bus runs down the bus channel to four lanes, and 150 um left a track
# short at the mouth of the top lane
export BUS_CHANNEL = 170

# scan chains, in the order of the scan ports
# the fourth lane takes clk_core to about 7,100 flops and the 16 box units clk_pix to about
# 4,600, so four chains of clk_core and three of clk_pix stay under the 2,000-flop limit
export SCAN_CHAIN_CLOCKS = clk_core clk_core clk_core clk_core clk_pix clk_pix clk_pix clk_ctl

# placement
# every macro's capture flops stand beside its data-out pins through global placement
export CAPTURE_AT_PINS = 1

# The flattener spreads along the north strip, and placement by wire length alone left its
# sequencer's gates on wires of 0.1 to 0.16 pF, 1.76 ns short of clk_core before the tree.
# Placement driven by timing keeps those wires short.
export GPL_TIMING_DRIVEN = 1

# clock trees
# Two span buffers' port B and three port A clock pins shared one long branch each, and sign-off
# read 0.61 ns at B_CLK against its limit of 0.595. A macro clock pin takes a branch whose
# estimated edge at the pin stays under 0.5 ns while one has room.
export MACRO_CLOCK_SLEW = 0.5
