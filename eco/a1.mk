# A1 stepping: A0's sources with the ECO patches, a synthesis of the patched RTL for the
# equivalence checks, and the metal-only change on A0's final database

A1_DIR      := $(BUILD)/a1
A1_SRC      := $(A1_DIR)/src
A1_SYNTH    := $(A1_DIR)/synth
A1_ECO      := $(A1_DIR)/eco
A1_FINAL    := $(A1_DIR)/final
A1_WORK     := $(A1_DIR)/orfs
A1_RESULTS  := $(A1_WORK)/results/$(PLATFORM)/$(DESIGN)/base
A1_LOGS     := $(A1_WORK)/logs/$(PLATFORM)/$(DESIGN)/base
A1_SIGNOFF  := $(BUILD)/$(DESIGN)_a1

# change 1 first, since change 2 takes its offered crossing
A1_PATCHES  := eco/drop_off_raster.patch eco/sorter_overflow.patch
A1_STEPS    ?= change1 change2
A1_SOURCES   = $(shell git ls-files rtl tb model tests constraints design.json 2>/dev/null || \
	find rtl tb model tests constraints design.json -type f)
A1_SDC       = $(A1_SRC)/constraints/trough_msk.sdc
A1_RTL_FILES = $(addprefix $(A1_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

A1_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(A1_WORK)) \
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) SDC_FILE=$(abspath $(A1_SDC))

.PHONY: a1 a1_src a1_synth a1_eco a1_views a1_report

a1: a1_views

# patched copy of the sources. Every level's bench takes its read-to-overflow depth from the
# specification's table, so the table and its reader are inputs too.
DEPTH_FILES := doc/plan.rst scripts/overflow_depth.py

$(A1_DIR)/src.sha256: FORCE
	$(call stamp,$(A1_SOURCES) $(A1_PATCHES) eco/a1_design.py $(DEPTH_FILES),A1_PATCHES)

$(A1_DIR)/design.json: $(A1_DIR)/src.sha256
	rm -rf $(A1_SRC) && mkdir -p $(A1_SRC)
	cp -a --parents $(A1_SOURCES) $(A1_SRC)/
	for patch in $(A1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(A1_SRC) < $$patch || exit 1; \
	done
	python3 eco/a1_design.py $(A1_SRC)/design.json $(A1_SRC) trough_msk_a1 > $@.new
	mv $@.new $@

a1_src: $(A1_DIR)/design.json

# synthesis of the patched RTL with the line control of the released layouts, and the pin
# register edit on it, the reference that sign-off compares A1 with
A1_LINE_CTL   = $(A1_SRC)/rtl/line_ctl_pix.sv
A1_SYNTH_RTL  = $(patsubst $(A1_LINE_CTL),$(A1_DIR)/base_src/line_ctl_pix.sv,$(A1_RTL_FILES))

$(A1_LINE_CTL): $(A1_DIR)/design.json ;
$(eval $(call released_line_control,$(A1_DIR)/base_src,$(A1_LINE_CTL)))

$(A1_SYNTH)/inputs.sha256: $(A1_DIR)/design.json $(A1_DIR)/base_src/line_ctl_pix.sv FORCE
	$(call stamp,$(A1_DIR)/design.json $(A1_SYNTH_RTL) $(wildcard $(A1_SRC)/constraints/*.sdc) tools/synth.tcl,$(SYNTH_SETTINGS))

$(A1_SYNTH)/$(DESIGN).v: SYNTH_RECORD = $(A1_SYNTH)/run.json
$(A1_SYNTH)/$(DESIGN).v: $(A1_SYNTH)/inputs.sha256
	rm -rf $(A1_SYNTH)/reports && mkdir -p $(A1_SYNTH)/reports
	DESIGN_NAME=$(DESIGN) NUM_CORES=$(THREADS) LANES=$(LANES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	RTL_FILES="$(A1_SYNTH_RTL)" SDC_FILE=$(A1_SDC) SDC_DIR=/opt/signoff \
	SYNTH_REPORTS=$(A1_SYNTH)/reports SYNTH_NETLIST=$@ \
	$(SYNTH_CMD) > $(A1_SYNTH)/synth.log 2>&1

$(eval $(call pin_register_edit,$(A1_DIR)/synth_edit,$(A1_SYNTH)/$(DESIGN).v,$(A1_SYNTH)/$(DESIGN).v))

a1_synth: $(A1_DIR)/synth_edit/$(DESIGN).v

# spare cells connected and their nets routed again on A0's final database
ECO_FILES = eco/eco.tcl eco/eco_util.tcl eco/drop_off_raster.tcl eco/sorter_overflow.tcl \
	flow/fastroute.tcl flow/global_route_layers.tcl

$(A1_ECO)/inputs.sha256: $(FINAL_DIR)/$(DESIGN).def $(A1_DIR)/design.json FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).odb $(ECO_FILES) $(wildcard $(A1_SRC)/constraints/*.sdc),A1_STEPS)

$(A1_ECO)/$(DESIGN).odb: $(A1_ECO)/inputs.sha256
	rm -f $@ && mkdir -p $(A1_ECO)
	START_ODB=$(FINAL_DIR)/$(DESIGN).odb OUT_DIR=$(A1_ECO) STEPS="$(A1_STEPS)" SDC_FILE=$(A1_SDC) \
	LIB_FILES="$(SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) \
	$(PNR_CMD) eco/eco.tcl > $(A1_ECO)/eco.log 2>&1 || { tail -20 $(A1_ECO)/eco.log; exit 1; }

a1_eco: $(A1_ECO)/$(DESIGN).odb

# extraction, DEF, netlist and GDS by the stock final steps, in a work folder of A1's own
$(A1_FINAL)/$(DESIGN).def: $(A1_ECO)/$(DESIGN).odb
	rm -rf $(A1_RESULTS) $(A1_LOGS) && mkdir -p $(A1_RESULTS) $(A1_FINAL)
	cp $(A1_ECO)/$(DESIGN).odb $(A1_RESULTS)/6_1_fill.odb
	cp $(A1_ECO)/$(DESIGN).sdc $(A1_RESULTS)/6_1_fill.sdc
	cp $(A1_ECO)/$(DESIGN).sdc $(A1_RESULTS)/5_route.sdc
	$(A1_ORFS) do-6_final.sdc do-6_report
	cp $(A1_RESULTS)/6_final.odb $(A1_FINAL)/$(DESIGN).odb
	cp $(A1_RESULTS)/6_final.sdc $(A1_FINAL)/$(DESIGN).sdc
	cp $(A1_RESULTS)/6_final.v $(A1_FINAL)/$(DESIGN).v
	cp $(A1_RESULTS)/6_final.spef $(A1_FINAL)/$(DESIGN).spef
	cp $(A1_LOGS)/6_*.log $(A1_FINAL)/
	cp $(A1_RESULTS)/6_final.def $@

$(A1_FINAL)/$(DESIGN).gds: $(A1_FINAL)/$(DESIGN).def
	$(A1_ORFS) do-gds
	cp $(A1_RESULTS)/6_final.gds $@
	cp $(A1_LOGS)/6_1_merge.log $(A1_FINAL)/

# views at the paths that A1's sign-off reads, with A0's final layout as the start of its frozen check
a1_views: views $(A1_SIGNOFF)/synth.v $(A1_SIGNOFF)/final.def $(A1_SIGNOFF)/final.gds

$(A1_SIGNOFF)/synth.v: $(A1_DIR)/synth_edit/$(DESIGN).v
	mkdir -p $(@D) && cp $< $@

$(A1_SIGNOFF)/final.def: $(A1_FINAL)/$(DESIGN).def
	mkdir -p $(@D) && cp $< $@

$(A1_SIGNOFF)/final.gds: $(A1_FINAL)/$(DESIGN).gds
	mkdir -p $(@D) && cp $< $@

# run record of A1's final layout, as for A0
$(A1_FINAL)/report.txt: $(A1_FINAL)/$(DESIGN).def flow/report.tcl
	ODB_FILE=$(A1_FINAL)/$(DESIGN).odb SDC_FILE=$(A1_FINAL)/$(DESIGN).sdc STAGE=final \
	SPEF_FILE=$(A1_FINAL)/$(DESIGN).spef LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_CMD) flow/report.tcl > $@.log 2>&1
	grep -v '^\[' $@.log | sed -n '/^== run record/,$$p' > $@
	cat $@

# endpoints that the changes touch, before (A0) and after (A1), one corner a session, with the
# hand-off extraction at the corner's RC (max RC with the slow cells, min RC with the fast)
define endpoints
$(A1_DIR)/endpoints_$(1)_$(2).txt: $(3)/$(DESIGN).def $(HANDOFF_DIR)/$(1)/$(DESIGN)_$(5).spef eco/endpoints.tcl
	mkdir -p $$(@D)
	ODB_FILE=$(3)/$(DESIGN).odb SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(DESIGN)_$(5).spef SDC_FILE=$(4)/func.sdc \
	CORNER=$(2) LIB_FILES="$(6)" $$(PNR_CMD) eco/endpoints.tcl > $$@.log 2>&1
	grep -v '^\[\|^read \|^generated-by\|^wrote ' $$@.log > $$@
endef

$(eval $(call endpoints,a0,slow,$(FINAL_DIR),constraints,rcmax,$(SLOW_LIB_FILES)))
$(eval $(call endpoints,a0,fast,$(FINAL_DIR),constraints,rcmin,$(FAST_LIB_FILES)))
$(eval $(call endpoints,a1,slow,$(A1_FINAL),$(A1_SRC)/constraints,rcmax,$(SLOW_LIB_FILES)))
$(eval $(call endpoints,a1,fast,$(A1_FINAL),$(A1_SRC)/constraints,rcmin,$(FAST_LIB_FILES)))

a1_report: $(A1_FINAL)/report.txt $(foreach stepping,a0 a1,$(foreach corner,slow fast,$(A1_DIR)/endpoints_$(stepping)_$(corner).txt))
	paste $(A1_DIR)/endpoints_a0_slow.txt $(A1_DIR)/endpoints_a1_slow.txt
	paste $(A1_DIR)/endpoints_a0_fast.txt $(A1_DIR)/endpoints_a1_fast.txt

# A1 against A0: the base layers of the merged GDS, and the cells that change 1 reached
# (A1_ECO and A1_FINAL as eco/a1.mk sets them; FINAL_DIR holds A0's final layout)
.PHONY: check_a1_base check_a1_change1 checks_a1_self_test check_a1_scan check_a1_equivalence checks_a1

check_a1_base: $(FINAL_DIR)/$(DESIGN).gds $(A1_FINAL)/$(DESIGN).gds
	WORK=$(CHECKS_DIR)/base_layer_xor THREADS=$(THREADS) \
	scripts/base_layer_xor.sh $(FINAL_DIR)/$(DESIGN).gds $(A1_FINAL)/$(DESIGN).gds

check_a1_change1: $(FINAL_DIR)/$(DESIGN).def $(A1_ECO)/$(DESIGN).odb
	WORK=$(CHECKS_DIR)/change1_gates LEF_FILES="$(LEF_FILES)" VIEWER_EXE=$(VIEWER_EXE) \
	scripts/check_change1_gates.sh $(FINAL_DIR)/$(DESIGN).def $(A1_ECO)/after_change1.def

checks_a1_self_test: $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).def
	WORK=$(CHECKS_DIR)/base_layer_xor_self THREADS=$(THREADS) \
	scripts/base_layer_xor.sh --self-test $(FINAL_DIR)/$(DESIGN).gds
	WORK=$(CHECKS_DIR)/change1_gates_self LEF_FILES="$(LEF_FILES)" VIEWER_EXE=$(VIEWER_EXE) \
	scripts/check_change1_gates.sh --self-test $(FINAL_DIR)/$(DESIGN).def

# scan shift through every chain of the A1 netlist, and A1's final netlist proved equal to the patched RTL
check_a1_scan: $(A1_FINAL)/$(DESIGN).def
	WORK=$(CHECKS_DIR)/scan_shift_a1 SCAN_CHAIN_CLOCKS="$(SCAN_CHAIN_CLOCKS)" \
	scripts/scan_shift.sh $(A1_FINAL)/$(DESIGN).def

check_a1_equivalence: $(A1_FINAL)/$(DESIGN).def
	DESIGN_JSON=$(A1_DIR)/design.json LANES=$(LANES) tools/equivalence.sh $(A1_FINAL)/$(DESIGN).def \
	  $(BUILD)/equivalence_a1

checks_a1: check_a1_base check_a1_change1 check_a1_scan check_a1_equivalence checks_a1_self_test
