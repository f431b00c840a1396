include tools/flow.mk
include flow/config.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)

DESIGN    := trough_msk
LANES     ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SYNTH_DIR := build/synth
FLOOR_DIR := build/floorplan
GPL_DIR   := build/gpl
PLACE_DIR := build/place
ORFS_WORK := build/orfs
RESULTS   := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN)/base
LOGS      := $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN)/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) SDC_FILE=$(abspath $(SDC_FILE))

.PHONY: all synth floorplan gpl place ci check check_test picture report clean versions FORCE
all: place

synth: $(SYNTH_DIR)/$(DESIGN).odb
floorplan: $(FLOOR_DIR)/$(DESIGN).odb
gpl: $(GPL_DIR)/$(DESIGN).odb
place: $(PLACE_DIR)/$(DESIGN).odb $(PLACE_DIR)/report.txt
ci: gpl check_test
	PLACEMENT=global $(CHECK_LAYOUT) $(GPL_DIR)/$(DESIGN).def

# content stamps
# a stamp is rewritten only when the hash of its stage's inputs changes, so a stage reruns
# on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

FLOW_FILES  = flow/config.mk tools/flow.mk Makefile flow/write_def.tcl
FLOOR_HOOKS = $(addprefix flow/,floorplan_util.tcl make_tracks.tcl fastroute.tcl scan_replace.tcl \
	macro_place.tcl keepouts.tcl pdn.tcl)
GPL_HOOKS   = $(addprefix flow/,floorplan_util.tcl first_placement.tcl spares.tcl scan_stitch.tcl pins.tcl)

# odb to def
define export_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_CMD) flow/write_def.tcl > $(dir $(2))write_def.log 2>&1
endef

# synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard $(dir $(SDC_FILE))*.sdc) tools/synth.tcl $(FLOW_FILES),$(LANES) $(SYNTH_EFFORT) $(RTL_FILES))

$(SYNTH_DIR)/$(DESIGN).odb: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/reports $(RESULTS)/1_* && mkdir -p $(SYNTH_DIR)/reports $(RESULTS)
	DESIGN_NAME=$(DESIGN) NUM_CORES=$(THREADS) LANES=$(LANES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) SDC_DIR=/opt/signoff \
	SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_NETLIST=$(SYNTH_DIR)/$(DESIGN).v \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1
	$(ORFS) do-yosys
	printf 'set sdc_folder %s\nsource %s\n' $(abspath $(dir $(SDC_FILE))) $(abspath $(SDC_FILE)) > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_synth.odb $(SYNTH_DIR)/$(DESIGN).odb
	cp $(RESULTS)/1_synth.sdc $(SYNTH_DIR)/$(DESIGN).sdc
	cp $(LOGS)/1_synth.log $(SYNTH_DIR)/
	$(call export_def,$(SYNTH_DIR)/$(DESIGN).odb,$(SYNTH_DIR)/$(DESIGN).def)

# outline, macros, keep-outs, scan flops and power grid
$(FLOOR_DIR)/inputs.sha256: $(SYNTH_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(SYNTH_DIR)/$(DESIGN).odb $(SYNTH_DIR)/$(DESIGN).sdc $(FLOOR_HOOKS) $(FLOW_FILES),$(CORE_SITES) $(CORE_ROWS))

$(FLOOR_DIR)/$(DESIGN).odb: $(FLOOR_DIR)/inputs.sha256
	rm -f $(RESULTS)/2_* && mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN).odb $(RESULTS)/1_synth.odb
	cp $(SYNTH_DIR)/$(DESIGN).sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(FLOOR_DIR)/$(DESIGN).odb
	cp $(RESULTS)/2_floorplan.sdc $(FLOOR_DIR)/$(DESIGN).sdc
	cp $(LOGS)/2_*.log $(FLOOR_DIR)/
	$(call export_def,$(FLOOR_DIR)/$(DESIGN).odb,$(FLOOR_DIR)/$(DESIGN).def)

# spares, scan chains, pins and global placement
$(GPL_DIR)/inputs.sha256: $(FLOOR_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(FLOOR_DIR)/$(DESIGN).odb $(FLOOR_DIR)/$(DESIGN).sdc $(GPL_HOOKS) $(FLOW_FILES),)

$(GPL_DIR)/$(DESIGN).odb: $(GPL_DIR)/inputs.sha256
	rm -f $(RESULTS)/3_* && mkdir -p $(RESULTS)
	cp $(FLOOR_DIR)/$(DESIGN).odb $(RESULTS)/2_floorplan.odb
	cp $(FLOOR_DIR)/$(DESIGN).sdc $(RESULTS)/2_floorplan.sdc
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(GPL_DIR)/$(DESIGN).odb
	cp $(FLOOR_DIR)/$(DESIGN).sdc $(GPL_DIR)/$(DESIGN).sdc
	cp $(LOGS)/3_1_*.log $(LOGS)/3_2_*.log $(LOGS)/3_3_*.log $(GPL_DIR)/
	$(call export_def,$(GPL_DIR)/$(DESIGN).odb,$(GPL_DIR)/$(DESIGN).def)

# repair and detailed placement
$(PLACE_DIR)/inputs.sha256: $(GPL_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(GPL_DIR)/$(DESIGN).odb $(GPL_DIR)/$(DESIGN).sdc $(FLOW_FILES),)

$(PLACE_DIR)/$(DESIGN).odb: $(PLACE_DIR)/inputs.sha256
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place* && mkdir -p $(RESULTS)
	cp $(GPL_DIR)/$(DESIGN).odb $(RESULTS)/3_3_place_gp.odb
	cp $(GPL_DIR)/$(DESIGN).sdc $(RESULTS)/2_floorplan.sdc
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $(PLACE_DIR)/$(DESIGN).odb
	cp $(RESULTS)/3_place.sdc $(PLACE_DIR)/$(DESIGN).sdc
	cp $(LOGS)/3_4_*.log $(LOGS)/3_5_*.log $(PLACE_DIR)/
	$(call export_def,$(PLACE_DIR)/$(DESIGN).odb,$(PLACE_DIR)/$(DESIGN).def)

# run record
$(PLACE_DIR)/report.txt: $(PLACE_DIR)/$(DESIGN).odb flow/report.tcl
	ODB_FILE=$(PLACE_DIR)/$(DESIGN).odb SDC_FILE=$(PLACE_DIR)/$(DESIGN).sdc \
	LIB_FILES="$(SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_CMD) flow/report.tcl > $@.log 2>&1
	awk '/ cells$$/ { total = $$1; area = $$2 } / RM_IHPSG13/ { macros += $$1; macro_area += $$2 } \
	  / sg13g2_(buf|dlygate)/ { buffers += $$1; buffer_area += $$2 } \
	  END { printf "== synthesis\n%-28s %12d %14.0f\n%-28s %12d %14.0f\n\n", \
	    "cells", total - macros, area - macro_area, "without buffers", \
	    total - macros - buffers, area - macro_area - buffer_area }' $(SYNTH_DIR)/reports/cells.txt > $@
	grep -v '^\[' $@.log | sed -n '/^== run record/,$$p' >> $@
	cat $@

report: $(PLACE_DIR)/report.txt

picture: doc/placement.png

doc/placement.png: $(PLACE_DIR)/$(DESIGN).odb flow/placement_image.tcl
	DEF_FILE=$(PLACE_DIR)/$(DESIGN).def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	$(VIEW_CMD) flow/placement_image.tcl > $(PLACE_DIR)/placement_image.log 2>&1
	ls -l $@

# layout checks against the floorplan and scan targets
CHECK_LAYOUT = LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	VIEWER_EXE=$(VIEWER_EXE) scripts/check_layout.sh

check: $(PLACE_DIR)/$(DESIGN).odb
	PLACEMENT=detailed $(CHECK_LAYOUT) $(PLACE_DIR)/$(DESIGN).def

check_test: $(GPL_DIR)/$(DESIGN).odb
	PLACEMENT=global $(CHECK_LAYOUT) --self-test $(GPL_DIR)/$(DESIGN).def

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOOR_DIR) $(GPL_DIR) $(PLACE_DIR) $(ORFS_WORK)

FORCE:
