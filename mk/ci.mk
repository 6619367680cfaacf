# Continuous integration and the project's own checks, included by the Makefile

include mk/sim.mk
include mk/bench.mk
include mk/list_unit.mk
include mk/interp_unit.mk
include mk/pair.mk
include mk/checks.mk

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
	$(OPENROAD) scripts/check_port_resets.tcl

# The same check with one register's reset pin moved onto the reset tree must fail.
check_port_resets_fault: $(B)/5_place.odb
	@if DAMAGE=1 $(OPENROAD) scripts/check_port_resets.tcl > $(B)/check_port_resets_fault.log 2>&1; then \
		echo "check_port_resets passed a spoiled design"; exit 1; fi
	@grep -q "^FAIL  chain_in_ready" $(B)/check_port_resets_fault.log || { echo "no failure of chain_in_ready"; exit 1; }
	@echo "check_port_resets fails on the spoiled design, as it should"

# What CI runs, in order of cost: the model, the cases, lint, the unit benches, sign-off's function checks,
# the flow through placement with its checks and the early runs of both levels.
ci: model_test cases-check lint list_unit interp_unit function pair_function eco1_function eco1_mutants flow_ci check_port_resets check_port_resets_fault scan_shift scan_shift_fault four_state four_state_fault pair_early

# Every level from its sources to GDS, sign-off of both levels, the project's own checks, and the checksums of the
# stage files and the host record for the run record. It takes hours and runs outside CI. Each part runs even when
# an earlier one fails, and the target fails if any did.
#
# The revision pkd_eco1 follows, on release 1.3's routed database. Its placement and tree are release 1.3's, which
# sign-off's frozen check holds, so the floorplan, tree and port reset checks are not run on it again.
ECO1_SIGNOFF_TARGETS := eco1_synth signoff_pkd scan_shift four_state views check_lef_antenna eco1_mutants \
	pair_signoff pair_flat pair_models

.PHONY: signoff
signoff:
	@status=0; \
	for target in signoff_pkd check_floorplan check_clock_tree check_port_resets scan_shift four_state \
	              views check_lef_antenna pair_signoff pair_flat pair_models; do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target || { echo "FAILED: $$target"; status=1; }; \
	done; \
	for target in $(ECO1_SIGNOFF_TARGETS); do \
	    echo "== eco1 $$target"; $(MAKE) --no-print-directory REVISION=eco1 $$target || { echo "FAILED: eco1 $$target"; status=1; }; \
	done; \
	for target in checksums host_record; do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target || { echo "FAILED: $$target"; status=1; }; \
	done; \
	exit $$status
