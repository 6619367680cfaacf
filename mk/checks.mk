# Scan shift and four-state simulation of pkd, included by mk/ci.mk

ifeq ($(REVISION),eco1)
CHECKS_DIR := build/checks_eco1
SCAN_SOURCE := $(B)/5_place.odb
else ifeq ($(REVISION),f140)
CHECKS_DIR := build/checks_f140
SCAN_SOURCE := $(B)/5_place.odb
else
CHECKS_DIR := build/checks
SCAN_SOURCE := $(B)/5_place.odb
endif
SCAN_NETLIST := $(CHECKS_DIR)/scan/pkd_place.v
SCAN_DAMAGED := $(CHECKS_DIR)/scan_fault/pkd_place_damaged.v

.PHONY: scan_shift scan_shift_fault four_state four_state_fault

$(SCAN_NETLIST): $(SCAN_SOURCE) scripts/scan_shift.tcl
	@mkdir -p $(@D)
	PLACED=$< NETLIST=$@ $(OPENROAD) scripts/scan_shift.tcl > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }

# every chain of the placed netlist flushed in shift mode
scan_shift: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $< --work $(CHECKS_DIR)/scan

# A copy with chain 2 cut and a synchronizer flop at the end of chain 6 must fail the trace, and must fail the
# simulation against the chains of the good netlist.
scan_shift_fault: $(SCAN_NETLIST)
	@mkdir -p $(dir $(SCAN_DAMAGED))
	@DAMAGE=1 PLACED=$(SCAN_SOURCE) NETLIST=$(SCAN_DAMAGED) $(OPENROAD) scripts/scan_shift.tcl \
		> $(CHECKS_DIR)/scan_fault/netlist.log 2>&1 || { tail -5 $(CHECKS_DIR)/scan_fault/netlist.log; exit 1; }
	@grep "^DAMAGE" $(CHECKS_DIR)/scan_fault/netlist.log
	@if $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_DAMAGED) --expect $(SCAN_NETLIST) \
		--work $(CHECKS_DIR)/scan_fault > $(CHECKS_DIR)/scan_fault/check.log 2>&1; then \
		echo "scan_shift passed a spoiled netlist"; exit 1; fi
	@grep -E "FAIL" $(CHECKS_DIR)/scan_fault/check.log
	@grep -q "^FAIL  chain 2 is cut" $(CHECKS_DIR)/scan_fault/check.log || { echo "no cut found in chain 2"; exit 1; }
	@grep -q "^FAIL  chain 6 ends on the reset synchronizer" $(CHECKS_DIR)/scan_fault/check.log \
		|| { echo "no synchronizer found at the end of chain 6"; exit 1; }
	@grep -q "^chain 2: FAIL" $(CHECKS_DIR)/scan_fault/check.log || { echo "chain 2 shifted cleanly"; exit 1; }
	@echo "scan_shift fails on the spoiled netlist, as it should"

four_state: $(if $(REVISION),$(REVISION)_rtl)
	$(PYTHON) scripts/four_state.py --design $(DESIGN_JSON) --work $(CHECKS_DIR)/four_state

# The same run with the reset of chain_out_last taken out of a copy of the RTL must fail.
four_state_fault:
	@mkdir -p $(CHECKS_DIR)/four_state_fault
	@if $(PYTHON) scripts/four_state.py --design $(DESIGN_JSON) --fault --work $(CHECKS_DIR)/four_state_fault \
		> $(CHECKS_DIR)/four_state_fault/check.log 2>&1; then echo "four_state passed a spoiled design"; exit 1; fi
	@grep -m2 "^X at" $(CHECKS_DIR)/four_state_fault/check.log; grep "^FOUR_STATE" $(CHECKS_DIR)/four_state_fault/check.log
	@grep -q "chain_out_last x" $(CHECKS_DIR)/four_state_fault/check.log || { echo "chain_out_last was never unknown"; exit 1; }
	@echo "four_state fails on the spoiled design, as it should"
