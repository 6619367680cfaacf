# Continuous integration and the project's own checks, included by the Makefile

include mk/sim.mk
include mk/bench.mk
include mk/list_unit.mk
include mk/interp_unit.mk
include mk/pair.mk
include mk/checks.mk
include mk/reset_locks.mk

.PHONY: ci model_test function pair_function check_port_resets check_port_resets_fault

model_test:
	$(PYTHON) model/test_model.py

# bench, coverage and mutants of the RTL, judged by sign-off
function:
	$(SIGNOFF) run signoff/pkd.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

# the test top's own bench, with both copies as RTL
pair_function:
	$(SIGNOFF) run signoff/pkd_pair.toml --only lock,design,bench --out build/signoff_function_pair

# the handshake outputs are cleared through their data inputs (design review R16)
check_port_resets: $(B)/5_place.odb
	PLACED=$(B)/5_place.odb $(OPENROAD) scripts/check_port_resets.tcl

# The same check with one register's reset pin moved onto the reset tree must fail.
check_port_resets_fault: $(B)/5_place.odb
	@if DAMAGE=1 PLACED=$(B)/5_place.odb $(OPENROAD) scripts/check_port_resets.tcl > $(B)/check_port_resets_fault.log 2>&1; then \
		echo "check_port_resets passed a spoiled design"; exit 1; fi
	@grep -q "^FAIL  chain_in_ready" $(B)/check_port_resets_fault.log || { echo "no failure of chain_in_ready"; exit 1; }
	@echo "check_port_resets fails on the spoiled design, as it should"

# What CI runs, in order of cost: the model, the strict antenna deck on its three small layouts, the cases, lint,
# the unit benches, sign-off's function checks of each level, the flow through placement with its checks, the
# grade's flow through global placement, and the early runs.
ci: model_test check_antenna_gds_fault cases-check lint list_unit interp_unit function pair_function reset_locks reset_locks_fault reset_lock_mutants eco1_function eco1_mutants f140_function f140_mutants f140_abstract f140_abstract_fault flow_ci f140_flow_ci check_port_resets check_port_resets_fault scan_shift scan_shift_fault four_state four_state_fault pair_early

# Every level from its sources to GDS, sign-off of all four levels, the project's own checks, and the checksums of
# the stage files and the host record for the run record. It takes hours and runs outside CI. After pkd's views,
# release 1.3 and the revision pkd_eco1 go on side by side (scripts/signoff_all.sh).
.PHONY: signoff
signoff:
	MAKE="$(MAKE)" RECORD="$(RECORD)" RELEASE="$(RELEASE)" scripts/signoff_all.sh
