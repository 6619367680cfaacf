# SRAM access energy on the workload, counted from a simulation of a level's routed netlist, included by the Makefile

PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
VERILATOR ?= verilator

LEVEL ?= pkd
SRAM_ENERGY_WORK := build/sram_energy
SRAM_ENERGY_DIR := $(SRAM_ENERGY_WORK)/$(LEVEL)
SRAM_ENERGY_NETLIST ?= build/$(LEVEL)/views/pkd.v
SRAM_ENERGY_PERIOD ?= $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	designs/$(LEVEL).json 2>/dev/null)
SRAM_ENERGY_GOAL ?= signoff/$(LEVEL).toml
SRAM_ENERGY_JOBS ?= 4

# sign-off runs set beside the count, the release runs where there are some
ifeq ($(LEVEL),pkd)
SRAM_ENERGY_SIGNOFF ?= build/signoff_release_pkd
else ifeq ($(LEVEL),pkd_eco1)
SRAM_ENERGY_SIGNOFF ?= build/signoff_release_pkd_eco1_2
else
SRAM_ENERGY_SIGNOFF ?= build/signoff/$(LEVEL)
endif

SRAM_ENERGY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_ENERGY_LIBERTY := $(SRAM_ENERGY_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
SRAM_ENERGY_CELLS := $(SRAM_ENERGY_WORK)/sg13g2_stdcell.v
SRAM_ENERGY_SOURCES := tb/pkd_tb.sv tests/sram_energy/sram_energy_probe.sv $(SRAM_ENERGY_NETLIST)
SRAM_ENERGY_MODELS := \
	-v $(SRAM_ENERGY_CELLS) \
	-v $(SRAM_ENERGY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(SRAM_ENERGY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	-v $(SRAM_ENERGY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_ENERGY_OPTIONS = --liberty $(SRAM_ENERGY_LIBERTY) --period $(SRAM_ENERGY_PERIOD) --level $(LEVEL)

.PHONY: sram_energy sram_energy_fault

# Verilator drives the delayed nets of $setuphold but not those of $recrem, so every flop with a reset pin would
# stay in reset. The copy of the kit's cell models turns each $recrem into a $setuphold with the same nets.
$(SRAM_ENERGY_CELLS): $(SRAM_ENERGY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed 's/\$$recrem (/$$setuphold (/' $< > $@.new
	@test $$(grep -c '\$$recrem' $@.new) -eq 0 || { echo "FAIL  \$$recrem left in $@"; exit 1; }
	mv $@.new $@

# Reads the level's routed netlist as it stands; nothing of the flow is rebuilt. The simulation is built again
# only when the hash of its sources changes.
sram_energy: $(SRAM_ENERGY_CELLS)
	@test -n "$(SRAM_ENERGY_PERIOD)" || { echo "FAIL  no clock period for $(LEVEL) in designs/$(LEVEL).json"; exit 1; }
	@test -s $(SRAM_ENERGY_NETLIST) || { echo "FAIL  $(SRAM_ENERGY_NETLIST) is missing: route $(LEVEL) first"; exit 1; }
	@mkdir -p $(SRAM_ENERGY_DIR)
	@sha256sum $(SRAM_ENERGY_SOURCES) $(filter-out -v,$(SRAM_ENERGY_MODELS)) > $(SRAM_ENERGY_DIR)/sources.sha.new
	@if ! cmp -s $(SRAM_ENERGY_DIR)/sources.sha.new $(SRAM_ENERGY_DIR)/sources.sha \
		|| [ ! -x $(SRAM_ENERGY_DIR)/obj/Vpkd_tb ]; then \
		echo "== build the netlist simulation of $(LEVEL)"; \
		rm -rf $(SRAM_ENERGY_DIR)/obj $(SRAM_ENERGY_DIR)/sources.sha; \
		start=$$(date +%s); \
		$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
			-j $(SRAM_ENERGY_JOBS) --top-module pkd_tb -Mdir $(SRAM_ENERGY_DIR)/obj $(SRAM_ENERGY_SOURCES) \
			$(SRAM_ENERGY_MODELS) > $(SRAM_ENERGY_DIR)/build.log 2>&1 \
			|| { tail -20 $(SRAM_ENERGY_DIR)/build.log; echo "FAIL  the netlist simulation did not build"; exit 1; }; \
		echo "built in $$(( $$(date +%s) - start )) s"; \
	fi
	@mv $(SRAM_ENERGY_DIR)/sources.sha.new $(SRAM_ENERGY_DIR)/sources.sha

	@echo "== workload on the netlist of $(LEVEL) at $(SRAM_ENERGY_PERIOD) ns"
	@rm -f $(SRAM_ENERGY_DIR)/sram_edges.txt $(SRAM_ENERGY_DIR)/sram_energy.txt $(SRAM_ENERGY_DIR)/sram_energy.json
	@start=$$(date +%s); \
	timeout 900 $(SRAM_ENERGY_DIR)/obj/Vpkd_tb +test=workload +period_ns=$(SRAM_ENERGY_PERIOD) \
		+sram_edges=$(SRAM_ENERGY_DIR)/sram_edges.txt > $(SRAM_ENERGY_DIR)/run.log 2>&1; status=$$?; \
	echo "ran in $$(( $$(date +%s) - start )) s, exit $$status, $$(grep -E '^BENCH (PASS|FAIL)' $(SRAM_ENERGY_DIR)/run.log | tail -1)"

	$(PYTHON) scripts/sram_energy.py $(SRAM_ENERGY_DIR)/sram_edges.txt $(SRAM_ENERGY_OPTIONS) \
		--log $(SRAM_ENERGY_DIR)/run.log --signoff $(SRAM_ENERGY_SIGNOFF) --goal $(SRAM_ENERGY_GOAL) \
		--out $(SRAM_ENERGY_DIR)/sram_energy.txt --json $(SRAM_ENERGY_DIR)/sram_energy.json

# The count must fail, and write nothing, on an activity file whose enables are never asserted, a missing one, one
# with a line it cannot read, and a Liberty file in which one state of the enables has no A_CLK condition.
SRAM_ENERGY_FAULT := $(SRAM_ENERGY_WORK)/fault

# arguments: case, activity file, what is wrong, the expected FAIL text, further options
define sram_energy_expect_failure
	@rm -f $(SRAM_ENERGY_FAULT)/$(1).count
	@if $(PYTHON) scripts/sram_energy.py $(2) $(SRAM_ENERGY_OPTIONS) $(5) --out $(SRAM_ENERGY_FAULT)/$(1).count \
		> $(SRAM_ENERGY_FAULT)/$(1).log 2>&1; then echo "FAIL  sram_energy passed $(3)"; exit 1; fi
	@cat $(SRAM_ENERGY_FAULT)/$(1).log
	@grep -q "^FAIL  .*$(4)" $(SRAM_ENERGY_FAULT)/$(1).log || { echo "FAIL  no failure on $(3)"; exit 1; }
	@test ! -e $(SRAM_ENERGY_FAULT)/$(1).count || { echo "FAIL  a count was written for $(3)"; exit 1; }
	@echo "sram_energy fails on $(3), as it should"
endef

sram_energy_fault:
	@test -s $(SRAM_ENERGY_DIR)/sram_edges.txt \
		|| { echo "no activity file in $(SRAM_ENERGY_DIR): run make sram_energy first"; exit 1; }
	@mkdir -p $(SRAM_ENERGY_FAULT)
	@rm -f $(SRAM_ENERGY_FAULT)/missing.txt
	@awk '/^#/ { print; next } { $$4 = 0; $$5 = 0; $$6 = 0; print }' $(SRAM_ENERGY_DIR)/sram_edges.txt \
		> $(SRAM_ENERGY_FAULT)/never_asserted.txt
	@awk 'NR == 1000 { print "1000.000 r" } { print }' $(SRAM_ENERGY_DIR)/sram_edges.txt \
		> $(SRAM_ENERGY_FAULT)/cut_line.txt
	@sed 's/"A_MEN  & A_WEN  & !A_REN"/"A_MEN  \& A_WEN  \& A_REN"/' $(SRAM_ENERGY_LIBERTY) \
		> $(SRAM_ENERGY_FAULT)/no_write.lib
	@! cmp -s $(SRAM_ENERGY_LIBERTY) $(SRAM_ENERGY_FAULT)/no_write.lib \
		|| { echo "FAIL  the write condition was not found in $(SRAM_ENERGY_LIBERTY)"; exit 1; }
	$(call sram_energy_expect_failure,never_asserted,$(SRAM_ENERGY_FAULT)/never_asserted.txt,enables never asserted,\
		makes no access)
	$(call sram_energy_expect_failure,missing,$(SRAM_ENERGY_FAULT)/missing.txt,a missing activity file,is missing)
	$(call sram_energy_expect_failure,cut_line,$(SRAM_ENERGY_FAULT)/cut_line.txt,an unparsed line,unparsed line)
	$(call sram_energy_expect_failure,no_write,$(SRAM_ENERGY_DIR)/sram_edges.txt,a missing Liberty condition,no A_CLK \
		condition covers,--liberty $(SRAM_ENERGY_FAULT)/no_write.lib)
