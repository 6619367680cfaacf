# The test top pkd_pair, included by the Makefile

# On the revision and on the 140 MHz grade the test top is a level of its own, pkd_pair_eco1 or pkd_pair_f140, in
# its own folder, so that no build overwrites another's databases. The grade's test top has its own constraints at
# 7.142 ns and its own flat timing and model check scripts, since those in scripts/ read constraints/pkd_pair.sdc.
PAIR_SDC := constraints/pkd_pair.sdc
PAIR_FLAT_TCL := scripts/flat_timing.tcl
PAIR_MODELS_TCL := scripts/check_models.tcl
ifeq ($(REVISION),eco1)
PAIR_NAME := pkd_pair_eco1
else ifeq ($(REVISION),f140)
PAIR_NAME := pkd_pair_f140
PAIR_SDC := constraints/pkd_pair_f140.sdc
PAIR_FLAT_TCL := f140/flow/pair_flat_timing.tcl
PAIR_MODELS_TCL := f140/flow/pair_check_models.tcl
else
PAIR_NAME := pkd_pair
endif
PAIR_JSON := designs/$(PAIR_NAME).json
PAIR_DIR := build/$(PAIR_NAME)
export PAIR_DIR
export PAIR_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PAIR_JSON)"))["files"]))')
P := $(PAIR_DIR)
PAIR_THREADS ?= 4

.PHONY: pair_synth pair_early
pair_synth: $(P)/synth.v

$(P)/synth.v: $(PAIR_JSON) $(PAIR_FILES) flow/pair_synth.tcl
	@mkdir -p $(P)
	$(YOSYS) -c flow/pair_synth.tcl > $(P)/synth.log 2>&1 || { tail -20 $(P)/synth.log; exit 1; }

# sign-off's early run on the synthesized test top: constraints and exceptions in both modes
pair_early: $(P)/synth.v
	$(SIGNOFF) run signoff/$(PAIR_NAME).toml --early $(P)/synth.v --out build/signoff_early_$(PAIR_NAME) -j $(PAIR_THREADS)

# ---------------------------------------------------------------------------
# pkd's views
#
# The test top is built on pkd's hand-off views. Until they exist, provisional ones are made from the placed
# pkd, with the same commands and estimated parasitics in place of extracted ones.

# pkd's own views are hashed into the stage keys but are no prerequisites here, so no make of the test top
# ever starts pkd's flow. Only the provisional ones are built from here.
PKD_VIEWS ?= $(if $(wildcard $(B)/views/pkd.lef),$(B)/views,$(P)/provisional)
PKD_VIEW_FILES := $(addprefix $(PKD_VIEWS)/,pkd.lef pkd.v $(foreach corner,slow typ fast,pkd_$(corner).lib pkd_$(corner).spef))
PKD_VIEW_DEPS := $(if $(filter $(P)/provisional,$(PKD_VIEWS)),$(PKD_VIEW_FILES))
STA ?= sta -no_init -exit
PAIR_ENV := BUILD_DIR=$(P) SDC_FILE=$(PAIR_SDC) THREADS=$(PAIR_THREADS) PKD_VIEWS=$(PKD_VIEWS) \
	PAIR_CLOCK_AT_REGISTERS=1
PAIR_SCRIPTS := flow/common.tcl flow/settings.tcl flow/pair_common.tcl flow/pair_settings.tcl $(PAIR_SDC)

.PHONY: pair_provisional
pair_provisional: $(addprefix $(P)/provisional/,pkd.lef pkd.v $(foreach corner,slow typ fast,pkd_$(corner).lib))

$(P)/provisional/pkd_%.lib: flow/pair_provisional.tcl
	@test -f $(B)/5_place.odb || { echo "$(B)/5_place.odb: pkd is not placed yet"; exit 1; }
	@mkdir -p $(P)/provisional
	VIEW=timing CORNER=$* PKD_PLACED=$(B)/5_place.odb PKD_VIEWS=$(P)/provisional BUILD_DIR=$(B) THREADS=1 \
		$(OPENROAD) flow/pair_provisional.tcl > $(P)/provisional/timing_$*.log 2>&1 || { tail -5 $(P)/provisional/timing_$*.log; exit 1; }

$(P)/provisional/pkd.lef $(P)/provisional/pkd.v &: flow/pair_provisional.tcl
	@test -f $(B)/5_place.odb || { echo "$(B)/5_place.odb: pkd is not placed yet"; exit 1; }
	@mkdir -p $(P)/provisional
	VIEW=abstract PKD_PLACED=$(B)/5_place.odb PKD_VIEWS=$(P)/provisional BUILD_DIR=$(B) THREADS=1 \
		$(OPENROAD) flow/pair_provisional.tcl > $(P)/provisional/abstract.log 2>&1 || { tail -5 $(P)/provisional/abstract.log; exit 1; }

$(P)/provisional/pkd_%.spef: $(P)/provisional/pkd_%.lib ;

# ---------------------------------------------------------------------------
# physical flow of the test top
#
# As for pkd, a stage reruns when the hash of its inputs changes, and the views' files are among those inputs.

define pair_key
	@mkdir -p $(P)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define pair_stage
	@echo "== pkd_pair $(1)"
	@start=$$(date +%s); $(PAIR_ENV) $(2) > $(P)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(P)/runtime.log; \
	if [ $$status -ne 0 ]; then grep -E -i "^error|\] error|error:" $(P)/$(1).log | tail -5; exit $$status; fi
endef

.PHONY: pair_floorplan pair_pdn pair_place pair_cts pair_route pair_gds pair_final
pair_floorplan: $(P)/1_floorplan.odb
pair_pdn: $(P)/2_pdn.odb
pair_place: $(P)/3_place.odb
pair_cts: $(P)/4_cts.rpt
pair_route: $(P)/5_route.odb
pair_final: $(P)/final.odb
pair_gds: $(P)/final.gds

$(P)/1_floorplan.key: $(P)/synth.v flow/pair_floorplan.tcl $(PAIR_SCRIPTS) $(PKD_VIEW_DEPS) FORCE
	$(call pair_key,$(filter-out FORCE,$^) $(PKD_VIEW_FILES),views=$(PKD_VIEWS))
$(P)/1_floorplan.odb: $(P)/1_floorplan.key
	$(call pair_stage,1_floorplan,$(OPENROAD) flow/pair_floorplan.tcl)

$(P)/2_pdn.key: $(P)/1_floorplan.key flow/pair_pdn.tcl $(PAIR_SCRIPTS) FORCE
	$(call pair_key,$(filter-out FORCE,$^))
$(P)/2_pdn.odb: $(P)/2_pdn.key | $(P)/1_floorplan.odb
	$(call pair_stage,2_pdn,$(OPENROAD) flow/pair_pdn.tcl)

$(P)/3_place.key: $(P)/2_pdn.key flow/pair_place.tcl $(PAIR_SCRIPTS) FORCE
	$(call pair_key,$(filter-out FORCE,$^))
$(P)/3_place.odb: $(P)/3_place.key | $(P)/2_pdn.odb
	$(call pair_stage,3_place,$(OPENROAD) flow/pair_place.tcl)

$(P)/4_cts.key: $(P)/3_place.key flow/pair_cts.tcl $(PAIR_SCRIPTS) FORCE
	$(call pair_key,$(filter-out FORCE,$^))
$(P)/4_cts.odb: $(P)/4_cts.key | $(P)/3_place.odb
	$(call pair_stage,4_cts,$(OPENROAD) flow/pair_cts.tcl)

# The tree must balance the copies and keep the insertion delay in its limit at every corner.
$(P)/4_cts.rpt: $(P)/4_cts.odb flow/pair_clock_check.tcl
	$(call pair_stage,4_cts_slow,CORNER=slow $(OPENROAD) flow/pair_clock_check.tcl)
	$(call pair_stage,4_cts_typ,CORNER=typ $(OPENROAD) flow/pair_clock_check.tcl)
	$(call pair_stage,4_cts_fast,CORNER=fast $(OPENROAD) flow/pair_clock_check.tcl)
	@cat $(P)/4_cts_slow.rpt $(P)/4_cts_typ.rpt $(P)/4_cts_fast.rpt | tee $@

$(P)/5_route.key: $(P)/4_cts.key flow/pair_route.tcl $(PAIR_SCRIPTS) FORCE
	$(call pair_key,$(filter-out FORCE,$^))
$(P)/5_route.odb: $(P)/5_route.key | $(P)/4_cts.rpt
	$(call pair_stage,5_route,$(OPENROAD) flow/pair_route.tcl)

$(P)/final.odb: $(P)/5_route.odb
	cp $< $@

# GDS with both copies' own layout from pkd's GDS
$(P)/final.gds: $(P)/final.odb flow/pair_gds.py
	@test -f $(PKD_VIEWS)/pkd.gds || { echo "$(PKD_VIEWS)/pkd.gds: no GDS of pkd to merge"; exit 1; }
	$(call pair_stage,gds,$(KLAYOUT) -b -r flow/pair_gds.py -rd def_file=$(P)/5_route.def -rd pkd_lef=$(PKD_VIEWS)/pkd.lef -rd pkd_gds=$(PKD_VIEWS)/pkd.gds -rd gds_file=$@)

# ---------------------------------------------------------------------------
# flat timing and the model check of the chain hops, one corner a session
#
# Both always run: each takes a minute or two, and they read pkd's views, which make does not track here.

PAIR_CORNERS := slow typ fast
.PHONY: pair_flat pair_models pair_models_fault
pair_flat: $(foreach corner,$(PAIR_CORNERS),$(P)/flat/hops_$(corner).tsv)
pair_models: $(foreach corner,$(PAIR_CORNERS),$(P)/models/hops_$(corner).tsv)

$(P)/flat/hops_%.tsv: $(P)/final.odb $(PAIR_FLAT_TCL) $(PAIR_SDC) FORCE
	@mkdir -p $(P)/flat
	CORNER=$* $(PAIR_ENV) $(STA) $(PAIR_FLAT_TCL) > $(P)/flat/flat_$*.log 2>&1 || { tail -5 $(P)/flat/flat_$*.log; exit 1; }
	@grep -E "^(hop|worst)" $(P)/flat/flat_$*.log | tail -3

$(P)/models/hops_%.tsv: $(P)/flat/hops_%.tsv $(PAIR_MODELS_TCL) $(PAIR_SDC) FORCE
	@mkdir -p $(P)/models
	CORNER=$* $(PAIR_ENV) $(STA) $(PAIR_MODELS_TCL) > $(P)/models/models_$*.log 2>&1 || { tail -8 $(P)/models/models_$*.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(P)/models/models_$*.log

# The same check with the fast corner's view in place of the slow one must fail.
pair_models_fault: $(P)/flat/hops_slow.tsv
	@mkdir -p $(P)/models
	@if CORNER=slow VIEW_CORNER=fast $(PAIR_ENV) $(STA) $(PAIR_MODELS_TCL) > $(P)/models/models_fault.log 2>&1; then \
		echo "check_models passed the fast view against slow flat timing"; exit 1; fi
	@grep -E "^(FAIL|VIEW)" $(P)/models/models_fault.log
	@echo "check_models fails on the wrong corner's view, as it should"

# ---------------------------------------------------------------------------
# sign-off of the test top

.PHONY: pair_signoff
pair_signoff: $(P)/final.odb $(P)/final.gds
	$(SIGNOFF) run signoff/$(PAIR_NAME).toml -j $(PAIR_THREADS) $(SIGNOFF_RECORD)

.PHONY: pair_image
pair_image: $(P)/5_route.odb
	IMAGE=runs/pair_routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/pair_image.tcl > $(P)/image.log 2>&1
	$(PYTHON) flow/png_levels.py runs/pair_routed.png
