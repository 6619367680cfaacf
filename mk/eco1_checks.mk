# Checks of revision pkd_eco1's RTL, included by the Makefile after mk/eco1.mk

ECO1_MUTANTS_DIR ?= build/checks/eco1_mutants

.PHONY: eco1_mutants eco1_mutants_fault

# fixed mutants of the notch logic, each caught by the notch run
eco1_mutants: eco1_rtl
	$(PYTHON) scripts/eco_mutants.py --work $(ECO1_MUTANTS_DIR)

# The same check with a mutant that changes nothing added must report it as a survivor and fail.
eco1_mutants_fault: eco1_rtl
	@mkdir -p $(ECO1_MUTANTS_DIR)_fault
	@if $(PYTHON) scripts/eco_mutants.py --fault --work $(ECO1_MUTANTS_DIR)_fault \
		> $(ECO1_MUTANTS_DIR)_fault/check.log 2>&1; then echo "eco_mutants passed an equivalent mutant"; exit 1; fi
	@grep -E "^(SURVIVED|ECO1_MUTANTS|FAIL)" $(ECO1_MUTANTS_DIR)_fault/check.log
	@grep -q "^SURVIVED  equivalent" $(ECO1_MUTANTS_DIR)_fault/check.log \
		|| { echo "the equivalent mutant was not reported as a survivor"; exit 1; }
	@echo "eco_mutants fails with an equivalent mutant, as it should"
