# Figures of the integration notes, included by the Makefile

PKD_REPORT ?= build/signoff/pkd/report.json
PAIR_REPORT ?= build/signoff/pkd_pair/report.json
FIGURES_DIR ?= build/integration_figures
FIGURES_OPTIONS ?=

.PHONY: integration_figures integration_figures_fault

# Reads the last sign-off reports and the databases they signed off, as they stand; nothing is rebuilt.
integration_figures:
	$(PYTHON) scripts/integration_figures.py $(PKD_REPORT) $(PAIR_REPORT) --work $(FIGURES_DIR) $(FIGURES_OPTIONS)

# The same run on a copy of pkd's report without its clock power must fail.
integration_figures_fault:
	@mkdir -p $(FIGURES_DIR)/fault
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["clock_power_mw"]; \
		json.dump(report, open(sys.argv[2], "w"), indent=1)' $(PKD_REPORT) $(FIGURES_DIR)/fault/report.json
	@if $(PYTHON) scripts/integration_figures.py $(FIGURES_DIR)/fault/report.json $(PAIR_REPORT) --work $(FIGURES_DIR)/fault \
		--out $(FIGURES_DIR)/fault/integration_figures.rst $(FIGURES_OPTIONS) > $(FIGURES_DIR)/fault/check.log 2>&1; then \
		echo "integration_figures passed a report without clock_power_mw"; exit 1; fi
	@grep "^FAIL" $(FIGURES_DIR)/fault/check.log
	@grep -q "^FAIL  .*: no figure clock_power_mw$$" $(FIGURES_DIR)/fault/check.log || { echo "no failure on clock_power_mw"; exit 1; }
	@test ! -e $(FIGURES_DIR)/fault/integration_figures.rst || { echo "a figures file was written"; exit 1; }
	@echo "integration_figures fails on the report without clock_power_mw, as it should"
