# measurements of a routed level for its run record (make b0_166_record), with the level's own
# constraints and the sign-off run's parasitics, power table and figures
.PHONY: record record_timing record_self_test

RECORD_DIR       ?= $(BUILD)/record
RECORD_NAME      ?= $(LEVEL)
RECORD_SIGNOFF   ?= $(BUILD)/signoff/$(LEVEL)
RECORD_ODB       ?= $(FINAL_DIR)/$(DESIGN).odb
RECORD_DEF       ?= $(FINAL_DIR)/$(DESIGN).def
RECORD_REPORT    ?= $(FINAL_DIR)/report.txt
RECORD_CELLS     ?= $(SYNTH_DIR)/reports/cells.txt
RECORD_SDC_DIR   ?= $(patsubst %/,%,$(dir $(SDC_FILE)))
RECORD_FACTS     ?= $(RECORD_SIGNOFF)/timing/func
RECORD_REFERENCE ?=

# The sorter loop keeps 1.0 ns of setup slack for a late gate on its insert enable (Trough-MSK
# block plan, Read path). Each clock keeps 0.25 ns of skew within the 1.0 ns bounds of the
# register bridge's request and acknowledge, and the chord banks' clock pins lead their capture
# registers by SRAM_CLOCK_EARLY.
RECORD_RESERVE ?= 1.0
RECORD_SKEW    ?= 0.25
RECORD_LEAD    ?= $(SRAM_CLOCK_EARLY)
RECORD_BANKS   ?= 8

RECORD_CORNER_setup = slow_1p08V_125C
RECORD_CORNER_hold  = fast_1p32V_m40C
RECORD_LIBS_setup   = $(LIBS_slow)
RECORD_LIBS_hold    = $(LIBS_fast)

define record_timing_rule
$(RECORD_DIR)/$(1)/summary.txt: flow/period_study.tcl flow/record_timing.tcl FORCE
	rm -rf $$(@D) && mkdir -p $$(@D)
	test -f $(RECORD_ODB) && test -f $(RECORD_SIGNOFF)/parasitics/$(RECORD_CORNER_$(1)).spef && \
	  test -f $(RECORD_SDC_DIR)/func.sdc
	CHECK=$(1) CORNER=$(RECORD_CORNER_$(1)) LIB_FILES="$(RECORD_LIBS_$(1))" ODB_FILE=$(RECORD_ODB) \
	SPEF_FILE=$(RECORD_SIGNOFF)/parasitics/$(RECORD_CORNER_$(1)).spef SDC_FILE=$(RECORD_SDC_DIR)/func.sdc \
	REPORT_DIR=$$(@D) SIGNOFF_FACTS=$(if $(RECORD_FACTS),$(RECORD_FACTS)/$(RECORD_CORNER_$(1))/sta.tsv) \
	STUDY_EXTRA=flow/record_timing.tcl \
	$(PNR_CMD) flow/period_study.tcl > $$(@D)/study.log 2>&1 || { rm -f $$@; tail -5 $$(@D)/study.log; exit 1; }
	grep -q '^== end' $$@
endef
$(foreach check,setup hold,$(eval $(call record_timing_rule,$(check))))

record_timing: $(RECORD_DIR)/setup/summary.txt $(RECORD_DIR)/hold/summary.txt

# insertion delay as for the hand-off, with the sign-off's slow parasitics
$(RECORD_DIR)/insertion.txt: flow/handoff_insertion.tcl FORCE
	mkdir -p $(@D)
	test -f $(RECORD_ODB) && test -f $(RECORD_SIGNOFF)/parasitics/$(RECORD_CORNER_setup).spef
	CORNER=$(RECORD_CORNER_setup) LIB_FILES="$(LIBS_slow)" ODB_FILE=$(RECORD_ODB) \
	SDC_FILE=$(RECORD_SDC_DIR)/func.sdc SPEF_FILE=$(RECORD_SIGNOFF)/parasitics/$(RECORD_CORNER_setup).spef \
	$(PNR_CMD) flow/handoff_insertion.tcl > $@.log 2>&1 || { rm -f $@; tail -5 $@.log; exit 1; }
	sed -n '/^== insertion/,$$p' $@.log | grep -v '^\[' > $@

$(RECORD_DIR)/power_units.txt: scripts/power_units.py FORCE
	mkdir -p $(@D)
	python3 scripts/power_units.py --def $(RECORD_DEF) --groups $(RECORD_SIGNOFF)/power/clocks.log \
	  --activity $(RECORD_SIGNOFF)/activity/activity.tcl --report $(RECORD_SIGNOFF)/report.json \
	  $(RECORD_SIGNOFF)/power/instances.tsv > $@.new 2> $@.log || { rm -f $@.new; tail -3 $@.log; exit 1; }
	mv $@.new $@

RECORD_INPUTS = --name $(RECORD_NAME) --timing $(RECORD_DIR) --insertion $(RECORD_DIR)/insertion.txt \
	--power $(RECORD_DIR)/power_units.txt --report $(RECORD_SIGNOFF)/report.json \
	--final-report $(RECORD_REPORT) --cells $(RECORD_CELLS) --banks $(RECORD_BANKS) \
	--reserve $(RECORD_RESERVE) --skew $(RECORD_SKEW) --lead $(RECORD_LEAD) \
	$(if $(RECORD_REFERENCE),--reference $(RECORD_REFERENCE))

$(RECORD_DIR)/summary.txt: $(RECORD_DIR)/setup/summary.txt $(RECORD_DIR)/hold/summary.txt \
		$(RECORD_DIR)/insertion.txt $(RECORD_DIR)/power_units.txt scripts/record_summary.py
	sha256sum $(RECORD_ODB) $(RECORD_DEF) $(RECORD_SIGNOFF)/parasitics/*.spef $(RECORD_SIGNOFF)/report.json \
	  $(RECORD_SIGNOFF)/power/instances.tsv $(RECORD_SDC_DIR)/*.sdc > $(RECORD_DIR)/inputs.sha256
	python3 scripts/record_summary.py $(RECORD_INPUTS) --out $@.new
	mv $@.new $@
	cat $@

record: $(RECORD_DIR)/summary.txt

# the summary on copies of its inputs with a line, row or section taken out, each of which must
# stop it
record_self_test: $(RECORD_DIR)/summary.txt
	python3 scripts/record_summary.py --self-test --work $(RECORD_DIR)/self_test $(RECORD_INPUTS)
