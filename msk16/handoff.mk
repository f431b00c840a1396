# hand-off views of the derivative by A0's rules, from its own final folder and constraints:
# make msk16_handoff, or msk16_handoff_msk16, writes them to build/msk16/handoff/trough_msk16
ifeq ($(DESIGN),trough_msk16)

MSK16_HANDOFF     = $(HANDOFF_DIR)/$(DESIGN)
MSK16_CONSTRAINTS = $(patsubst %/,%,$(dir $(SDC_FILE)))
MSK16_VIEWS       = $(call handoff_files,$(DESIGN)) $(MSK16_HANDOFF)/$(DESIGN)_spares.csv
MSK16_INSERTION   = $(foreach c,slow fast,$(MSK16_HANDOFF)/work/insertion_$(c).txt)

$(eval $(call handoff_rules,$(DESIGN),$(FINAL_DIR),$(MSK16_CONSTRAINTS)))

.PHONY: handoff_msk16 clock_insertion check_views check_views_self_test
handoff: handoff_msk16
handoff_msk16: $(MSK16_VIEWS) $(MSK16_INSERTION)

# spare cells, all unused in a new layout, so there is no list of used cells
$(MSK16_HANDOFF)/$(DESIGN)_spares.csv: $(FINAL_DIR)/$(DESIGN).def flow/handoff_spares.tcl
	mkdir -p $(@D)/work
	ODB_FILE=$(FINAL_DIR)/$(DESIGN).odb SPARE_MAP=$@.new \
	$(PNR_CMD) flow/handoff_spares.tcl > $(@D)/work/spares.log 2>&1
	grep FLW-0990 $(@D)/work/spares.log
	mv $@.new $@

# clock insertion delay at the registers and macro clock pins, one corner a session, from the
# final database with the hand-off's parasitics and func constraints
$(MSK16_INSERTION): $(MSK16_HANDOFF)/work/insertion_%.txt: $(MSK16_HANDOFF)/$(DESIGN)_func.sdc \
		$(MSK16_HANDOFF)/$(DESIGN)_rcnom.spef flow/handoff_insertion.tcl
	CORNER=$* LIB_FILES="$(LIBS_$*)" ODB_FILE=$(FINAL_DIR)/$(DESIGN).odb \
	SDC_FILE=$(MSK16_HANDOFF)/$(DESIGN)_func.sdc SPEF_FILE=$(MSK16_HANDOFF)/$(DESIGN)_$(RC_$*).spef \
	$(PNR_CMD) flow/handoff_insertion.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	sed -n '/^== insertion/,$$p' $@.log | grep -v '^\[' > $@
	cat $@

clock_insertion: $(MSK16_INSERTION)

# names, outline and pins of the views, read back
CHECK_VIEWS = scripts/check_views.py --spares-unused --name $(DESIGN) --def $(FINAL_DIR)/$(DESIGN).def

check_views: $(MSK16_VIEWS)
	$(CHECK_VIEWS) $(MSK16_HANDOFF)

check_views_self_test: $(MSK16_VIEWS)
	WORK=$(MSK16_HANDOFF)/work/check_views_self $(CHECK_VIEWS) --self-test $(MSK16_HANDOFF)

endif
