# Warm resets with both buffers written, at each level, included by mk/ci.mk
#
# The cases tests/cases/reset_locks*.case run on a copy of the bench whose map port model keeps the lock record
# through a warm reset (tests/reset_locks/map_port.patch). Sign-off's bench takes the twelve runs of each design file.

.PHONY: reset_locks reset_locks_fault

reset_locks: eco1_rtl f140_rtl
	tests/reset_locks/run.sh designs/pkd.json build/reset_locks/pkd
	tests/reset_locks/run.sh designs/pkd_eco1.json build/reset_locks/pkd_eco1
	tests/reset_locks/run.sh designs/pkd_f140.json build/reset_locks/pkd_f140

# The same runs on a copy whose warm reset clears the lock record must all fail.
reset_locks_fault:
	@mkdir -p build/reset_locks
	@if tests/reset_locks/run.sh designs/pkd.json build/reset_locks/fault tests/reset_locks/locks_cleared.patch \
		> build/reset_locks/fault.log 2>&1; then echo "reset_locks passed a design whose warm reset clears the locks"; exit 1; fi
	@grep "BENCH FAIL" build/reset_locks/fault.log
	@grep -Eq "^bench: ([0-9]+) runs in [0-9]+ ms, \1 failed$$" build/reset_locks/fault.log \
		|| { echo "a run passed on the spoiled design"; exit 1; }
	@echo "reset_locks fails on the spoiled design, as it should"

# fixed mutants of the lock record and the cold-reset count, each caught by the reset_locks runs
.PHONY: reset_lock_mutants reset_lock_mutants_fault
reset_lock_mutants:
	$(PYTHON) scripts/reset_lock_mutants.py --work build/reset_locks/mutants

# The same check with a mutant that changes nothing added must report it as a survivor and fail.
reset_lock_mutants_fault:
	@mkdir -p build/reset_locks
	@if $(PYTHON) scripts/reset_lock_mutants.py --fault --work build/reset_locks/mutants_fault \
		> build/reset_locks/mutants_fault.log 2>&1; then echo "reset_lock_mutants passed an equivalent mutant"; exit 1; fi
	@grep -E "^(SURVIVED|RESET_LOCK_MUTANTS|FAIL)" build/reset_locks/mutants_fault.log
	@grep -q "^SURVIVED  equivalent" build/reset_locks/mutants_fault.log \
		|| { echo "the equivalent mutant was not reported as a survivor"; exit 1; }
	@echo "reset_lock_mutants fails with an equivalent mutant, as it should"
