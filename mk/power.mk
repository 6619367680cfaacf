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
POWER_OPTIONS = --signoff $(SIGNOFF_DIR) --instances $(POWER_INSTANCES) --activity $(POWER_ACTIVITY) \
	--report $(POWER_REPORT) --database $(POWER_DB)

.PHONY: power_breakdown power_breakdown_fault

# Reads the last sign-off run as it stands; nothing is rebuilt.
power_breakdown:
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

# The same tables from a copy of the power table cut off halfway must fail, and write nothing.
power_breakdown_fault:
	@test -s $(POWER_WORK)/dump/splits.tsv -a -s $(POWER_WORK)/units/cells.tsv \
		|| { echo "no tables in $(POWER_WORK): run make power_breakdown first"; exit 1; }
	@mkdir -p $(POWER_WORK)/fault
	@rm -f $(POWER_WORK)/fault/power_breakdown.rst
	@head -n $$(( $$(wc -l < $(POWER_INSTANCES)) / 2 )) $(POWER_INSTANCES) > $(POWER_WORK)/fault/instances.tsv
	@if $(PYTHON) scripts/power_breakdown.py $(POWER_WORK)/dump $(POWER_WORK)/units $(POWER_OPTIONS) \
		--instances $(POWER_WORK)/fault/instances.tsv --out $(POWER_WORK)/fault/power_breakdown.rst \
		> $(POWER_WORK)/fault/check.log 2>&1; then echo "power_breakdown passed a cut power table"; exit 1; fi
	@cat $(POWER_WORK)/fault/check.log
	@grep -q "^FAIL  unclassified: .* have no row in the power table" $(POWER_WORK)/fault/check.log \
		|| { echo "no failure on the missing instances"; exit 1; }
	@test ! -e $(POWER_WORK)/fault/power_breakdown.rst || { echo "a breakdown was written"; exit 1; }
	@echo "power_breakdown fails on the cut power table, as it should"
