# trough_msk16, the 16-box derivative: A1's sources at four lanes with the derivative's own
# patches, built by the stages above in a folder of its own

MSK16_DIR     := $(BUILD)/msk16
MSK16_SRC     := $(MSK16_DIR)/src
MSK16_PATCHES := msk16/four_lanes.patch msk16/scan_chains.patch msk16/miss_register.patch msk16/crossing_stage.patch \
                 msk16/boxes16.patch msk16/identification.patch msk16/bench_findings.patch
MSK16_SDC      = $(abspath $(MSK16_SRC))/constraints/trough_msk.sdc
MSK16_FILES    = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

.PHONY: msk16_src msk16_pictures

# patched copy of A1's sources, renamed
$(MSK16_DIR)/src.sha256: $(A1_DIR)/design.json FORCE
	$(call stamp,$(A1_DIR)/src.sha256 $(MSK16_PATCHES) msk16/derive.py,MSK16_PATCHES)

$(MSK16_DIR)/design.json: $(MSK16_DIR)/src.sha256
	rm -rf $(MSK16_SRC) && mkdir -p $(MSK16_DIR)
	cp -a $(A1_SRC) $(MSK16_SRC)
	for patch in $(MSK16_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(MSK16_SRC) < $$patch || exit 1; \
	done
	cd $(MSK16_SRC) && python3 model/make_cases.py > /dev/null
	python3 msk16/derive.py $(MSK16_SRC)/design.json $(MSK16_SRC) trough_msk16 > $@.new
	mv $@.new $@

msk16_src: $(MSK16_DIR)/design.json

# any stage or check of the flow above, for the derivative: msk16_gpl, msk16_gds and so on
msk16_%: $(MSK16_DIR)/design.json FORCE
	$(MAKE) --no-print-directory FLOW_CONFIG=msk16/config.mk DESIGN=trough_msk16 BUILD=$(MSK16_DIR) \
	  LEVEL_JSON=$(MSK16_DIR)/design.json RTL_FILES="$$($(MSK16_FILES) $(MSK16_DIR)/design.json)" SDC_FILE=$(MSK16_SDC) $*
include msk16/checks.mk

# the derivative's share of make ci, run as make msk16_ci_derivative: its bench with coverage and
# mutants, its flow through global placement with the layout and scan checks, equivalence of
# that netlist and an early sign-off of the placed layout
.PHONY: ci_derivative signoff_derivative checks_derivative
ci_derivative: gpl check_test check_scan_clocks check_scan_clocks_self_test check_pins \
		$(BUILD)/mend_placed/$(DESIGN).def
	PLACEMENT=global $(CHECK_LAYOUT) $(GPL_DIR)/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	DESIGN_JSON=$(BUILD)/design.json LANES=$(LANES) tools/equivalence.sh $(BUILD)/mend_placed/$(DESIGN).def \
	  $(BUILD)/equivalence
	signoff run signoff/$(DESIGN).toml --early $(GPL_DIR)/$(DESIGN).def --out $(BUILD)/signoff/early
	SIM_EXE=$(SIM_EXE) WORK=$(BUILD)/random_start scripts/random_start.sh $(BUILD)/design.json

# the derivative's whole sign-off and its own checks, run as make msk16_signoff_derivative
signoff_derivative: gds views
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)

checks_derivative: check_final check_scan check_x check_targets check_pins checks_self_test \
		check_scan_clocks check_scan_clocks_self_test
	DESIGN_JSON=$(BUILD)/design.json LANES=$(LANES) tools/equivalence.sh $(FINAL_DIR)/$(DESIGN).def \
	  $(BUILD)/equivalence_final
include msk16/handoff.mk

# make handoff writes the derivative's views, revision 1's and revision 2's, after A0's and A1's
ifeq ($(DESIGN),trough_msk)
.PHONY: handoff_derivative
handoff: handoff_derivative
handoff_derivative:
	$(MAKE) --no-print-directory msk16_handoff msk16_check_views msk16_check_views_self_test
	$(MAKE) --no-print-directory r2_handoff r2_check_views
endif

# pictures of the derivative: the floorplan of its routed layout, and the congestion of its
# global route as the open router sees it
ifeq ($(DESIGN),trough_msk)
msk16_pictures: doc/layout_msk16.png runs/msk16_congestion.png

doc/layout_msk16.png: $(MSK16_DIR)/final/trough_msk16.def flow/floorplan_image.py
	DEF_FILE=$< IMAGE_FILE=$@ LEF_FILES="$(LEF_FILES)" \
	$(KLAYOUT_EXE) -zz -r flow/floorplan_image.py > $(MSK16_DIR)/final/floorplan_image.log 2>&1
	ls -l $@
	test $$(stat -c %s $@) -lt 307200

runs/msk16_congestion.png: $(MSK16_DIR)/grt/trough_msk16.def flow/congestion_image.tcl
	DEF_FILE=$< IMAGE_FILE=$@ LEF_FILES="$(LEF_FILES)" FLOW_DIR=$(CURDIR)/flow \
	$(VIEW_CMD) flow/congestion_image.tcl > $(MSK16_DIR)/grt/congestion_image.log 2>&1
	ls -l $@
	test $$(stat -c %s $@) -lt 307200
endif
