# trough_msk16 stepping B0 at 166.7 MHz: B0's sources with the grade's own constraints, laid out
# afresh by B0's settings on B0's outline, in a folder of its own

B0_166_PATCHES := msk16/b0_166/constraints.patch

ifeq ($(DESIGN),trough_msk)

B0_166_DIR := $(MSK16_DIR)_b0_166
B0_166_SRC := $(B0_166_DIR)/src
B0_166_SDC  = $(abspath $(B0_166_SRC))/constraints/trough_msk.sdc

.PHONY: b0_166_src

# patched copy of B0's sources
$(B0_166_DIR)/src.sha256: $(B0_DIR)/design.json FORCE
	$(call stamp,$(B0_DIR)/src.sha256 $(B0_166_PATCHES) msk16/r2/derive.py msk16/b0_166/derive.py,B0_166_PATCHES)

# The design description is B0's with its paths moved into the copy, and then clk_core's period
# as the copy's clocks.sdc sets it.
$(B0_166_DIR)/design.json: $(B0_166_DIR)/src.sha256
	rm -rf $(B0_166_SRC) && mkdir -p $(B0_166_DIR)
	cp -a $(B0_SRC) $(B0_166_SRC)
	for patch in $(B0_166_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(B0_166_SRC) < $$patch || exit 1; \
	done
	python3 msk16/r2/derive.py $(B0_DIR)/design.json $(B0_SRC) $(B0_166_SRC) trough_msk16_b0_166 > $@.moved
	python3 msk16/b0_166/derive.py $@.moved $(B0_166_SRC)/constraints/clocks.sdc > $@.new
	rm $@.moved
	mv $@.new $@

b0_166_src: $(B0_166_DIR)/design.json

# any stage or check of the flow for the grade: b0_166_gpl, b0_166_gds, b0_166_ci_b0_166 and so on
b0_166_%: $(B0_166_DIR)/design.json FORCE
	$(MAKE) --no-print-directory FLOW_CONFIG=msk16/b0_166/config.mk DESIGN=trough_msk16 BUILD=$(B0_166_DIR) \
	  LEVEL=trough_msk16_b0_166 LEVEL_JSON=$(B0_166_DIR)/design.json RTL_FILES="$$($(MSK16_FILES) $(B0_166_DIR)/design.json)" SDC_FILE=$(B0_166_SDC) $*

# picture of the grade's routed layout, coloured by unit as B0's
.PHONY: b0_166_picture
b0_166_picture: doc/layout_b0_166.png

doc/layout_b0_166.png: $(B0_166_DIR)/final/trough_msk16.def flow/floorplan_image.py
	DEF_FILE=$< IMAGE_FILE=$@ LEF_FILES="$(LEF_FILES)" \
	$(KLAYOUT_EXE) -zz -r flow/floorplan_image.py > $(B0_166_DIR)/final/floorplan_image.log 2>&1
	ls -l $@
	test $$(stat -c %s $@) -lt 307200

endif

ifeq ($(LEVEL),trough_msk16_b0_166)

include msk16/b0_166/record.mk

.PHONY: ci_b0_166 signoff_b0_166 checks_b0_166

# the grade's share of make ci, as B0's: its bench with coverage and mutants, its flow through
# global placement with the layout and scan checks, equivalence of that netlist, an early sign-off
# and the bench from random starts
ci_b0_166: gpl check_test check_scan_clocks check_scan_clocks_self_test check_pins \
		$(BUILD)/mend_placed/$(DESIGN).def
	PLACEMENT=global $(CHECK_LAYOUT) $(GPL_DIR)/$(DESIGN).def
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	DESIGN_JSON=$(BUILD)/design.json LANES=$(LANES) tools/equivalence.sh $(BUILD)/mend_placed/$(DESIGN).def \
	  $(BUILD)/equivalence
	signoff run signoff/$(LEVEL).toml --early $(GPL_DIR)/$(DESIGN).def --out $(BUILD)/signoff/early
	SIM_EXE=$(SIM_EXE) WORK=$(BUILD)/random_start scripts/random_start.sh $(BUILD)/design.json

# the whole sign-off of the grade
signoff_b0_166: gds views
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(LEVEL)

checks_b0_166: check_final check_scan check_x check_targets check_pins checks_self_test \
		check_scan_clocks check_scan_clocks_self_test
	DESIGN_JSON=$(BUILD)/design.json LANES=$(LANES) tools/equivalence.sh $(FINAL_DIR)/$(DESIGN).def \
	  $(BUILD)/equivalence_final

endif
