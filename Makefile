# pkd build

SHELL := /bin/bash
.DEFAULT_GOAL := place
.PHONY: FORCE

# ---------------------------------------------------------------------------
# tools and kit

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
SIGNOFF ?= signoff
export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TMPDIR := /tmp

# ---------------------------------------------------------------------------
# physical flow: synthesis to detailed placement
#
# A stage reruns when the hash of its inputs changes, not their dates. Each stage's key file holds the hash of
# its scripts, settings and the key of the stage before it, and is rewritten only when that hash changes.

# REVISION=eco1 builds the revision pkd_eco1 from its patched RTL in its own folder (mk/eco1.mk).
REVISION ?=
ifeq ($(REVISION),)
DESIGN_JSON ?= designs/pkd.json
export BUILD_DIR := build/pkd
SIGNOFF_NAME := pkd
else ifeq ($(REVISION),eco1)
DESIGN_JSON := designs/pkd_eco1.json
export BUILD_DIR := build/pkd_eco1
SIGNOFF_NAME := pkd_eco1
else ifeq ($(REVISION),f140)
DESIGN_JSON := designs/pkd_f140.json
# F140_BUILD gives a trial of the grade's flow a folder of its own.
F140_BUILD ?= build/pkd_f140
export BUILD_DIR := $(F140_BUILD)
SIGNOFF_NAME := pkd_f140
else ifeq ($(REVISION),f140_trial)
DESIGN_JSON := designs/pkd_f140.json
export BUILD_DIR := build/pkd_f140_trial
SIGNOFF_NAME := pkd_f140
else
$(error REVISION=$(REVISION): the levels are release 1.3 (empty), eco1, f140 and f140_trial)
endif
LIST_DEPTH ?=
export THREADS ?= 8
export UNIT_FENCES ?= 0
export LIST_DEPTH
design_field = $(shell $(PYTHON) -c 'import json, sys; v = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(v) if isinstance(v, list) else v)' $(DESIGN_JSON) $(1) 2>/dev/null)
export TOP := $(call design_field,top)
B := $(BUILD_DIR)

# Stage scripts by level. The 140 MHz grade (mk/f140.mk) has scripts of its own where it differs, so that release
# 1.3's stage keys, which hash the scripts by path and content, stay as they are.
SYNTH_TCL := flow/synth.tcl
ifneq ($(filter f140 f140_trial,$(REVISION)),)
export SDC_FILE := constraints/pkd_f140.sdc
SYNTH_TCL := f140/flow/synth.tcl
# The grade's RTL is a patched copy in its own build folder, whatever folder the design file names.
export RTL_FILES := $(addprefix $(B)/rtl/,$(notdir $(call design_field,files)))
else
export SDC_FILE := constraints/pkd.sdc
export RTL_FILES := $(call design_field,files)
endif

define key
	@mkdir -p $(B)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define stage
	@echo "== $(1)"
	@start=$$(date +%s); $(2) > $(B)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(B)/runtime.log; \
	if [ $$status -ne 0 ]; then grep -E -i "^error|\] error|error:" $(B)/$(1).log | tail -5; exit $$status; fi
endef

OPENROAD_SCRIPTS := flow/common.tcl flow/settings.tcl flow/regions.tcl flow/sram_diodes.tcl $(SDC_FILE)

# A stage's script: the grade's own where it has one, otherwise release 1.3's. The grade's scripts source
# f140/flow/common.tcl, which adds the grade's settings to release 1.3's.
ifeq ($(REVISION),f140)
stage_tcl = $(or $(wildcard f140/flow/$(1).tcl),flow/$(1).tcl)
OPENROAD_SCRIPTS += f140/flow/common.tcl f140/flow/settings.tcl
GLOBAL_PLACE_EXTRA := f140/flow/list_plan.tcl
# The grade's stages that legalize after repair bring the fence members back inside first.
LEGALIZE_TCL := f140/flow/legalize.tcl
# The grade's SRAM read needs its clock pins early with the derates in, and short clock edges.
TREE_LIMITS := SRAM_LEAD=0.3 SRAM_MAX_SLEW=0.19
TREE_FAULT_ITEMS := insertion skew sram/bank0
FLOORPLAN_SETTINGS := flow/settings.tcl f140/flow/settings.tcl f140/flow/checks.tcl
else
FLOORPLAN_SETTINGS := flow/settings.tcl
stage_tcl = flow/$(1).tcl
TREE_FAULT_ITEMS := insertion skew
endif

.PHONY: synth floorplan pdn global_place place timing
synth: $(B)/synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
global_place: $(B)/4_global_place.odb
place: $(B)/5_place.odb
timing: $(B)/6_timing.rpt

$(B)/1_synth.key: $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_TCL) FORCE
	@test -n "$(TOP)" -a -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON): no top or files"; exit 1; }
	$(call key,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_TCL),top=$(TOP) depth=$(LIST_DEPTH))
$(B)/synth.v: $(B)/1_synth.key
	$(call stage,1_synth,$(YOSYS) -c $(SYNTH_TCL))

$(B)/2_floorplan.key: $(B)/1_synth.key $(call stage_tcl,floorplan) flow/scan.tcl $(OPENROAD_SCRIPTS) FORCE
	$(call key,$(filter-out FORCE,$^))
$(B)/2_floorplan.odb: $(B)/2_floorplan.key | $(B)/synth.v
	$(call stage,2_floorplan,$(OPENROAD) $(call stage_tcl,floorplan))

$(B)/3_pdn.key: $(B)/2_floorplan.key $(call stage_tcl,pdn) $(OPENROAD_SCRIPTS) FORCE
	$(call key,$(filter-out FORCE,$^))
$(B)/3_pdn.odb: $(B)/3_pdn.key | $(B)/2_floorplan.odb
	$(call stage,3_pdn,$(OPENROAD) $(call stage_tcl,pdn))

$(B)/4_global_place.key: $(B)/3_pdn.key $(call stage_tcl,global_place) flow/spares.tcl flow/unit_plan.tcl flow/scan.tcl \
		$(GLOBAL_PLACE_EXTRA) $(OPENROAD_SCRIPTS) FORCE
	$(call key,$(filter-out FORCE,$^),threads=$(THREADS) fences=$(UNIT_FENCES))
$(B)/4_global_place.odb: $(B)/4_global_place.key | $(B)/3_pdn.odb
	$(call stage,4_global_place,$(OPENROAD) $(call stage_tcl,global_place))

$(B)/5_place.key: $(B)/4_global_place.key $(call stage_tcl,place) $(OPENROAD_SCRIPTS) FORCE
	$(call key,$(filter-out FORCE,$^),threads=$(THREADS))
$(B)/5_place.odb: $(B)/5_place.key | $(B)/4_global_place.odb
	$(call stage,5_place,$(OPENROAD) $(call stage_tcl,place))

$(B)/6_timing.key: $(B)/5_place.key $(call stage_tcl,timing) $(OPENROAD_SCRIPTS) FORCE
	$(call key,$(filter-out FORCE,$^))
$(B)/6_timing.rpt: $(B)/6_timing.key | $(B)/5_place.odb
	$(call stage,6_timing,$(OPENROAD) $(call stage_tcl,timing))

# ---------------------------------------------------------------------------
# physical flow: clock tree to GDS

.PHONY: cts repair check_clock_tree check_clock_tree_fault
cts: $(B)/7_cts.rpt
repair: $(B)/8_repair.odb

$(B)/7_cts.key: $(B)/5_place.key $(call stage_tcl,cts) $(OPENROAD_SCRIPTS) FORCE
	$(call key,$(filter-out FORCE,$^),threads=$(THREADS))
$(B)/7_cts.odb: $(B)/7_cts.key | $(B)/5_place.odb
	$(call stage,7_cts,$(OPENROAD) $(call stage_tcl,cts))

# The tree must meet its insertion delay and skew limits before anything is built on it.
$(B)/7_cts.rpt: $(B)/7_cts.odb scripts/check_clock_tree.tcl
	$(call stage,7_cts_check,$(TREE_LIMITS) $(OPENROAD) scripts/check_clock_tree.tcl)
	@grep -E "^(PASS|FAIL|  )" $(B)/7_cts_check.log | tee $@

check_clock_tree: $(B)/7_cts.rpt

# The same limits on the routed database, extracted, as sign-off sees the tree
.PHONY: check_clock_tree_final
check_clock_tree_final: $(B)/final.odb
	TREE=$(B)/final.odb $(TREE_LIMITS) $(OPENROAD) scripts/check_clock_tree.tcl > $(B)/final_tree_check.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|  )" $(B)/final_tree_check.log | tee $(B)/final_tree.rpt; exit $$status

# The same check on a tree spoiled in memory (three delay cells ahead of one register's clock pin and one ahead of
# bank 0's SRAM clock pin) must fail.
check_clock_tree_fault: $(B)/7_cts.odb
	@if DAMAGE=1 $(TREE_LIMITS) $(OPENROAD) scripts/check_clock_tree.tcl > $(B)/check_clock_tree_fault.log 2>&1; then \
		echo "check_clock_tree passed a spoiled tree"; exit 1; fi
	@grep -E "^(FAIL|DAMAGE)" $(B)/check_clock_tree_fault.log
	@for item in $(TREE_FAULT_ITEMS); do \
		grep -q "^FAIL  $$item " $(B)/check_clock_tree_fault.log || { echo "no failure of $$item"; exit 1; }; done
	@echo "check_clock_tree fails on the spoiled tree, as it should"

$(B)/8_repair.key: $(B)/7_cts.key $(call stage_tcl,repair) $(LEGALIZE_TCL) $(OPENROAD_SCRIPTS) FORCE
	$(call key,$(filter-out FORCE,$^),threads=$(THREADS))
$(B)/8_repair.odb: $(B)/8_repair.key | $(B)/7_cts.rpt
	$(call stage,8_repair,$(OPENROAD) $(call stage_tcl,repair))

$(B)/9_groute.key: $(B)/8_repair.key $(call stage_tcl,global_route) $(LEGALIZE_TCL) $(OPENROAD_SCRIPTS) FORCE
	$(call key,$(filter-out FORCE,$^),threads=$(THREADS))
$(B)/9_groute.odb: $(B)/9_groute.key | $(B)/8_repair.odb
	$(call stage,9_groute,$(OPENROAD) $(call stage_tcl,global_route))

$(B)/10_route.key: $(B)/9_groute.key $(call stage_tcl,route) $(OPENROAD_SCRIPTS) FORCE
	$(call key,$(filter-out FORCE,$^),threads=$(THREADS))
$(B)/10_route.odb: $(B)/10_route.key | $(B)/9_groute.odb
	$(call stage,10_route,$(OPENROAD) $(call stage_tcl,route))

# The ECO round always runs on the routed database, whether or not it finds anything to repair.
$(B)/11_eco.key: $(B)/10_route.key $(call stage_tcl,eco) $(LEGALIZE_TCL) $(OPENROAD_SCRIPTS) FORCE
	$(call key,$(filter-out FORCE,$^),threads=$(THREADS))
$(B)/11_eco.odb: $(B)/11_eco.key | $(B)/10_route.odb
	$(call stage,11_eco,ECO_FROM=10_route ECO_TO=11_eco $(OPENROAD) $(call stage_tcl,eco))

# A second round repairs on the first round's own extraction, since rerouting the nets that the first round touched
# can move its worst path by tens of picoseconds.
$(B)/12_eco.key: $(B)/11_eco.key $(call stage_tcl,eco) $(LEGALIZE_TCL) $(OPENROAD_SCRIPTS) FORCE
	$(call key,$(filter-out FORCE,$^),threads=$(THREADS))
$(B)/12_eco.odb: $(B)/12_eco.key | $(B)/11_eco.odb
	$(call stage,12_eco,ECO_FROM=11_eco ECO_TO=12_eco $(OPENROAD) $(call stage_tcl,eco))

# GDS, streamed from the DEF with the kit's layer map
KLAYOUT ?= klayout
$(B)/%.gds: $(B)/%.odb flow/gds.py
	$(call stage,$*_gds,$(KLAYOUT) -b -r flow/gds.py -rd def_file=$(B)/$*.def -rd gds_file=$@)

.PHONY: groute route eco final
groute: $(B)/9_groute.odb
route: $(B)/10_route.gds
eco: $(B)/12_eco.gds
final: $(B)/final.odb $(B)/final.gds

$(B)/final.odb: $(B)/12_eco.odb
	cp $< $@
$(B)/final.gds: $(B)/12_eco.gds
	cp $< $@

# What CI runs of the flow: placement, the floorplan and scan check with its spoiled copy, and sign-off's early run.
.PHONY: flow_ci
flow_ci: place check_floorplan check_floorplan_fault signoff_early

# ---------------------------------------------------------------------------
# floorplan and scan check

.PHONY: check_floorplan check_floorplan_fault image
check_floorplan: $(B)/5_place.odb
	PLACED=$(B)/5_place.odb START=$(B)/2_floorplan.odb SETTINGS="$(FLOORPLAN_SETTINGS)" $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy spoiled in memory (a mirrored SRAM, a moved chain pin, a cut scan link, a clocked spare
# flop, a removed spare cluster) must fail.
check_floorplan_fault: $(B)/5_place.odb
	@if DAMAGE=1 PLACED=$(B)/5_place.odb START=$(B)/2_floorplan.odb SETTINGS="$(FLOORPLAN_SETTINGS)" \
		$(OPENROAD) scripts/check_floorplan.tcl \
		> $(B)/check_floorplan_fault.log 2>&1; then \
		echo "check_floorplan passed a spoiled design"; exit 1; fi
	@grep -E "^(FAIL|DAMAGE)" $(B)/check_floorplan_fault.log
	@for item in macros/bank0 pins/chain scan/all spares/count spares/reach spares/clock; do \
		grep -q "^FAIL  $$item " $(B)/check_floorplan_fault.log || { echo "no failure of $$item"; exit 1; }; done
	@echo "check_floorplan fails on the spoiled design, as it should"

image: $(B)/5_place.odb
	IMAGE=runs/pkd_placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(B)/image.log 2>&1
	$(PYTHON) flow/png_levels.py runs/pkd_placed.png

# Reads the routed database as it stands, without rebuilding it.
.PHONY: image_routed
image_routed:
	STAGE=final IMAGE=runs/pkd_routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(B)/image_routed.log 2>&1
	$(PYTHON) flow/png_levels.py runs/pkd_routed.png

# Units in colour, with their table, from the routed or the placed database as it stands. The grade's pictures are
# runs/f140_units.png and runs/f140_placed.png.
ifeq ($(REVISION),f140)
UNITS_PICTURE := runs/f140_units.png
UNITS_PICTURE_PLACED := runs/f140_placed.png
else
UNITS_PICTURE := runs/pkd_units.png
UNITS_PICTURE_PLACED := runs/pkd_units_placed.png
endif
.PHONY: image_units image_units_placed
image_units:
	@mkdir -p $(B)
	DB=$(B)/final.odb OUT=$(B)/units $(OPENROAD) scripts/unit_dump.tcl > $(B)/unit_dump.log 2>&1 \
		|| { tail -5 $(B)/unit_dump.log; exit 1; }
	$(PYTHON) scripts/unit_table.py $(B)/units --label $(B)/final.odb --json $(B)/units/units.json | tee $(B)/units/units.txt
	$(PYTHON) scripts/unit_picture.py $(B)/units $(UNITS_PICTURE) --title "$(SIGNOFF_NAME), routed"

image_units_placed:
	@mkdir -p $(B)
	DB=$(B)/5_place.odb OUT=$(B)/units_placed $(OPENROAD) scripts/unit_dump.tcl > $(B)/unit_dump_placed.log 2>&1 \
		|| { tail -5 $(B)/unit_dump_placed.log; exit 1; }
	$(PYTHON) scripts/unit_table.py $(B)/units_placed --label $(B)/5_place.odb | tee $(B)/units_placed/units.txt
	$(PYTHON) scripts/unit_picture.py $(B)/units_placed $(UNITS_PICTURE_PLACED) \
		--title "$(SIGNOFF_NAME), placed"

# ---------------------------------------------------------------------------
# simulation, the project's own checks and CI

include mk/ci.mk mk/integration.mk
include mk/views.mk
include mk/power.mk
include mk/eco1.mk mk/eco1_checks.mk
include mk/f140.mk mk/f140_checks.mk
include mk/sram_energy.mk
include mk/antenna.mk

# ---------------------------------------------------------------------------
# sign-off

# signoff/pkd.toml reads build/pkd/final.odb and final.gds. With RECORD=1 the whole runs write their figures to
# runs/signoff.csv, which is then committed.
SIGNOFF_RECORD := $(if $(RECORD),--record)
.PHONY: signoff_early signoff_pkd
signoff_early: $(B)/5_place.odb
	$(SIGNOFF) run signoff/pkd.toml --early $(B)/5_place.odb

signoff_pkd: $(B)/final.odb $(B)/final.gds
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_RECORD)

# ---------------------------------------------------------------------------
# run records
#
# Both read build/ and the machine as they stand, and nothing is rebuilt. PARTIAL=1 lets checksums list a build
# that is missing stage files of pkd.

.PHONY: checksums host_record
checksums:
	$(PYTHON) scripts/checksums.py $(if $(PARTIAL),--partial)

host_record:
	$(PYTHON) scripts/host_record.py
