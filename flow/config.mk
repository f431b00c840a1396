export FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = trough_msk
export DESIGN_NICKNAME = trough_msk
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 8

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/trough_msk.v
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
# core of CORE_SITES x CORE_ROWS on the cell grid, die margins of 21 sites and 3 rows
export CORE_SITES ?= 5474
export CORE_ROWS  ?= 461
CORE_X1 := $(shell awk 'BEGIN { printf "%.2f", 10.08 + $(CORE_SITES) * 0.48 }')
CORE_Y1 := $(shell awk 'BEGIN { printf "%.2f", 11.34 + $(CORE_ROWS) * 3.78 }')
DIE_X1  := $(shell awk 'BEGIN { printf "%.2f", 20.16 + $(CORE_SITES) * 0.48 }')
DIE_Y1  := $(shell awk 'BEGIN { printf "%.2f", 22.68 + $(CORE_ROWS) * 3.78 }')
export DIE_AREA  = 0 0 $(DIE_X1) $(DIE_Y1)
export CORE_AREA = 10.08 11.34 $(CORE_X1) $(CORE_Y1)

# floorplan
export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/keepouts.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO    = 6 6
export REMOVE_ABC_BUFFERS  = 1

# lane channel, vertical channel and keep-outs in um
export LANE_CHANNEL   ?= 120
export BUS_CHANNEL    ?= 90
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
export SPARE_PITCH                   ?= 400

# scan chains, in the order of the scan ports
export SCAN_CHAINS       ?= 8
export SCAN_CHAIN_CLOCKS ?= clk_core clk_core clk_core clk_core clk_pix clk_pix clk_pix clk_ctl
export SCAN_MAX_LENGTH   ?= 2000

# routing and repair, read by the stages after placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export HOLD_SLACK_MARGIN = 0.1
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
