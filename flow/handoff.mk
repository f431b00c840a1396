# hand-off views of A0 and of its metal-only edit A1, each written from its own final folder
A1_SRC      ?= $(BUILD)/a1/src
A1_FINAL    ?= $(BUILD)/a1/final
A1_ECO      ?= $(BUILD)/a1/eco
HANDOFF_DIR  = $(BUILD)/handoff

# library corners, and the RC corner that sign-off times each with
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift
TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
LIBS_slow = $(SLOW_LIB_FILES)
LIBS_typ  = $(TYP_LIB_FILES)
LIBS_fast = $(FAST_LIB_FILES)
RC_slow   = rcmax
RC_typ    = rcnom
RC_fast   = rcmin

# The kit's extraction rules are nominal only. The max and min RC corners scale every
# capacitance by 1.12 and 0.88 through the unit line, as sign-off does.
RC_SCALE_rcmax = 1.12
RC_SCALE_rcmin = 0.88

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(DESIGN),.odb .gds .lef .v _pg.v \
	$(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(RC_$(c)).spef) $(foreach m,$(HANDOFF_MODES),_$(m).sdc))

.PHONY: handoff_a0 handoff_a1

# the derivative's build has a hand-off of its own
ifeq ($(DESIGN),trough_msk)
handoff: handoff_a0 handoff_a1
endif
handoff_a0: $(call handoff_files,a0)
handoff_a1: $(call handoff_files,a1) $(HANDOFF_DIR)/a1/$(DESIGN)_spares.csv

# $(1) revision, $(2) its final folder, $(3) its constraints
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(DESIGN).odb: $(2)/$(DESIGN).def
	mkdir -p $$(@D)/work
	cp $(2)/$(DESIGN).odb $$@

$(HANDOFF_DIR)/$(1)/$(DESIGN).gds: $(2)/$(DESIGN).gds
	mkdir -p $$(@D)/work
	cp $$< $$@

# netlists and abstract
$(addprefix $(HANDOFF_DIR)/$(1)/$(DESIGN),.v _pg.v .lef) &: $(2)/$(DESIGN).def flow/handoff_views.tcl
	mkdir -p $(HANDOFF_DIR)/$(1)/work
	ODB_FILE=$(2)/$(DESIGN).odb NETLIST_FILE=$(HANDOFF_DIR)/$(1)/$(DESIGN).v \
	POWER_NETLIST_FILE=$(HANDOFF_DIR)/$(1)/$(DESIGN)_pg.v LEF_FILE=$(HANDOFF_DIR)/$(1)/$(DESIGN).lef \
	$(PNR_CMD) flow/handoff_views.tcl > $(HANDOFF_DIR)/$(1)/work/views.log 2>&1

# parasitics at each RC corner
$(addprefix $(HANDOFF_DIR)/$(1)/$(DESIGN)_,rcnom.spef rcmax.spef rcmin.spef) &: $(2)/$(DESIGN).def flow/handoff_spef.tcl
	mkdir -p $(HANDOFF_DIR)/$(1)/work
	ODB_FILE=$(2)/$(DESIGN).odb TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(DESIGN)_rcnom.spef \
	$(PNR_CMD) flow/handoff_spef.tcl > $(HANDOFF_DIR)/$(1)/work/spef.log 2>&1
	$(foreach rc,rcmax rcmin,sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_SCALE_$(rc)) PF/' \
	  $(HANDOFF_DIR)/$(1)/$(DESIGN)_rcnom.spef > $(HANDOFF_DIR)/$(1)/$(DESIGN)_$(rc).spef && \
	  grep -m1 '^\*C_UNIT' $(HANDOFF_DIR)/$(1)/$(DESIGN)_$(rc).spef | grep -qx '\*C_UNIT $(RC_SCALE_$(rc)) PF' && ) true

# timing models, one corner a session: with several loaded, the fast model takes the slow
# clock-to-output. The ports' driving cells come out of the constraints, or the models would
# count them into every arc.
$(HANDOFF_DIR)/$(1)/work/model.sdc: $(2)/$(DESIGN).def
	mkdir -p $$(@D)
	sed '/^set_driving_cell /d' $(2)/$(DESIGN).sdc > $$@.new
	! grep -q set_driving_cell $$@.new
	mv $$@.new $$@

$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(DESIGN)_$(c).lib): $(HANDOFF_DIR)/$(1)/$(DESIGN)_%.lib: \
		$(HANDOFF_DIR)/$(1)/work/model.sdc $(HANDOFF_DIR)/$(1)/$(DESIGN)_rcnom.spef flow/handoff_model.tcl
	DESIGN_NAME=$(DESIGN) CORNER=$$* LIB_FILES="$$(LIBS_$$*)" ODB_FILE=$(2)/$(DESIGN).odb \
	SDC_FILE=$(HANDOFF_DIR)/$(1)/work/model.sdc SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(DESIGN)_$$(RC_$$*).spef \
	LIB_FILE=$$@ $(PNR_CMD) flow/handoff_model.tcl > $(HANDOFF_DIR)/$(1)/work/model_$$*.log 2>&1

# Constraints of each mode as the timer took them, at all corners with their parasitics, so
# that every reference pin sits near the mean clock arrival at each. The copy is then read
# back alone at each corner, and must give the same clocks, exceptions and port delays.
$(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(DESIGN)_$(m).sdc): $(HANDOFF_DIR)/$(1)/$(DESIGN)_%.sdc: \
		$(wildcard $(3)/*.sdc) $(HANDOFF_DIR)/$(1)/$(DESIGN)_rcnom.spef flow/handoff_sdc.tcl
	CORNERS="$(HANDOFF_CORNERS)" $(foreach c,$(HANDOFF_CORNERS),LIB_FILES_$(c)="$(LIBS_$(c))" \
	  SPEF_FILE_$(c)=$(HANDOFF_DIR)/$(1)/$(DESIGN)_$(RC_$(c)).spef) \
	ODB_FILE=$(2)/$(DESIGN).odb SDC_FILE=$(3)/$$*.sdc SDC_OUT=$$@.new \
	COUNT_FILE=$(HANDOFF_DIR)/$(1)/work/$$*.counts $(PNR_CMD) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/work/sdc_$$*.log 2>&1
	$(foreach c,$(HANDOFF_CORNERS),CORNERS=$(c) LIB_FILES_$(c)="$(LIBS_$(c))" ODB_FILE=$(2)/$(DESIGN).odb \
	  SDC_FILE=$$@.new SOURCE_COUNTS=$(HANDOFF_DIR)/$(1)/work/$$*.counts $(PNR_CMD) flow/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/$(1)/work/sdc_$$*_$(c).log 2>&1 && grep FLW-0977 $(HANDOFF_DIR)/$(1)/work/sdc_$$*_$(c).log && ) true
	mv $$@.new $$@
endef

$(eval $(call handoff_rules,a0,$(FINAL_DIR),constraints))
$(eval $(call handoff_rules,a1,$(A1_FINAL),$(A1_SRC)/constraints))

# spare cells of the edit, with the change that took each
$(HANDOFF_DIR)/a1/$(DESIGN)_spares.csv: $(A1_FINAL)/$(DESIGN).def $(wildcard $(A1_ECO)/used_cells.txt) flow/handoff_spares.tcl
	mkdir -p $(@D)/work
	ODB_FILE=$(A1_FINAL)/$(DESIGN).odb USED_CELLS=$(A1_ECO)/used_cells.txt SPARE_MAP=$@ \
	$(PNR_CMD) flow/handoff_spares.tcl > $(@D)/work/spares.log 2>&1
	grep FLW-0990 $(@D)/work/spares.log
