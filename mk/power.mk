# Clock and register power of the signed-off pkd, included by the Makefile

SIGNOFF_DIR ?= build/signoff/pkd
POWER_DB ?= $(SIGNOFF_DIR)/layout/final.odb
POWER_INSTANCES ?= $(SIGNOFF_DIR)/power/instances.tsv
POWER_ACTIVITY ?= $(SIGNOFF_DIR)/activity/activity.tcl
POWER_SPEF ?= $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef
POWER_REPORT ?= $(SIGNOFF_DIR)/report.json
POWER_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SIGNOFF_DIR)/power/macro0.lib
POWER_WORK ?= build/power_breakdown
POWER_THREADS ?= 4
POWER_OUT ?= runs/power_breakdown.rst
POWER_SRAM_ENERGY ?= build/sram_energy/pkd/sram_energy.json
POWER_OPTIONS = --signoff $(SIGNOFF_DIR) --instances $(POWER_INSTANCES) --activity $(POWER_ACTIVITY) \
	--report $(POWER_REPORT) --database $(POWER_DB) --sram-energy $(POWER_SRAM_ENERGY)

.PHONY: power_breakdown power_breakdown_fault

# Reads the last sign-off run and the SRAM count as they stand; nothing is rebuilt.
power_breakdown:
	@test -s "$(POWER_SRAM_ENERGY)" \
		|| { echo "FAIL  SRAM count '$(POWER_SRAM_ENERGY)' is missing: run make sram_energy first"; exit 1; }
	@rm -rf $(POWER_WORK)/dump $(POWER_WORK)/units
	@mkdir -p $(POWER_WORK)
	SIGNOFF_DIR=$(SIGNOFF_DIR) DB=$(POWER_DB) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_ACTIVITY) \
		PORTS_SDC=$(SIGNOFF_DIR)/power/ports.sdc LIBERTY="$(POWER_LIBERTY)" OUT=$(POWER_WORK)/dump \
		$(OPENROAD) -threads $(POWER_THREADS) scripts/power_breakdown.tcl > $(POWER_WORK)/dump.log 2>&1 \
		|| { grep -E "^(FAIL|Error)" $(POWER_WORK)/dump.log || tail -5 $(POWER_WORK)/dump.log; exit 1; }
	DB=$(POWER_DB) OUT=$(POWER_WORK)/units $(OPENROAD) -threads $(POWER_THREADS) scripts/unit_dump.tcl \
		> $(POWER_WORK)/unit_dump.log 2>&1 || { tail -5 $(POWER_WORK)/unit_dump.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py $(POWER_WORK)/dump $(POWER_WORK)/units $(POWER_OPTIONS) \
		--out $(POWER_OUT)

# The same tables from a copy of the power table cut off halfway, or from an SRAM count short of a bank, must fail
# and write nothing, and the target itself must fail without its SRAM count.
power_breakdown_fault:
	@test -s $(POWER_WORK)/dump/splits.tsv -a -s $(POWER_WORK)/units/cells.tsv \
		|| { echo "no tables in $(POWER_WORK): run make power_breakdown first"; exit 1; }
	@mkdir -p $(POWER_WORK)/fault
	@rm -f $(POWER_WORK)/fault/power_breakdown.rst $(POWER_WORK)/fault/missing.json
	@head -n $$(( $$(wc -l < $(POWER_INSTANCES)) / 2 )) $(POWER_INSTANCES) > $(POWER_WORK)/fault/instances.tsv
	@if $(PYTHON) scripts/power_breakdown.py $(POWER_WORK)/dump $(POWER_WORK)/units $(POWER_OPTIONS) \
		--instances $(POWER_WORK)/fault/instances.tsv --out $(POWER_WORK)/fault/power_breakdown.rst \
		> $(POWER_WORK)/fault/check.log 2>&1; then echo "power_breakdown passed a cut power table"; exit 1; fi
	@cat $(POWER_WORK)/fault/check.log
	@grep -q "^FAIL  unclassified: .* have no row in the power table" $(POWER_WORK)/fault/check.log \
		|| { echo "no failure on the missing instances"; exit 1; }
	@test ! -e $(POWER_WORK)/fault/power_breakdown.rst || { echo "a breakdown was written"; exit 1; }
	@echo "power_breakdown fails on the cut power table, as it should"
	@$(PYTHON) -c 'import json, sys; count = json.load(open(sys.argv[1])); del count["banks"][sorted(count["banks"])[-1]]; \
		json.dump(count, open(sys.argv[2], "w"))' $(POWER_SRAM_ENERGY) $(POWER_WORK)/fault/sram_energy.json
	@cp $(dir $(POWER_SRAM_ENERGY))sources.sha $(POWER_WORK)/fault/sources.sha
	@if $(PYTHON) scripts/power_breakdown.py $(POWER_WORK)/dump $(POWER_WORK)/units $(POWER_OPTIONS) \
		--sram-energy $(POWER_WORK)/fault/sram_energy.json --out $(POWER_WORK)/fault/power_breakdown.rst \
		> $(POWER_WORK)/fault/sram.log 2>&1; then \
		echo "power_breakdown passed an SRAM count short of a bank"; exit 1; fi
	@cat $(POWER_WORK)/fault/sram.log
	@grep -q "^FAIL  SRAM count and power table differ: no count for" $(POWER_WORK)/fault/sram.log \
		|| { echo "no failure on the bank without a count"; exit 1; }
	@test ! -e $(POWER_WORK)/fault/power_breakdown.rst || { echo "a breakdown was written"; exit 1; }
	@echo "power_breakdown fails on an SRAM count short of a bank, as it should"
	@if $(MAKE) --no-print-directory power_breakdown POWER_SRAM_ENERGY=$(POWER_WORK)/fault/missing.json \
		POWER_OUT=$(POWER_WORK)/fault/power_breakdown.rst > $(POWER_WORK)/fault/missing.log 2>&1; then \
		echo "make power_breakdown passed without its SRAM count"; exit 1; fi
	@cat $(POWER_WORK)/fault/missing.log
	@grep -q "^FAIL  SRAM count .* is missing" $(POWER_WORK)/fault/missing.log \
		|| { echo "no failure on the missing SRAM count"; exit 1; }
	@echo "make power_breakdown fails without its SRAM count, as it should"
