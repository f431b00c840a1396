# own checks of the derivative, run through msk16_%: make msk16_check_scan_clocks and so on

# the four-state check reads the derivative's own design description and testbench
ifeq ($(DESIGN),trough_msk16)
CHECK_DESIGN_JSON = $(BUILD)/design.json
CHECK_XCHECK_TB   = $(BUILD)/src/tb/xcheck_tb.sv
endif

.PHONY: check_scan_clocks check_scan_clocks_self_test

# chain clocks of the constraints, the settings and the stitching at global placement
check_scan_clocks: $(GPL_DIR)/$(DESIGN).odb
	SCAN_CHAIN_CLOCKS="$(SCAN_CHAIN_CLOCKS)" scripts/check_scan_clocks.sh $(dir $(SDC_FILE))scan.sdc $(GPL_DIR)

check_scan_clocks_self_test: $(GPL_DIR)/$(DESIGN).odb
	WORK=$(CHECKS_DIR)/scan_clocks_self SCAN_CHAIN_CLOCKS="$(SCAN_CHAIN_CLOCKS)" \
	scripts/check_scan_clocks.sh --self-test $(dir $(SDC_FILE))scan.sdc $(GPL_DIR)
