# RTL lint, included by the Makefile

PDK_ROOT ?= /opt/pdk
VERILATOR ?= verilator
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The kit's own models stand for the clock gate cell and the SRAM, as they lie.
KIT_MODELS := \
	-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	-v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: lint lint-pkd lint-pkd_pair lint-pkd_eco1 lint-pkd_f140

lint: lint-pkd lint-pkd_pair lint-pkd_eco1 lint-pkd_f140

lint-pkd lint-pkd_pair: lint-%: designs/%.json mk/lint.vlt
	@test -n "$(call json_files,$<)" || { echo "lint: no RTL files in $<"; exit 1; }
	$(VERILATOR) --lint-only -Wall -DFUNCTIONAL mk/lint.vlt --top-module $* $(call json_files,$<) $(KIT_MODELS)
	@echo "lint $*: clean"

# the revision's patched copy, whose top is pkd
lint-pkd_eco1: designs/pkd_eco1.json mk/lint.vlt eco1_rtl
	$(VERILATOR) --lint-only -Wall -DFUNCTIONAL mk/lint.vlt --top-module pkd $(call json_files,$<) $(KIT_MODELS)
	@echo "lint pkd_eco1: clean"

# the grade's patched copy, whose top is pkd
lint-pkd_f140: designs/pkd_f140.json mk/lint.vlt f140_rtl
	@test -n "$(call json_files,$<)" || { echo "lint: no RTL files in $<"; exit 1; }
	$(VERILATOR) --lint-only -Wall -DFUNCTIONAL mk/lint.vlt --top-module pkd $(call json_files,$<) $(KIT_MODELS)
	@echo "lint pkd_f140: clean"
