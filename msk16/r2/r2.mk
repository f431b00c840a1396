# trough_msk16 revision 2: the derivative's sources with the options patch, and a metal-only
# change of the derivative's final layout, as A1 is of A0

# the derivative's own sub-make (DESIGN = trough_msk16) builds the layout, in a folder beside its own
ifeq ($(DESIGN),trough_msk16)
R2_DIR     := $(BUILD)_r2
else
R2_DIR     := $(MSK16_DIR)_r2
endif
R2_SRC     := $(R2_DIR)/src
R2_PATCHES := msk16/r2/options.patch msk16/r2/options_bench.patch
R2_RTL      = $(shell $(MSK16_FILES) $(R2_DIR)/design.json)
R2_SDC      = $(abspath $(R2_SRC))/constraints/trough_msk.sdc

.PHONY: r2_src

# patched copy of the derivative's sources
$(R2_DIR)/src.sha256: $(MSK16_DIR)/design.json FORCE
	$(call stamp,$(MSK16_DIR)/src.sha256 $(R2_PATCHES) msk16/r2/derive.py,R2_PATCHES)

$(R2_DIR)/design.json: $(R2_DIR)/src.sha256
	rm -rf $(R2_SRC) && mkdir -p $(R2_DIR)
	cp -a $(MSK16_SRC) $(R2_SRC)
	for patch in $(R2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(R2_SRC) < $$patch || exit 1; \
	done
	cd $(R2_SRC) && python3 model/make_cases.py > /dev/null
	python3 msk16/r2/derive.py $(MSK16_DIR)/design.json $(MSK16_SRC) $(R2_SRC) trough_msk16_r2 > $@.new
	mv $@.new $@

r2_src: $(R2_DIR)/design.json

# every other revision 2 target runs in the derivative's sub-make: make r2_eco, r2_views and so on
ifeq ($(DESIGN),trough_msk)
r2_%: $(R2_DIR)/design.json FORCE
	$(MAKE) --no-print-directory msk16_r2_$*
endif

ifeq ($(DESIGN),trough_msk16)

R2_SYNTH   := $(R2_DIR)/synth
R2_ECO     := $(R2_DIR)/eco
R2_FINAL   := $(R2_DIR)/final
R2_WORK    := $(R2_DIR)/orfs
R2_RESULTS := $(R2_WORK)/results/$(PLATFORM)/$(DESIGN)/base
R2_LOGS    := $(R2_WORK)/logs/$(PLATFORM)/$(DESIGN)/base
R2_VIEWS   := $(R2_DIR)/$(DESIGN)

R2_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(R2_WORK)) \
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) SDC_FILE=$(R2_SDC)

.PHONY: r2_synth r2_eco r2_final r2_views

# synthesis of the patched RTL with the line control of the released layouts, and the pin
# register edit on it, the reference that sign-off compares revision 2 with
R2_LINE_CTL   = $(R2_SRC)/rtl/line_ctl_pix.sv
R2_SYNTH_RTL  = $(patsubst $(R2_LINE_CTL),$(R2_DIR)/base_src/line_ctl_pix.sv,$(R2_RTL))

$(R2_LINE_CTL): $(R2_DIR)/design.json ;
$(eval $(call released_line_control,$(R2_DIR)/base_src,$(R2_LINE_CTL)))

$(R2_SYNTH)/inputs.sha256: $(R2_DIR)/design.json $(R2_DIR)/base_src/line_ctl_pix.sv FORCE
	$(call stamp,$(R2_DIR)/design.json $(R2_SYNTH_RTL) $(wildcard $(R2_SRC)/constraints/*.sdc) tools/synth.tcl,$(SYNTH_SETTINGS))

$(R2_SYNTH)/$(DESIGN).v: SYNTH_RECORD = $(R2_SYNTH)/run.json
$(R2_SYNTH)/$(DESIGN).v: $(R2_SYNTH)/inputs.sha256
	rm -rf $(R2_SYNTH)/reports && mkdir -p $(R2_SYNTH)/reports
	DESIGN_NAME=$(DESIGN) NUM_CORES=$(THREADS) LANES=$(LANES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	KEEP_INSERT_ENABLE=$(KEEP_INSERT_ENABLE) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	RTL_FILES="$(R2_SYNTH_RTL)" SDC_FILE=$(R2_SDC) SDC_DIR=/opt/signoff \
	SYNTH_REPORTS=$(R2_SYNTH)/reports SYNTH_NETLIST=$@ \
	$(SYNTH_CMD) > $(R2_SYNTH)/synth.log 2>&1

$(eval $(call pin_register_edit,$(R2_DIR)/synth_edit,$(R2_SYNTH)/$(DESIGN).v,$(R2_SYNTH)/$(DESIGN).v))

r2_synth: $(R2_DIR)/synth_edit/$(DESIGN).v

# nets and pins that the edit joins, found by their function in the final netlist
$(R2_ECO)/found.tcl: $(FINAL_DIR)/$(DESIGN).def msk16/r2/find_nets.py
	mkdir -p $(@D)
	python3 msk16/r2/find_nets.py $(FINAL_DIR)/$(DESIGN).v $(firstword $(SLOW_LIB_FILES)) $@.new > $(@D)/found.log
	mv $@.new $@

# spare cells connected and their nets routed again on the derivative's final database
R2_ECO_FILES = msk16/r2/eco.tcl msk16/r2/options.tcl eco/eco_util.tcl flow/fastroute.tcl flow/global_route_layers.tcl

$(R2_ECO)/inputs.sha256: $(FINAL_DIR)/$(DESIGN).def $(R2_ECO)/found.tcl $(R2_DIR)/design.json FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).odb $(R2_ECO)/found.tcl $(R2_ECO_FILES) $(wildcard $(R2_SRC)/constraints/*.sdc),)

$(R2_ECO)/$(DESIGN).odb: $(R2_ECO)/inputs.sha256
	rm -f $@
	START_ODB=$(FINAL_DIR)/$(DESIGN).odb FOUND_TCL=$(R2_ECO)/found.tcl OUT_DIR=$(R2_ECO) SDC_FILE=$(R2_SDC) \
	LIB_FILES="$(SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) \
	$(PNR_CMD) msk16/r2/eco.tcl > $(R2_ECO)/eco.log 2>&1 || { tail -20 $(R2_ECO)/eco.log; exit 1; }

r2_eco: $(R2_ECO)/$(DESIGN).odb

# extraction, DEF, netlist and GDS by the stock final steps, in a work folder of its own
$(R2_FINAL)/$(DESIGN).def: $(R2_ECO)/$(DESIGN).odb
	rm -rf $(R2_RESULTS) $(R2_LOGS) && mkdir -p $(R2_RESULTS) $(R2_FINAL)
	cp $(R2_ECO)/$(DESIGN).odb $(R2_RESULTS)/6_1_fill.odb
	cp $(R2_ECO)/$(DESIGN).sdc $(R2_RESULTS)/6_1_fill.sdc
	cp $(R2_ECO)/$(DESIGN).sdc $(R2_RESULTS)/5_route.sdc
	$(R2_ORFS) do-6_final.sdc do-6_report
	cp $(R2_RESULTS)/6_final.odb $(R2_FINAL)/$(DESIGN).odb
	cp $(R2_RESULTS)/6_final.sdc $(R2_FINAL)/$(DESIGN).sdc
	cp $(R2_RESULTS)/6_final.v $(R2_FINAL)/$(DESIGN).v
	cp $(R2_RESULTS)/6_final.spef $(R2_FINAL)/$(DESIGN).spef
	cp $(R2_LOGS)/6_*.log $(R2_FINAL)/
	cp $(R2_RESULTS)/6_final.def $@

$(R2_FINAL)/$(DESIGN).gds: $(R2_FINAL)/$(DESIGN).def
	$(R2_ORFS) do-gds
	cp $(R2_RESULTS)/6_final.gds $@
	cp $(R2_LOGS)/6_1_merge.log $(R2_FINAL)/

r2_final: $(R2_FINAL)/$(DESIGN).gds

# views at the paths that revision 2's sign-off reads; the derivative's own views are the start
# of its frozen check
r2_views: views $(R2_VIEWS)/synth.v $(R2_VIEWS)/final.def $(R2_VIEWS)/final.gds

$(R2_VIEWS)/synth.v: $(R2_DIR)/synth_edit/$(DESIGN).v
	mkdir -p $(@D) && cp $< $@

$(R2_VIEWS)/final.def: $(R2_FINAL)/$(DESIGN).def
	mkdir -p $(@D) && cp $< $@

$(R2_VIEWS)/final.gds: $(R2_FINAL)/$(DESIGN).gds
	mkdir -p $(@D) && cp $< $@

# run record of the final layout, as for the derivative
$(R2_FINAL)/report.txt: $(R2_FINAL)/$(DESIGN).def flow/report.tcl
	ODB_FILE=$(R2_FINAL)/$(DESIGN).odb SDC_FILE=$(R2_FINAL)/$(DESIGN).sdc STAGE=final \
	SPEF_FILE=$(R2_FINAL)/$(DESIGN).spef LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_CMD) flow/report.tcl > $@.log 2>&1
	grep -v '^\[' $@.log | sed -n '/^== run record/,$$p' > $@
	cat $@

# hand-off views by the derivative's rules, in a folder of revision 2's own
R2_HANDOFF := $(R2_DIR)/handoff/$(DESIGN)
R2_HANDOFF_VIEWS = $(subst $(HANDOFF_DIR)/$(DESIGN),$(R2_HANDOFF),$(call handoff_files,$(DESIGN))) \
	$(R2_HANDOFF)/$(DESIGN)_spares.csv
SAVED_HANDOFF_DIR := $(HANDOFF_DIR)
HANDOFF_DIR := $(R2_DIR)/handoff
$(eval $(call handoff_rules,$(DESIGN),$(R2_FINAL),$(R2_SRC)/constraints))
HANDOFF_DIR := $(SAVED_HANDOFF_DIR)

.PHONY: r2_handoff r2_check_views r2_endpoints r2_checks r2_check_x r2_signoff r2_ci
r2_handoff: $(R2_HANDOFF_VIEWS)

# the spare-cell map, with the cells that the edit took
$(R2_HANDOFF)/$(DESIGN)_spares.csv: $(R2_FINAL)/$(DESIGN).def $(R2_ECO)/$(DESIGN).odb flow/handoff_spares.tcl
	mkdir -p $(@D)/work
	ODB_FILE=$(R2_FINAL)/$(DESIGN).odb USED_CELLS=$(R2_ECO)/used_cells.txt SPARE_MAP=$@.new \
	$(PNR_CMD) flow/handoff_spares.tcl > $(@D)/work/spares.log 2>&1
	grep FLW-0990 $(@D)/work/spares.log
	mv $@.new $@

r2_check_views: $(R2_HANDOFF_VIEWS)
	scripts/check_views.py --name $(DESIGN) --def $(R2_FINAL)/$(DESIGN).def $(R2_HANDOFF)

# setup and hold of every endpoint that the edit touches, before (the derivative) and after,
# one corner a session, with the hand-off extraction at the corner's RC
define r2_endpoints
$(R2_DIR)/endpoints_$(1)_$(2).txt: $(3)/$(DESIGN).def $(4)/$(DESIGN)_$(5).spef $(R2_ECO)/found.tcl msk16/r2/endpoints.tcl
	ODB_FILE=$(3)/$(DESIGN).odb SPEF_FILE=$(4)/$(DESIGN)_$(5).spef SDC_FILE=$(R2_SRC)/constraints/func.sdc \
	FOUND_TCL=$(R2_ECO)/found.tcl CORNER=$(2) LIB_FILES="$(6)" $$(PNR_CMD) msk16/r2/endpoints.tcl > $$@.log 2>&1
	grep -v '^\[\|^read \|^generated-by\|^wrote ' $$@.log > $$@
endef

$(eval $(call r2_endpoints,r1,slow,$(FINAL_DIR),$(HANDOFF_DIR)/$(DESIGN),rcmax,$(SLOW_LIB_FILES)))
$(eval $(call r2_endpoints,r1,fast,$(FINAL_DIR),$(HANDOFF_DIR)/$(DESIGN),rcmin,$(FAST_LIB_FILES)))
$(eval $(call r2_endpoints,r2,slow,$(R2_FINAL),$(R2_HANDOFF),rcmax,$(SLOW_LIB_FILES)))
$(eval $(call r2_endpoints,r2,fast,$(R2_FINAL),$(R2_HANDOFF),rcmin,$(FAST_LIB_FILES)))

r2_endpoints: $(R2_FINAL)/report.txt $(foreach r,r1 r2,$(foreach c,slow fast,$(R2_DIR)/endpoints_$(r)_$(c).txt))
	paste $(R2_DIR)/endpoints_r1_slow.txt $(R2_DIR)/endpoints_r2_slow.txt
	paste $(R2_DIR)/endpoints_r1_fast.txt $(R2_DIR)/endpoints_r2_fast.txt

# revision 2 against the derivative: base layers of the merged GDS, scan shift through every
# chain, and the final netlist proved equal to the patched RTL
r2_checks: $(FINAL_DIR)/$(DESIGN).gds $(R2_FINAL)/$(DESIGN).gds
	WORK=$(R2_DIR)/checks/base_layer_xor THREADS=$(THREADS) TOP=$(DESIGN) \
	scripts/base_layer_xor.sh $(FINAL_DIR)/$(DESIGN).gds $(R2_FINAL)/$(DESIGN).gds
	WORK=$(R2_DIR)/checks/scan_shift SCAN_CHAIN_CLOCKS="$(SCAN_CHAIN_CLOCKS)" \
	TOP=$(DESIGN) TOP_FILE=$(filter %/$(DESIGN).sv,$(R2_RTL)) \
	scripts/scan_shift.sh $(R2_FINAL)/$(DESIGN).def
	DESIGN_JSON=$(R2_DIR)/design.json LANES=$(LANES) tools/equivalence.sh $(R2_FINAL)/$(DESIGN).def \
	  $(R2_DIR)/equivalence

# four-state simulation of the synthesized netlist: no control output unknown after reset
r2_check_x: $(R2_DIR)/synth_edit/$(DESIGN).v
	WORK=$(R2_DIR)/checks/xcheck SIM_EXE=$(SIM_EXE) DESIGN_JSON=$(R2_DIR)/design.json \
	XCHECK_TB=$(R2_SRC)/tb/xcheck_tb.sv TOP=$(DESIGN) TOP_FILE=$(filter %/$(DESIGN).sv,$(R2_RTL)) \
	scripts/xcheck.sh $(R2_DIR)/synth_edit/$(DESIGN).v

# the whole sign-off of revision 2
r2_signoff: views r2_views
	signoff run signoff/trough_msk16_r2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/r2

# revision 2's share of make ci: its bench with coverage and mutants on the patched RTL, and
# every bench run from random starts
r2_ci:
	signoff run signoff/trough_msk16_r2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_r2
	SIM_EXE=$(SIM_EXE) WORK=$(R2_DIR)/random_start scripts/random_start.sh $(R2_DIR)/design.json

endif
