# trough_msk16 revision 2: the derivative's sources with the options patch, and a metal-only
# change of the derivative's final layout, as A1 is of A0

R2_DIR     := $(BUILD)/msk16_r2
R2_SRC     := $(R2_DIR)/src
R2_PATCHES := msk16/r2/options.patch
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
	python3 msk16/r2/derive.py $(MSK16_DIR)/design.json $(MSK16_SRC) $(R2_SRC) > $@.new
	mv $@.new $@

r2_src: $(R2_DIR)/design.json
