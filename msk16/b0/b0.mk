# trough_msk16 stepping B0: revision 2's sources with B0's own patches, laid out afresh by the
# derivative's flow and settings on revision 1's outline, in a folder of its own

B0_PATCHES := msk16/b0/options.patch msk16/b0/chord_reads.patch msk16/b0/box_gates.patch msk16/b0/load_gates.patch \
              msk16/b0/bench_cases.patch msk16/b0/read_ranges.patch

ifeq ($(DESIGN),trough_msk)

B0_DIR := $(MSK16_DIR)_b0
B0_SRC := $(B0_DIR)/src
B0_SDC  = $(abspath $(B0_SRC))/constraints/trough_msk.sdc

.PHONY: b0_src

# patched copy of revision 2's sources
$(B0_DIR)/src.sha256: $(R2_DIR)/design.json FORCE
	$(call stamp,$(R2_DIR)/src.sha256 $(B0_PATCHES) msk16/r2/derive.py,B0_PATCHES)

$(B0_DIR)/design.json: $(B0_DIR)/src.sha256
	rm -rf $(B0_SRC) && mkdir -p $(B0_DIR)
	cp -a $(R2_SRC) $(B0_SRC)
	for patch in $(B0_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(B0_SRC) < $$patch || exit 1; \
	done
	cd $(B0_SRC) && python3 model/make_cases.py > /dev/null
	python3 msk16/r2/derive.py $(R2_DIR)/design.json $(R2_SRC) $(B0_SRC) trough_msk16_b0 > $@.new
	mv $@.new $@

b0_src: $(B0_DIR)/design.json

# any stage or check of the flow for B0: b0_gpl, b0_gds, b0_ci_b0 and so on
b0_%: $(B0_DIR)/design.json FORCE
	$(MAKE) --no-print-directory FLOW_CONFIG=msk16/b0/config.mk DESIGN=trough_msk16 BUILD=$(B0_DIR) \
	  LEVEL=trough_msk16_b0 LEVEL_JSON=$(B0_DIR)/design.json RTL_FILES="$$($(MSK16_FILES) $(B0_DIR)/design.json)" SDC_FILE=$(B0_SDC) $*

# revision 1's pins, which B0 keeps: make b0_pin_table writes msk16/b0/pins.tcl again from
# revision 1's final layout
.PHONY: b0_pin_table
b0_pin_table:
	$(MAKE) --no-print-directory msk16_final
	python3 scripts/pin_table.py $(MSK16_DIR)/final/trough_msk16.def msk16/b0/pins.tcl

# B0's hand-off views in a folder of their own, read back, and their outline and pins against
# revision 2's
.PHONY: b0_compare_views handoff_b0
b0_compare_views: FORCE
	$(MAKE) --no-print-directory r2_handoff b0_handoff_msk16 b0_check_views
	scripts/compare_views.py --name trough_msk16 $(R2_DIR)/handoff/trough_msk16 $(B0_DIR)/handoff/trough_msk16
	WORK=$(B0_DIR)/handoff/work/compare_views_self \
	  scripts/compare_views.py --self-test --name trough_msk16 $(R2_DIR)/handoff/trough_msk16

handoff: handoff_b0
handoff_b0: b0_compare_views

# the bench on range tests that drop the last line of each box or keep one line past it, which
# it must fail, and on an equivalent of each, which it must pass (exit 1). make signoff runs them
# with B0's own checks, at the top level, since the scripts call make b0_src themselves.
.PHONY: b0_range_checks b0_depth_checks
b0_checks_b0: b0_range_checks b0_depth_checks

b0_range_checks: $(B0_DIR)/design.json
	WORK=$(B0_DIR)/range_checks/short msk16/b0/short_range.sh
	WORK=$(B0_DIR)/range_checks/wide msk16/b0/wide_range.sh
	status=0; WORK=$(B0_DIR)/range_checks/short_equivalent msk16/b0/short_range.sh --equivalent || status=$$?; \
	  test $$status -eq 1
	status=0; WORK=$(B0_DIR)/range_checks/wide_equivalent msk16/b0/wide_range.sh --equivalent || status=$$?; \
	  test $$status -eq 1

# the depth table's reader on bad tables, then the overflow probes on copies whose bench takes a
# read-to-overflow depth one clk_core edge short and one long, which they must fail, and on one at
# B0's own depth, which they must pass (exit 1)
b0_depth_checks: $(B0_DIR)/design.json
	python3 scripts/overflow_depth.py --self-test
	WORK=$(B0_DIR)/depth_checks/off msk16/b0/depth_copy.sh
	status=0; WORK=$(B0_DIR)/depth_checks/true msk16/b0/depth_copy.sh --true-depth || status=$$?; \
	  test $$status -eq 1

# B0's twelve runs at other clk_core periods (make b0_period_bench). Besides 6.000 and 7.518 ns,
# the list takes 5 ps either side of each period between them where a floor term of the
# descriptor bound steps (W = 8 at 6.09375 and 7.34375 ns, W = 4 at 6.45833 ns, W = 0 at
# 7.1875 ns). The configurations name B0's committed constraints and views, which design and
# bench do not read.
.PHONY: b0_period_bench
PERIOD_BENCH_PERIODS ?= 6.000 6.08875 6.09875 6.45333 6.46333 7.1825 7.1925 7.33875 7.34875 7.518
PERIOD_BENCH_DESIGN  ?= $(B0_DIR)/design.json
PERIOD_BENCH_DIR     ?= $(B0_DIR)/period_bench
PERIOD_BENCH_CORES   ?= 4

b0_period_bench: $(B0_DIR)/design.json
	python3 scripts/period_bench.py --config signoff/trough_msk16_b0.toml --design $(PERIOD_BENCH_DESIGN) \
	  --views $(B0_DIR)/trough_msk16 --constraints $(B0_SRC)/constraints --cores $(PERIOD_BENCH_CORES) \
	  --out $(PERIOD_BENCH_DIR) $(PERIOD_BENCH_PERIODS)

# picture of B0's routed layout, coloured by unit as the derivative's
.PHONY: b0_picture
b0_picture: doc/layout_b0.png

doc/layout_b0.png: $(B0_DIR)/final/trough_msk16.def flow/floorplan_image.py
	DEF_FILE=$< IMAGE_FILE=$@ LEF_FILES="$(LEF_FILES)" \
	$(KLAYOUT_EXE) -zz -r flow/floorplan_image.py > $(B0_DIR)/final/floorplan_image.log 2>&1
	ls -l $@
	test $$(stat -c %s $@) -lt 307200

endif

ifeq ($(LEVEL),trough_msk16_b0)

.PHONY: ci_b0 signoff_b0 checks_b0

# B0's share of make ci: its bench with coverage and mutants, its flow through global placement
# with the layout and scan checks, equivalence of that netlist and an early sign-off
ci_b0: gpl check_test check_scan_clocks check_scan_clocks_self_test check_pins \
		$(BUILD)/mend_placed/$(DESIGN).def
	PLACEMENT=global $(CHECK_LAYOUT) $(GPL_DIR)/$(DESIGN).def
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	DESIGN_JSON=$(BUILD)/design.json LANES=$(LANES) tools/equivalence.sh $(BUILD)/mend_placed/$(DESIGN).def \
	  $(BUILD)/equivalence
	signoff run signoff/$(LEVEL).toml --early $(GPL_DIR)/$(DESIGN).def --out $(BUILD)/signoff/early
	SIM_EXE=$(SIM_EXE) WORK=$(BUILD)/random_start scripts/random_start.sh $(BUILD)/design.json

# the whole sign-off of B0
signoff_b0: gds views
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(LEVEL)

# B0's routed layout timed at other clk_core periods with the sign-off's parasitics, setup at
# the slow corner and hold at the fast one, each in a session of its own (make b0_period_study)
.PHONY: period_study

B0_PERIOD         = 7.518
STUDY_PERIODS    ?= $(B0_PERIOD) 6.000
STUDY_DIR        ?= $(BUILD)/period_study
STUDY_ODB        ?= $(FINAL_DIR)/$(DESIGN).odb
STUDY_PARASITICS ?= $(BUILD)/signoff/$(LEVEL)/parasitics
STUDY_TIMING     ?= $(BUILD)/signoff/$(LEVEL)/timing/func
STUDY_SDC_DIR     = $(patsubst %/,%,$(dir $(SDC_FILE)))
.PRECIOUS: $(STUDY_DIR)/%/constraints/func.sdc

STUDY_CORNER_setup = slow_1p08V_125C
STUDY_CORNER_hold  = fast_1p32V_m40C
STUDY_LIBS_setup   = $(LIBS_slow)
STUDY_LIBS_hold    = $(LIBS_fast)

period_study: $(foreach period,$(STUDY_PERIODS),$(foreach check,setup hold,$(STUDY_DIR)/$(period)/$(check)/summary.txt))
	$(foreach period,$(STUDY_PERIODS),$(foreach check,setup hold,sed -n '1,/^$$/p' $(STUDY_DIR)/$(period)/$(check)/summary.txt && )) true

# A copy of the constraints at each period. clk_core's period, its setup uncertainty of 3% and
# the crossing bounds of one clk_core period follow it, and every other line stays as committed.
$(STUDY_DIR)/%/constraints/func.sdc: FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(STUDY_SDC_DIR)/*.sdc $(@D)
	uncertainty=$$(awk 'BEGIN { printf "%.3f", 0.03 * $* }') && \
	sed -i -e 's/^set periods {clk_core $(subst .,\.,$(B0_PERIOD)) /set periods {clk_core $* /' \
	  -e "s/^set setup_uncertainty {clk_core [0-9.]* /set setup_uncertainty {clk_core $$uncertainty /" $(@D)/clocks.sdc && \
	grep -q "^set setup_uncertainty {clk_core $$uncertainty " $(@D)/clocks.sdc
	grep -q '^set periods {clk_core $* ' $(@D)/clocks.sdc
	sed -i 's/^set_max_delay $(subst .,\.,$(B0_PERIOD)) /set_max_delay $* /' $(@D)/crossings.sdc $(@D)/trough_msk.sdc
	test $$(grep -c '^set_max_delay $* ' $(@D)/crossings.sdc) -eq \
	  $$(grep -c '^set_max_delay $(subst .,\.,$(B0_PERIOD)) ' $(STUDY_SDC_DIR)/crossings.sdc)
	! grep -q '$(subst .,\.,$(B0_PERIOD))' $(@D)/*.sdc || test $* = $(B0_PERIOD)
	test $* != $(B0_PERIOD) || diff -r $(STUDY_SDC_DIR) $(@D)

# At B0's own period each endpoint is also compared with the sign-off's slack.
define study_rule
$(STUDY_DIR)/%/$(1)/summary.txt: $(STUDY_DIR)/%/constraints/func.sdc flow/period_study.tcl FORCE
	rm -rf $$(@D) && mkdir -p $$(@D)
	test -f $(STUDY_ODB) && test -f $(STUDY_PARASITICS)/$(STUDY_CORNER_$(1)).spef
	CHECK=$(1) CORNER=$(STUDY_CORNER_$(1)) LIB_FILES="$(STUDY_LIBS_$(1))" ODB_FILE=$(STUDY_ODB) \
	SPEF_FILE=$(STUDY_PARASITICS)/$(STUDY_CORNER_$(1)).spef SDC_FILE=$$< REPORT_DIR=$$(@D) \
	SIGNOFF_FACTS=$$(if $$(filter $(B0_PERIOD),$$*),$(STUDY_TIMING)/$(STUDY_CORNER_$(1))/sta.tsv) \
	$(PNR_CMD) flow/period_study.tcl > $$(@D)/study.log 2>&1 || { rm -f $$@; tail -5 $$(@D)/study.log; exit 1; }
	grep -q '^== end' $$@
endef
$(foreach check,setup hold,$(eval $(call study_rule,$(check))))

# the workload's power at the first period of the study, by the sign-off's power check on a
# scratch configuration beside the constraint copies (make b0_period_power)
.PHONY: period_power
STUDY_POWER_PERIOD ?= $(word 2,$(STUDY_PERIODS))
STUDY_VIEWS        ?= $(BUILD)/$(DESIGN)

period_power: $(STUDY_DIR)/$(STUDY_POWER_PERIOD)/constraints/func.sdc
	python3 scripts/period_config.py --config signoff/$(LEVEL).toml --design $(BUILD)/design.json \
	  --views $(STUDY_VIEWS) --constraints $(STUDY_DIR)/$(STUDY_POWER_PERIOD)/constraints \
	  --period $(STUDY_POWER_PERIOD) --out $(STUDY_DIR)/$(STUDY_POWER_PERIOD)/power_config
	signoff run $(STUDY_DIR)/$(STUDY_POWER_PERIOD)/power_config/$(LEVEL).toml --only power -v \
	  --out $(STUDY_DIR)/$(STUDY_POWER_PERIOD)/power

checks_b0: check_final check_scan check_x check_targets check_pins checks_self_test \
		check_scan_clocks check_scan_clocks_self_test
	DESIGN_JSON=$(BUILD)/design.json LANES=$(LANES) tools/equivalence.sh $(FINAL_DIR)/$(DESIGN).def \
	  $(BUILD)/equivalence_final

endif
