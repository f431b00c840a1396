include tools/flow.mk

# the flow's settings, flow/config.mk for A0 and msk16/config.mk for the derivative
FLOW_CONFIG ?= flow/config.mk
include $(FLOW_CONFIG)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)

DESIGN    := trough_msk
LEVEL_JSON ?= design.json
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SYNTH_DIR := $(BUILD)/synth
FLOOR_DIR := $(BUILD)/floorplan
GPL_DIR   := $(BUILD)/gpl
PLACE_DIR := $(BUILD)/place
CTS_DIR   := $(BUILD)/cts
GRT_DIR   := $(BUILD)/grt
ROUTE_DIR := $(BUILD)/route
BASE_DIR  := $(BUILD)/base
MEND_DIR  := $(BUILD)/mend
FINAL_DIR := $(BUILD)/final
ORFS_WORK := $(BUILD)/orfs
RESULTS   := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN)/base
LOGS      := $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN)/base
REPORTS   := $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN)/base

SIGNOFF_DIR := $(BUILD)/$(DESIGN)

# The layout is built from the line control of the released layouts, and the metal-only change
# of eco/pin_registers.tcl brings its final database to the RTL. The same edit on the synthesized
# netlist gives the netlist that sign-off compares the layout with.
BASE_SRC_DIR     := $(BUILD)/base_src
LINE_CTL_FILE     = $(filter %/line_ctl_pix.sv,$(RTL_FILES))
LAYOUT_RTL_FILES  = $(patsubst $(LINE_CTL_FILE),$(BASE_SRC_DIR)/line_ctl_pix.sv,$(RTL_FILES))
SYNTH_EDIT_DIR   := $(BUILD)/synth_edit
MEND_WORK        := $(BUILD)/mend_orfs
MEND_RESULTS     := $(MEND_WORK)/results/$(PLATFORM)/$(DESIGN)/base
MEND_LOGS        := $(MEND_WORK)/logs/$(PLATFORM)/$(DESIGN)/base

LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# The stock steps of one stage are goals of one call, which must run in order even when make ci
# runs the levels side by side.
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(ORFS_WORK)) \
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) SDC_FILE=$(abspath $(SDC_FILE))
MEND_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(MEND_WORK)) \
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) SDC_FILE=$(abspath $(SDC_FILE))

.PHONY: all synth synth_edit floorplan gpl place cts grt route mend final gds views handoff ci check check_final check_test paths \
	check_mend \
	picture report clean versions FORCE signoff check_scan check_x check_targets check_pins checks_self_test
all: place

synth: $(SYNTH_DIR)/$(DESIGN).odb
floorplan: $(FLOOR_DIR)/$(DESIGN).odb
gpl: $(GPL_DIR)/$(DESIGN).odb
place: $(PLACE_DIR)/$(DESIGN).odb $(PLACE_DIR)/report.txt
cts: $(CTS_DIR)/$(DESIGN).odb $(CTS_DIR)/report.txt
grt: $(GRT_DIR)/$(DESIGN).odb $(GRT_DIR)/report.txt
route: $(ROUTE_DIR)/$(DESIGN).odb
final: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/report.txt
gds: $(FINAL_DIR)/$(DESIGN).gds place cts grt final views check_final

# make ci builds every level's sources first and then runs the levels and the 166.7 MHz grade side
# by side, each in its own build folder
ci: a1_src b0_src b0_166_src
	$(MAKE) --no-print-directory --output-sync=recurse -j 5 ci_part_a0 ci_part_msk16 ci_part_r2 ci_part_b0 \
	  ci_part_b0_166
	python3 scripts/power_units.py --self-test
	python3 scripts/power_candidates.py --self-test
	python3 scripts/power_field.py --self-test

.PHONY: ci_part_a0 ci_part_msk16 ci_part_r2 ci_part_b0 ci_part_b0_166
ci_part_a0: gpl check_test $(BUILD)/mend_placed/$(DESIGN).def
	PLACEMENT=global $(CHECK_LAYOUT) $(GPL_DIR)/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	signoff run signoff/$(DESIGN)_a1.toml --only lock,design,bench --out $(BUILD)/signoff/ci_a1
	LANES=$(LANES) tools/equivalence.sh $(BUILD)/mend_placed/$(DESIGN).def $(BUILD)/equivalence
	signoff run signoff/$(DESIGN).toml --early $(GPL_DIR)/$(DESIGN).def --out $(BUILD)/signoff/early
	scripts/check_desc_pins.sh $(SYNTH_DIR)/$(DESIGN).v
	scripts/check_desc_pins.sh $(SYNTH_DIR)/$(DESIGN).v --selftest
	SIM_EXE=$(SIM_EXE) WORK=$(BUILD)/random_start scripts/random_start.sh design.json
	SIM_EXE=$(SIM_EXE) WORK=$(BUILD)/random_start_self scripts/random_start.sh --self-test design.json
	SIM_EXE=$(SIM_EXE) WORK=$(BUILD)/random_start_a1 scripts/random_start.sh $(A1_DIR)/design.json

ci_part_msk16:
	$(MAKE) --no-print-directory msk16_ci_derivative

ci_part_r2:
	$(MAKE) --no-print-directory r2_ci

ci_part_b0:
	$(MAKE) --no-print-directory b0_ci_b0

ci_part_b0_166:
	$(MAKE) --no-print-directory b0_166_ci_b0_166

# own checks beside the sign-off command
# The top's name and source follow DESIGN and RTL_FILES. Only the derivative sets CHECK_DESIGN_JSON
# and CHECK_XCHECK_TB, and the four-state check takes the project's own files where they are empty.
CHECKS_DIR = $(BUILD)/checks
TOP_ENV    = TOP=$(DESIGN) TOP_FILE=$(filter %/$(DESIGN).sv,$(RTL_FILES))
XCHECK_ENV = SIM_EXE=$(SIM_EXE) DESIGN_JSON=$(CHECK_DESIGN_JSON) XCHECK_TB=$(CHECK_XCHECK_TB) $(TOP_ENV)

check_scan: $(FINAL_DIR)/$(DESIGN).def
	WORK=$(CHECKS_DIR)/scan_shift SCAN_CHAIN_CLOCKS="$(SCAN_CHAIN_CLOCKS)" $(TOP_ENV) \
	scripts/scan_shift.sh $(FINAL_DIR)/$(DESIGN).def

check_x: $(SYNTH_EDIT_DIR)/$(DESIGN).v
	WORK=$(CHECKS_DIR)/xcheck $(XCHECK_ENV) scripts/xcheck.sh $<

check_targets: $(FINAL_DIR)/$(DESIGN).def
	WORK=$(CHECKS_DIR)/targets UTIL_MIN=$(UTIL_MIN) UTIL_MAX=$(UTIL_MAX) $(TOP_ENV) \
	scripts/check_targets.py $(FINAL_DIR)/$(DESIGN).def

# the metal-only change against the layout it starts from: base layers by XOR, and the final
# netlist against the RTL
check_mend: $(BASE_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).gds
	WORK=$(CHECKS_DIR)/mend_xor THREADS=$(THREADS) TOP=$(DESIGN) scripts/base_layer_xor.sh $(BASE_DIR)/$(DESIGN).gds \
	  $(FINAL_DIR)/$(DESIGN).gds
	DESIGN_JSON=$(LEVEL_JSON) LANES=$(LANES) tools/equivalence.sh $(FINAL_DIR)/$(DESIGN).def $(BUILD)/equivalence_mend

check_pins: $(SYNTH_DIR)/$(DESIGN).odb
	$(TOP_ENV) scripts/check_desc_pins.sh $(SYNTH_DIR)/$(DESIGN).v

checks_self_test: $(FINAL_DIR)/$(DESIGN).def $(SYNTH_DIR)/$(DESIGN).odb $(SYNTH_EDIT_DIR)/$(DESIGN).v
	WORK=$(CHECKS_DIR)/scan_shift_self SCAN_CHAIN_CLOCKS="$(SCAN_CHAIN_CLOCKS)" $(TOP_ENV) \
	scripts/scan_shift.sh --self-test $(FINAL_DIR)/$(DESIGN).def
	WORK=$(CHECKS_DIR)/xcheck_self $(XCHECK_ENV) scripts/xcheck.sh --self-test $(SYNTH_EDIT_DIR)/$(DESIGN).v
	WORK=$(CHECKS_DIR)/targets_self $(TOP_ENV) scripts/check_targets.py --self-test $(FINAL_DIR)/$(DESIGN).def
	$(TOP_ENV) scripts/check_desc_pins.sh $(SYNTH_DIR)/$(DESIGN).v --selftest

# The whole sign-off of A0, of A1, of trough_msk16, of its revision 2, of its stepping B0 and of
# B0's 166.7 MHz grade, one at a time, from a clean checkout, then the own checks of all six.
# SIGNOFF_FLAGS takes --release, or --record in a run of its own, and MSK16_SIGNOFF_FLAGS,
# R2_SIGNOFF_FLAGS, B0_SIGNOFF_FLAGS and B0_166_SIGNOFF_FLAGS, which follow it, let a level's
# first run write its record alone. The grade is not released, so it never takes --release.
SIGNOFF_FLAGS ?=
MSK16_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
R2_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
B0_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
B0_166_SIGNOFF_FLAGS ?= $(filter-out --release,$(SIGNOFF_FLAGS))

signoff: gds a1_views
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)
	signoff run signoff/$(DESIGN)_a1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_a1
	$(MAKE) --no-print-directory msk16_signoff_derivative SIGNOFF_FLAGS="$(MSK16_SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory r2_signoff SIGNOFF_FLAGS="$(R2_SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory b0_signoff_b0 SIGNOFF_FLAGS="$(B0_SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory b0_166_signoff_b0_166 SIGNOFF_FLAGS="$(filter-out --release,$(B0_166_SIGNOFF_FLAGS))"
	$(MAKE) --no-print-directory check_scan check_x check_targets check_pins checks_self_test checks_a1 check_mend
	$(MAKE) --no-print-directory msk16_check_mend b0_check_mend b0_166_check_mend
	$(MAKE) --no-print-directory msk16_checks_derivative
	$(MAKE) --no-print-directory r2_checks r2_check_x
	$(MAKE) --no-print-directory b0_checks_b0 b0_compare_views
	$(MAKE) --no-print-directory b0_166_checks_b0_166

# content stamps
# a stamp is rewritten only when the hash of its stage's inputs and settings changes, so a
# stage reruns on new content and never on a new date or folder alone. Each make writes its own
# scratch copy, since the levels of make ci test the same source stamps side by side.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(1) | cut -c1-64; echo '$(foreach v,$(2),$(v)=$($(v)))'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@D): inputs changed"; fi
endef

# odb to def
define export_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_CMD) flow/write_def.tcl > $(dir $(2))write_def.log 2>&1
endef

# one stock stage: the earlier stage's database in, this stage's database, constraints and DEF out
# $(1) stage folder, $(2) earlier folder, $(3) name of the input in the stock flow, $(4) its
# targets, $(5) name of the output, $(6) name of the output constraints if not $(5)
define stage
	rm -f $(RESULTS)/$(5).odb && mkdir -p $(RESULTS)
	cp $(2)/$(DESIGN).odb $(RESULTS)/$(3).odb
	cp $(2)/$(DESIGN).sdc $(RESULTS)/$(3).sdc
	$(ORFS) $(4)
	cp $(RESULTS)/$(5).odb $(1)/$(DESIGN).odb
	cp $(RESULTS)/$(or $(6),$(5)).sdc $(1)/$(DESIGN).sdc
	$(call export_def,$(1)/$(DESIGN).odb,$(1)/$(DESIGN).def)
endef

FLOW_FILES     = tools/flow.mk flow/write_def.tcl
SYNTH_SETTINGS = LANES SYNTH_EFFORT SLOW_LIB_FILES DONT_USE_CELLS ADDITIONAL_LEFS KEEP_INSERT_ENABLE
FLOOR_HOOKS    = $(addprefix flow/,floorplan_util.tcl make_tracks.tcl fastroute.tcl floorplan_edits.tcl \
	scan_replace.tcl ties.tcl macro_place.tcl keepouts.tcl pdn.tcl)
FLOOR_SETTINGS = CORE_SITES CORE_ROWS LANE_CHANNEL BUS_CHANNEL WEST_CHANNEL MACRO_KEEPOUT BACK_KEEPOUT \
	DESC_COLUMN DESC_GAP KEEP_INSERT_ENABLE \
	MACRO_PLACE_HALO REMOVE_ABC_BUFFERS SKIP_REPAIR_TIE_FANOUT
GPL_HOOKS      = $(addprefix flow/,floorplan_util.tcl first_placement.tcl spares.tcl scan_stitch.tcl capture_flops.tcl \
	ties.tcl pins.tcl global_placement_edits.tcl)
GPL_SETTINGS   = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SPARE_PITCH SCAN_CHAINS CAPTURE_AT_PINS \
	SCAN_CHAIN_CLOCKS SCAN_MAX_LENGTH
PLACE_SETTINGS = CORNERS FAST_LIB_FILES CAP_MARGIN SLEW_MARGIN POST_RESIZE_TCL
CTS_HOOKS      = $(addprefix flow/,floorplan_util.tcl clock_entry.tcl clock_balance.tcl post_cts.tcl) \
	$(wildcard $(dir $(SDC_FILE))*.sdc)
CTS_SETTINGS   = CTS_ARGS SRAM_CLOCK_EARLY MACRO_CLOCK_SLEW FLOW_SDC_FILE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
	TNS_END_PERCENT SKIP_CTS_REPAIR_TIMING
GRT_HOOKS      = $(addprefix flow/,fastroute.tcl global_route_layers.tcl)
GRT_SETTINGS   = GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
	MAX_REPAIR_ANTENNAS_ITER_GRT
ROUTE_SETTINGS = FILL_CELLS MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_END_ITERATION OR_SEED
FINAL_SETTINGS = USE_FILL

# synthesis
# the line control of the released layouts, from a level's own: $(1) folder, $(2) the level's file
define released_line_control
$(1)/line_ctl_pix.sv: $(2) eco/pin_registers.patch
	test -n "$(2)"
	rm -rf $$(@D) && mkdir -p $$(@D)/rtl
	cp $(2) $$(@D)/rtl/line_ctl_pix.sv
	patch -R -p1 --no-backup-if-mismatch -d $$(@D) < eco/pin_registers.patch
	mv $$(@D)/rtl/line_ctl_pix.sv $$@ && rmdir $$(@D)/rtl
endef

# the pin register edit on a synthesized netlist: $(1) folder, $(2) the netlist, $(3) its target
define pin_register_edit
$(1)/$(DESIGN).v: $(3) $$(MEND_FILES)
	rm -rf $$(@D) && mkdir -p $$(@D)
	EDIT_ONLY=1 START_VERILOG=$(2) LEF_FILES="$$(LEF_FILES)" OUT_DIR=$$(@D) DESIGN_NAME=$(DESIGN) \
	LIB_FILES="$$(SLOW_LIB_FILES)" $$(PNR_CMD) eco/pin_registers.tcl > $$(@D)/eco.log 2>&1 || \
	  { tail -20 $$(@D)/eco.log; exit 1; }
endef

$(eval $(call released_line_control,$(BASE_SRC_DIR),$(LINE_CTL_FILE)))

$(SYNTH_DIR)/inputs.sha256: $(BASE_SRC_DIR)/line_ctl_pix.sv FORCE
	$(call stamp,$(LAYOUT_RTL_FILES) $(wildcard $(dir $(SDC_FILE))*.sdc) tools/synth.tcl $(FLOW_FILES),$(SYNTH_SETTINGS) LAYOUT_RTL_FILES)

$(SYNTH_DIR)/$(DESIGN).odb: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/reports $(RESULTS)/1_* && mkdir -p $(SYNTH_DIR)/reports $(RESULTS)
	DESIGN_NAME=$(DESIGN) NUM_CORES=$(THREADS) LANES=$(LANES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	KEEP_INSERT_ENABLE=$(KEEP_INSERT_ENABLE) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	RTL_FILES="$(LAYOUT_RTL_FILES)" SDC_FILE=$(SDC_FILE) SDC_DIR=/opt/signoff \
	SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_NETLIST=$(SYNTH_DIR)/$(DESIGN).v \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1
	$(ORFS) do-yosys
	printf 'set sdc_folder %s\nsource %s\n' $(abspath $(dir $(SDC_FILE))) $(abspath $(SDC_FILE)) > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_synth.odb $(SYNTH_DIR)/$(DESIGN).odb
	cp $(RESULTS)/1_synth.sdc $(SYNTH_DIR)/$(DESIGN).sdc
	cp $(LOGS)/1_synth.log $(SYNTH_DIR)/
	$(call export_def,$(SYNTH_DIR)/$(DESIGN).odb,$(SYNTH_DIR)/$(DESIGN).def)

# the synthesized netlist with the pin register edit, which sign-off and the four-state check read
$(eval $(call pin_register_edit,$(SYNTH_EDIT_DIR),$(SYNTH_DIR)/$(DESIGN).v,$(SYNTH_DIR)/$(DESIGN).odb))

synth_edit: $(SYNTH_EDIT_DIR)/$(DESIGN).v

# outline, macros, keep-outs, scan flops, shared ties and power grid
$(FLOOR_DIR)/inputs.sha256: $(SYNTH_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(SYNTH_DIR)/$(DESIGN).odb $(SYNTH_DIR)/$(DESIGN).sdc $(FLOOR_HOOKS) $(FLOW_FILES),$(FLOOR_SETTINGS))

$(FLOOR_DIR)/$(DESIGN).odb: $(FLOOR_DIR)/inputs.sha256
	rm -f $(RESULTS)/2_*
	$(call stage,$(FLOOR_DIR),$(SYNTH_DIR),1_synth,do-floorplan,2_floorplan)
	cp $(LOGS)/2_*.log $(FLOOR_DIR)/

# spares, scan chains, ties by place, pins and global placement
$(GPL_DIR)/inputs.sha256: $(FLOOR_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(FLOOR_DIR)/$(DESIGN).odb $(FLOOR_DIR)/$(DESIGN).sdc $(GPL_HOOKS) $(PIN_TABLE) $(FLOW_FILES),$(GPL_SETTINGS))

$(GPL_DIR)/$(DESIGN).odb: $(GPL_DIR)/inputs.sha256
	rm -f $(RESULTS)/3_*
	$(call stage,$(GPL_DIR),$(FLOOR_DIR),2_floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp,2_floorplan)
	cp $(LOGS)/3_1_*.log $(LOGS)/3_2_*.log $(LOGS)/3_3_*.log $(GPL_DIR)/

# repair and detailed placement
$(PLACE_DIR)/inputs.sha256: $(GPL_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(GPL_DIR)/$(DESIGN).odb $(GPL_DIR)/$(DESIGN).sdc $(FLOW_FILES),$(PLACE_SETTINGS))

$(PLACE_DIR)/$(DESIGN).odb: $(PLACE_DIR)/inputs.sha256
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place* && mkdir -p $(RESULTS)
	cp $(GPL_DIR)/$(DESIGN).sdc $(RESULTS)/2_floorplan.sdc
	$(call stage,$(PLACE_DIR),$(GPL_DIR),3_3_place_gp,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place)
	cp $(LOGS)/3_4_*.log $(LOGS)/3_5_*.log $(PLACE_DIR)/

# clock trees, then setup and hold repair against the propagated clocks
$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(PLACE_DIR)/$(DESIGN).odb $(PLACE_DIR)/$(DESIGN).sdc $(CTS_HOOKS) $(FLOW_FILES),$(CTS_SETTINGS))

$(CTS_DIR)/$(DESIGN).odb: $(CTS_DIR)/inputs.sha256
	rm -f $(RESULTS)/4_*
	$(call stage,$(CTS_DIR),$(PLACE_DIR),3_place,do-4_1_cts do-4_cts,4_cts)
	cp $(LOGS)/4_*.log $(CTS_DIR)/

# global routing with repair on its parasitics
$(GRT_DIR)/inputs.sha256: $(CTS_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(CTS_DIR)/$(DESIGN).odb $(CTS_DIR)/$(DESIGN).sdc $(GRT_HOOKS) $(FLOW_FILES),$(GRT_SETTINGS))

$(GRT_DIR)/$(DESIGN).odb: $(GRT_DIR)/inputs.sha256
	rm -f $(RESULTS)/5_* $(REPORTS)/congestion*.rpt $(GRT_DIR)/congestion*.rpt
	$(call stage,$(GRT_DIR),$(CTS_DIR),4_cts,do-5_1_grt,5_1_grt)
	cp $(LOGS)/5_1_*.log $(GRT_DIR)/
	-cp $(REPORTS)/congestion*.rpt $(GRT_DIR)/

# detailed routing, antenna repair and fill cells
$(ROUTE_DIR)/inputs.sha256: $(GRT_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(GRT_DIR)/$(DESIGN).odb $(GRT_DIR)/$(DESIGN).sdc $(FLOW_FILES),$(ROUTE_SETTINGS))

$(ROUTE_DIR)/$(DESIGN).odb: $(ROUTE_DIR)/inputs.sha256
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route*
	$(call stage,$(ROUTE_DIR),$(GRT_DIR),5_1_grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route)
	cp $(LOGS)/5_2_*.log $(LOGS)/5_3_*.log $(ROUTE_DIR)/
	-cp $(REPORTS)/5_route_drc.rpt $(REPORTS)/drt_antennas.log $(ROUTE_DIR)/

# final report, extraction, DEF, netlist and GDS of the layout before the metal-only change
$(BASE_DIR)/inputs.sha256: $(ROUTE_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(ROUTE_DIR)/$(DESIGN).odb $(ROUTE_DIR)/$(DESIGN).sdc $(FLOW_FILES),$(FINAL_SETTINGS))

$(BASE_DIR)/$(DESIGN).def: $(BASE_DIR)/inputs.sha256
	rm -f $(RESULTS)/6_*
	mkdir -p $(RESULTS)
	cp $(ROUTE_DIR)/$(DESIGN).odb $(RESULTS)/5_route.odb
	cp $(ROUTE_DIR)/$(DESIGN).sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(RESULTS)/6_final.odb $(BASE_DIR)/$(DESIGN).odb
	cp $(RESULTS)/6_final.sdc $(BASE_DIR)/$(DESIGN).sdc
	cp $(RESULTS)/6_final.v $(BASE_DIR)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(BASE_DIR)/$(DESIGN).spef
	cp $(LOGS)/6_*.log $(BASE_DIR)/
	cp $(RESULTS)/6_final.def $@

$(BASE_DIR)/$(DESIGN).gds: $(BASE_DIR)/$(DESIGN).def
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $@
	cp $(LOGS)/6_1_merge.log $(BASE_DIR)/

# the pin registers' reset pins moved to tie nets, and those nets routed again
MEND_FILES = eco/pin_registers.tcl eco/eco_util.tcl flow/fastroute.tcl flow/global_route_layers.tcl

$(MEND_DIR)/inputs.sha256: $(BASE_DIR)/$(DESIGN).def FORCE
	$(call stamp,$(BASE_DIR)/$(DESIGN).odb $(BASE_DIR)/$(DESIGN).sdc $(MEND_FILES) $(wildcard $(dir $(SDC_FILE))*.sdc),)

$(MEND_DIR)/$(DESIGN).odb: $(MEND_DIR)/inputs.sha256
	rm -f $@ && mkdir -p $(MEND_DIR)
	START_ODB=$(BASE_DIR)/$(DESIGN).odb OUT_DIR=$(MEND_DIR) DESIGN_NAME=$(DESIGN) SDC_FILE=$(abspath $(SDC_FILE)) \
	LIB_FILES="$(SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) \
	$(PNR_CMD) eco/pin_registers.tcl > $(MEND_DIR)/eco.log 2>&1 || { tail -20 $(MEND_DIR)/eco.log; exit 1; }

mend: $(MEND_DIR)/$(DESIGN).odb

# final report, extraction, DEF, netlist and GDS of the changed layout, in a work folder of its own
$(FINAL_DIR)/$(DESIGN).def: $(MEND_DIR)/$(DESIGN).odb
	rm -rf $(MEND_RESULTS) $(MEND_LOGS) && mkdir -p $(MEND_RESULTS) $(FINAL_DIR)
	cp $(MEND_DIR)/$(DESIGN).odb $(MEND_RESULTS)/6_1_fill.odb
	cp $(MEND_DIR)/$(DESIGN).sdc $(MEND_RESULTS)/6_1_fill.sdc
	cp $(MEND_DIR)/$(DESIGN).sdc $(MEND_RESULTS)/5_route.sdc
	$(MEND_ORFS) do-6_final.sdc do-6_report
	cp $(MEND_RESULTS)/6_final.odb $(FINAL_DIR)/$(DESIGN).odb
	cp $(MEND_RESULTS)/6_final.sdc $(FINAL_DIR)/$(DESIGN).sdc
	cp $(MEND_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v
	cp $(MEND_RESULTS)/6_final.spef $(FINAL_DIR)/$(DESIGN).spef
	cp $(MEND_LOGS)/6_*.log $(FINAL_DIR)/
	cp $(MEND_RESULTS)/6_final.def $@

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def
	$(MEND_ORFS) do-gds
	cp $(MEND_RESULTS)/6_final.gds $@
	cp $(MEND_LOGS)/6_1_merge.log $(FINAL_DIR)/

# the edit alone on the placed database, whose netlist make ci proves equal to the RTL
$(BUILD)/mend_placed/$(DESIGN).def: $(GPL_DIR)/$(DESIGN).odb $(MEND_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	EDIT_ONLY=1 START_ODB=$(GPL_DIR)/$(DESIGN).odb OUT_DIR=$(@D) DESIGN_NAME=$(DESIGN) \
	LIB_FILES="$(SLOW_LIB_FILES)" $(PNR_CMD) eco/pin_registers.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }

# views at the paths that sign-off reads
views: $(SIGNOFF_DIR)/synth.v $(SIGNOFF_DIR)/final.def $(SIGNOFF_DIR)/final.gds

$(SIGNOFF_DIR)/synth.v: $(SYNTH_EDIT_DIR)/$(DESIGN).v
	mkdir -p $(@D) && cp $< $@

$(SIGNOFF_DIR)/final.def: $(FINAL_DIR)/$(DESIGN).def
	mkdir -p $(@D) && cp $< $@

$(SIGNOFF_DIR)/final.gds: $(FINAL_DIR)/$(DESIGN).gds
	mkdir -p $(@D) && cp $< $@

# run records
$(PLACE_DIR)/report.txt $(CTS_DIR)/report.txt $(GRT_DIR)/report.txt: %/report.txt: %/$(DESIGN).odb flow/report.tcl
	ODB_FILE=$*/$(DESIGN).odb SDC_FILE=$*/$(DESIGN).sdc STAGE=$(notdir $*) \
	LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_CMD) flow/report.tcl > $@.log 2>&1
	awk '/ cells$$/ { total = $$1; area = $$2 } / RM_IHPSG13/ { macros += $$1; macro_area += $$2 } \
	  / sg13g2_(buf|dlygate)/ { buffers += $$1; buffer_area += $$2 } \
	  END { printf "== synthesis\n%-28s %12d %14.0f\n%-28s %12d %14.0f\n\n", \
	    "cells", total - macros, area - macro_area, "without buffers", \
	    total - macros - buffers, area - macro_area - buffer_area }' $(SYNTH_DIR)/reports/cells.txt > $@
	grep -v '^\[' $@.log | sed -n '/^== run record/,$$p' >> $@
	cat $@

$(FINAL_DIR)/report.txt: $(FINAL_DIR)/$(DESIGN).def flow/report.tcl
	ODB_FILE=$(FINAL_DIR)/$(DESIGN).odb SDC_FILE=$(FINAL_DIR)/$(DESIGN).sdc STAGE=final \
	SPEF_FILE=$(FINAL_DIR)/$(DESIGN).spef LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_CMD) flow/report.tcl > $@.log 2>&1
	grep -v '^\[' $@.log | sed -n '/^== run record/,$$p' > $@
	cat $@

report: $(PLACE_DIR)/report.txt

# placed timing in the functional mode, and the macros' read paths
$(PLACE_DIR)/paths.txt: $(PLACE_DIR)/$(DESIGN).odb flow/placed_paths.tcl
	ODB_FILE=$(PLACE_DIR)/$(DESIGN).odb SDC_FILE=$(dir $(SDC_FILE))func.sdc LIB_FILES="$(SLOW_LIB_FILES)" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_CMD) flow/placed_paths.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	grep -v '^\[' $@.log | sed -n '/^== worst/,$$p' > $@
	cat $@

paths: $(PLACE_DIR)/paths.txt

# pictures
picture: doc/placement.png doc/layout.png runs/layout_routed.png

doc/placement.png: $(PLACE_DIR)/$(DESIGN).odb flow/placement_image.tcl
	DEF_FILE=$(PLACE_DIR)/$(DESIGN).def IMAGE_FILE=$@ LEF_FILES="$(LEF_FILES)" \
	$(VIEW_CMD) flow/placement_image.tcl > $(PLACE_DIR)/placement_image.log 2>&1
	ls -l $@

doc/layout.png: $(FINAL_DIR)/$(DESIGN).def flow/floorplan_image.py
	DEF_FILE=$(FINAL_DIR)/$(DESIGN).def IMAGE_FILE=$@ LEF_FILES="$(LEF_FILES)" \
	$(KLAYOUT_EXE) -zz -r flow/floorplan_image.py > $(FINAL_DIR)/floorplan_image.log 2>&1
	ls -l $@
	test $$(stat -c %s $@) -lt 307200

runs/layout_routed.png: $(FINAL_DIR)/$(DESIGN).def flow/layout_image.tcl
	DEF_FILE=$(FINAL_DIR)/$(DESIGN).def IMAGE_FILE=$@ LEF_FILES="$(LEF_FILES)" \
	$(VIEW_CMD) flow/layout_image.tcl > $(FINAL_DIR)/layout_image.log 2>&1
	ls -l $@
	test $$(stat -c %s $@) -lt 307200

# layout checks against the floorplan and scan targets
CHECK_LAYOUT = LEF_FILES="$(LEF_FILES)" VIEWER_EXE=$(VIEWER_EXE) scripts/check_layout.sh

check: $(PLACE_DIR)/$(DESIGN).odb
	PLACEMENT=detailed $(CHECK_LAYOUT) $(PLACE_DIR)/$(DESIGN).def

check_final: $(FINAL_DIR)/$(DESIGN).def
	PLACEMENT=detailed $(CHECK_LAYOUT) $(FINAL_DIR)/$(DESIGN).def

check_test: $(GPL_DIR)/$(DESIGN).odb
	PLACEMENT=global $(CHECK_LAYOUT) --self-test $(GPL_DIR)/$(DESIGN).def

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOOR_DIR) $(GPL_DIR) $(PLACE_DIR) $(CTS_DIR) $(GRT_DIR) $(ROUTE_DIR) \
	  $(BASE_DIR) $(MEND_DIR) $(FINAL_DIR) $(SIGNOFF_DIR) $(ORFS_WORK) $(MEND_WORK) $(BASE_SRC_DIR) \
	  $(SYNTH_EDIT_DIR) $(BUILD)/mend_placed

FORCE:

# hand-off views of both revisions, and the A1 stepping
include flow/handoff.mk
include eco/a1.mk
include msk16/msk16.mk
include msk16/r2/r2.mk
include msk16/b0/b0.mk
include msk16/b0_166/grade.mk
