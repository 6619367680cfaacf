# Checks of the 140 MHz grade's RTL, included by the Makefile after mk/f140.mk

F140_MUTANTS_DIR ?= build/f140_mutants

.PHONY: f140_mutants f140_mutants_fault

# every mutant drawn from the lines of f140/rtl.patch and f140/interp.patch, caught by the grade's bench runs
f140_mutants: f140_rtl
	$(PYTHON) scripts/grade_mutants.py --work $(F140_MUTANTS_DIR)/check

# Without the notch run no peak has a Doppler plateau at bin 0, so the zero-curvature mutants of the
# interpolator must survive and the check must fail.
f140_mutants_fault: f140_rtl
	@mkdir -p $(F140_MUTANTS_DIR)
	@if $(PYTHON) scripts/grade_mutants.py --leave-out +test=notch --work $(F140_MUTANTS_DIR)/fault \
		> $(F140_MUTANTS_DIR)/fault.log 2>&1; then echo "grade_mutants passed without the notch run"; exit 1; fi
	@grep -E "^(SURVIVED|PKD_F140_MUTANTS|FAIL)" $(F140_MUTANTS_DIR)/fault.log
	@grep -q "^SURVIVED .*doppler_flat ?" $(F140_MUTANTS_DIR)/fault.log \
		|| { echo "no zero-curvature mutant survived without the notch run"; exit 1; }
	@echo "grade_mutants fails without the notch run, as it should"
