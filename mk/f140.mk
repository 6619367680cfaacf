# Speed grade pkd_f140: the function of pkd_eco1 closed at 140 MHz, included by the Makefile
#
# The frozen RTL, release 1.3's constraints and its flow stay as they are. The grade's RTL is a copy of the frozen
# RTL in its own build folder with eco/notch.patch applied, and then the grade's own changes, f140/rtl.patch. Where
# the grade's flow differs, its scripts are in f140/flow. Targets of the grade's folder are made with REVISION=f140,
# which the f140_* targets here pass on.
#
# REVISION=f140_trial builds the trial of the grade's starting RTL (the frozen RTL with the notch alone) at 140 MHz
# on release 1.3's floorplan and flow settings, in build/pkd_f140_trial.

F140_PATCHES := eco/notch.patch f140/rtl.patch f140/interp.patch

ifneq ($(filter f140 f140_trial,$(REVISION)),)
# the trial leaves out the grade's own changes
ifeq ($(REVISION),f140_trial)
F140_PATCHES := eco/notch.patch
endif

$(B)/rtl.key: designs/pkd.json $(PKD_RTL) $(F140_PATCHES) FORCE
	@mkdir -p $(B)
	@sha256sum designs/pkd.json $(PKD_RTL) $(F140_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

$(RTL_FILES) &: $(B)/rtl.key
	rm -rf $(B)/rtl
	mkdir -p $(B)/rtl
	cp $(PKD_RTL) $(B)/rtl/
	for patch in $(F140_PATCHES); do patch -d $(B) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $(RTL_FILES)
endif

.PHONY: f140_rtl f140_trial f140_place f140_function
f140_rtl:
	$(MAKE) --no-print-directory REVISION=f140 $(addprefix build/pkd_f140/rtl/,$(notdir $(PKD_RTL)))

# the trial: synthesis, placement and placed timing at 140 MHz
f140_trial:
	$(MAKE) --no-print-directory REVISION=f140_trial place

f140_place:
	$(MAKE) --no-print-directory REVISION=f140 place

# bench and coverage of the grade's RTL, judged by sign-off
f140_function: f140_rtl
	$(SIGNOFF) run signoff/pkd_f140.toml --only lock,design,bench --out build/signoff_function_f140

# Energy per cycle on the workload at most 10% above release 1.5's, on sign-off's figure and counted, from the
# routed netlists and sign-off runs as they stand
.PHONY: f140_energy f140_energy_fault
F140_ENERGY := build/sram_energy/pkd_f140/sram_energy.json
F140_ENERGY_REFERENCE := build/sram_energy/pkd/sram_energy.json

f140_energy:
	$(MAKE) --no-print-directory sram_energy LEVEL=pkd SRAM_ENERGY_SIGNOFF=build/signoff/pkd
	$(MAKE) --no-print-directory sram_energy LEVEL=pkd_f140
	$(PYTHON) scripts/energy_ratio.py $(F140_ENERGY) $(F140_ENERGY_REFERENCE) --max 1.10

# The same comparison with the grade's counted total raised by a fifth must fail.
f140_energy_fault:
	@mkdir -p build/sram_energy/fault
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["counted_total_mw"] *= 1.2; \
		json.dump(d, open(sys.argv[2], "w"))' $(F140_ENERGY) build/sram_energy/fault/f140_raised.json
	@if $(PYTHON) scripts/energy_ratio.py build/sram_energy/fault/f140_raised.json $(F140_ENERGY_REFERENCE) --max 1.10 \
		> build/sram_energy/fault/f140_energy.log; then echo "energy_ratio passed a raised count"; exit 1; fi
	@cat build/sram_energy/fault/f140_energy.log
	@grep -q "^FAIL  counted" build/sram_energy/fault/f140_energy.log || { echo "no failure of the counted figure"; exit 1; }
	@echo "energy_ratio fails on the raised count, as it should"

# What CI runs of the grade's flow: through global placement, with sign-off's early run on it
.PHONY: f140_flow_ci
f140_flow_ci:
	$(MAKE) --no-print-directory REVISION=f140 global_place
	$(SIGNOFF) run signoff/pkd_f140.toml --early build/pkd_f140/4_global_place.odb --out build/signoff_early_f140

# The grade fits release 1.3's slot: its committed abstract has release 1.3's size, pins, pin shapes and supply
# pins (scripts/compare_abstracts.py; antenna figures and obstructions may differ).
.PHONY: f140_abstract f140_abstract_fault
f140_abstract:
	$(PYTHON) scripts/compare_abstracts.py views/pkd.lef views_f140/pkd.lef

# The same comparison against a copy with one signal pin moved by a track and one VDD strap cut short must fail on
# both.
f140_abstract_fault:
	@mkdir -p build/f140_abstract
	$(PYTHON) scripts/spoil_abstract.py views_f140/pkd.lef build/f140_abstract/spoiled.lef
	@if $(PYTHON) scripts/compare_abstracts.py views/pkd.lef build/f140_abstract/spoiled.lef \
		> build/f140_abstract/fault.log; then echo "compare_abstracts passed a spoiled abstract"; exit 1; fi
	@grep FAIL build/f140_abstract/fault.log
	@grep -q "^FAIL  pins/shapes  2 differ: VDD chain_in_valid" build/f140_abstract/fault.log \
		|| { echo "no failure of chain_in_valid and VDD"; exit 1; }
	@grep -q "^FAIL  pins/supply" build/f140_abstract/fault.log || { echo "no failure of the supply pins"; exit 1; }
	@echo "compare_abstracts fails on the spoiled abstract, as it should"

# Worst slack by group, release 1.3 against the grade, on the routed databases and sign-off's parasitics of the
# last whole runs (build/signoff/pkd and build/signoff/pkd_f140): setup and hold at the slow and the fast corner in
# both modes. The tables go to build/f140_groups/MODE_CHECK.rst for the release record.
.PHONY: f140_groups
GROUP_SPEF_slow := slow_1p08V_125C.spef
GROUP_SPEF_fast := fast_1p32V_m40C.spef
GROUP_RUNS := $(foreach level,pkd pkd_f140,$(foreach mode,func shift,$(foreach check,setup hold,\
	$(foreach corner,slow fast,$(level):$(mode):$(check):$(corner)))))
f140_groups:
	@mkdir -p build/f140_groups
	@for run in $(GROUP_RUNS); do echo $$run; done | xargs -P 4 -I RUN bash -c 'IFS=: read level mode check corner <<< RUN; \
		sdc=constraints/$$([ $$level = pkd ] && echo pkd || echo pkd_f140).sdc; \
		spef=build/signoff/$$level/parasitics/$$([ $$corner = slow ] && echo $(GROUP_SPEF_slow) || echo $(GROUP_SPEF_fast)); \
		test -f $$spef || { echo "f140_groups: no $$spef"; exit 255; }; \
		DB=build/$$level/final.odb SDC=$$sdc SPEF=$$spef MODE=$$mode CHECK=$$check CORNER=$$corner PROPAGATED=1 \
		OUT=build/f140_groups/$${level}_$${mode}_$${check}_$${corner} $(OPENROAD) scripts/slack_groups.tcl \
		> build/f140_groups/$${level}_$${mode}_$${check}_$${corner}.log 2>&1 \
		|| { tail -3 build/f140_groups/$${level}_$${mode}_$${check}_$${corner}.log; exit 255; }'
	for mode in func shift; do for check in setup hold; do \
		$(PYTHON) scripts/group_table.py $(foreach corner,slow fast,"release 1.5, $(corner)=build/f140_groups/pkd_$${mode}_$${check}_$(corner).tsv" \
		"pkd_f140, $(corner)=build/f140_groups/pkd_f140_$${mode}_$${check}_$(corner).tsv") \
		> build/f140_groups/$${mode}_$${check}.rst || exit 1; done; done
	@echo "tables in build/f140_groups/{func,shift}_{setup,hold}.rst"
