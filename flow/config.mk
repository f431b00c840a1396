export FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = trough_msk
export DESIGN_NICKNAME = trough_msk
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 8

# crossing lanes, 3 to 5, given to synthesis
export LANES ?= 3

# build folder, a scratch folder outside the checkout for trial runs
export BUILD ?= build

# netlist and constraints
export SYNTH_NETLIST_FILES = $(abspath $(BUILD))/synth/trough_msk.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE           ?= $(PROJECT_DIR)/constraints/trough_msk.sdc

# libraries for both corners, srams included
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
# the kit has no sram view at -40 C
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)
export DONT_USE_CELLS  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# outline
# core of CORE_SITES x CORE_ROWS on the cell grid, die margins of 21 sites and 3 rows, and a die
# of 3:2. The rows follow LANES: at 3 the cell area sets them, at 4 and 5 the stack of lane
# bands (107 rows each) and the descriptor (36 rows).
CORE_ROWS_3 = 406
CORE_ROWS_4 = 470
CORE_ROWS_5 = 575
export CORE_ROWS ?= $(CORE_ROWS_$(LANES))
ifndef CORE_SITES
export CORE_SITES := $(shell awk 'BEGIN { printf "%d", (1.5 * (22.68 + $(CORE_ROWS) * 3.78) - 20.16) / 0.48 + 0.5 }')
endif
CORE_X1 := $(shell awk 'BEGIN { printf "%.2f", 10.08 + $(CORE_SITES) * 0.48 }')
CORE_Y1 := $(shell awk 'BEGIN { printf "%.2f", 11.34 + $(CORE_ROWS) * 3.78 }')
DIE_X1  := $(shell awk 'BEGIN { printf "%.2f", 20.16 + $(CORE_SITES) * 0.48 }')
DIE_Y1  := $(shell awk 'BEGIN { printf "%.2f", 22.68 + $(CORE_ROWS) * 3.78 }')
export DIE_AREA  = 0 0 $(DIE_X1) $(DIE_Y1)
export CORE_AREA = 10.08 11.34 $(CORE_X1) $(CORE_Y1)

# floorplan
export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_edits.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/keepouts.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO    = 6 6
export REMOVE_ABC_BUFFERS  = 1

# the sorters' insert enables stay unbuffered under their names for A1's change 1
export KEEP_INSERT_ENABLE ?= 1

# the stock repair gives every tie load a cell of its own, the floorplan hook shares them
export SKIP_REPAIR_TIE_FANOUT = 1

# lane channel, bus channel, west channel and keep-outs in um
# about 560 nets leave each lane channel at its east mouth, where 120 um gave 450 tracks and
# global routing overflowed. The flattener's write bus runs down the bus channel and past the
# west ends of the banks into every lane, and overflowed both at 90 um and at 12 um.
export LANE_CHANNEL   ?= 160
export BUS_CHANNEL    ?= 150
export WEST_CHANNEL   ?= 24
export MACRO_KEEPOUT  ?= 6
export BACK_KEEPOUT   ?= 2

# utilization of macros and cells over the core, as placed
export UTIL_MIN ?= 50
export UTIL_MAX ?= 62

# placement
export PLACE_DENSITY                 ?= 0.62
export GPL_TIMING_DRIVEN              = 0
export GPL_ROUTABILITY_DRIVEN         = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/first_placement.tcl
export PRE_IO_PLACEMENT_TCL           = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/global_placement_edits.tcl
export SPARE_PITCH                   ?= 400

# scan chains, in the order of the scan ports
export SCAN_CHAINS       ?= 8
export SCAN_CHAIN_CLOCKS ?= clk_core clk_core clk_core clk_core clk_core clk_pix clk_pix clk_ctl
export SCAN_MAX_LENGTH   ?= 2000

# clock trees
# leaf clusters of 8 at most for the kit's fanout limit, buffers at most 400 um apart from the
# root, and a skew bound, without which the builder spends skew on timing
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export CTS_MAX_SKEW     = 0.2
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW)
export PRE_CTS_TCL  = $(FLOW_DIR)/clock_entry.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# the macros' clock pins lead the registers of their clock by this much, for hold into them
export SRAM_CLOCK_EARLY = 0.25

# repair after the tree, from the flow's own constraints with propagated clocks
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(abspath $(SDC_FILE))
export SETUP_SLACK_MARGIN     = 0.0
export HOLD_SLACK_MARGIN      = 0.1

# routing, Metal2 to Metal5 for signals
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL          = 0
