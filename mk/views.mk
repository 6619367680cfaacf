# Hand-off views of the routed pkd, included by the Makefile

V := $(B)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEWS := $(V)/pkd.gds $(V)/pkd.lef $(V)/pkd.v \
	$(foreach corner,$(VIEW_CORNERS),$(V)/pkd_$(corner).lib $(V)/pkd_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(V)/pkd_$(mode).sdc)
.PHONY: views views_commit views_record check_lef_antenna check_lef_antenna_fault
views: $(VIEWS)

# The headers name the last commit that changed the database's sources, not HEAD, so that committing the
# views leaves their headers and sign-off's comparison with a fresh build as they are.
# The revision's and the grade's RTL are patched copies in their build folders, so for them the sources are pkd's RTL
# and the patches, and for the grade its own scripts too.
VIEWS_SOURCES_eco1 = $(PKD_RTL) eco/notch.patch
VIEWS_SOURCES_f140 = $(PKD_RTL) $(F140_PATCHES) f140
VIEWS_COMMIT = $(shell git log -1 --format=%h -- $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILE) flow $(VIEWS_SOURCES_$(REVISION)))

# timing models and parasitics, one corner a session
$(V)/pkd_%.lib $(V)/pkd_%.spef: $(B)/final.odb flow/views.tcl $(OPENROAD_SCRIPTS)
	$(call stage,views_$*,VIEW=timing CORNER=$* VIEWS_COMMIT=$(VIEWS_COMMIT) $(OPENROAD) flow/views.tcl)

# constraints, one mode a session
$(V)/pkd_%.sdc: $(B)/final.odb flow/views.tcl $(OPENROAD_SCRIPTS)
	$(call stage,views_$*,VIEW=constraints SIGNOFF_MODE=$* VIEWS_COMMIT=$(VIEWS_COMMIT) $(OPENROAD) flow/views.tcl)

$(V)/pkd_bare.lef $(V)/pkd.v &: $(B)/final.odb flow/views.tcl $(OPENROAD_SCRIPTS)
	$(call stage,views_abstract,VIEW=abstract $(OPENROAD) flow/views.tcl)

# write_abstract_lef gives no antenna figures, so they are added from the routed nets and the kit's cell LEF.
$(V)/pkd.lef: $(V)/pkd_bare.lef $(B)/final.odb flow/lef_antenna.py
	$(call stage,views_antenna,VIEWS_COMMIT=$(VIEWS_COMMIT) $(OPENROAD) -python flow/lef_antenna.py \
		$(B)/final.odb $(V)/pkd_bare.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $@)

$(V)/pkd.gds: $(B)/final.gds
	@mkdir -p $(V)
	cp $< $@

# ---------------------------------------------------------------------------
# antenna figures of the abstract

check_lef_antenna: $(V)/pkd.lef
	$(PYTHON) scripts/check_lef_antenna.py $<

# The same check on a copy without the figures of chain_in_valid must fail.
check_lef_antenna_fault: $(V)/pkd.lef
	@sed '/^  PIN chain_in_valid$$/,/^  END chain_in_valid$$/{/ANTENNA/d}' $< > $(B)/check_lef_antenna_fault.lef
	@if $(PYTHON) scripts/check_lef_antenna.py $(B)/check_lef_antenna_fault.lef > $(B)/check_lef_antenna_fault.log 2>&1; then \
		echo "check_lef_antenna passed a LEF without the figures of chain_in_valid"; exit 1; fi
	@grep -E "^FAIL" $(B)/check_lef_antenna_fault.log
	@grep -q "^FAIL  chain_in_valid " $(B)/check_lef_antenna_fault.log || { echo "no failure of chain_in_valid"; exit 1; }
	@echo "check_lef_antenna fails on the stripped copy, as it should"

# ---------------------------------------------------------------------------
# committed views and the release record
#
# The abstract, the models and the constraints are committed in views/. The netlist, the parasitics and the GDS
# stay in the build, and the release record gives their sizes and checksums.

COMMITTED_VIEWS := pkd.lef $(foreach corner,$(VIEW_CORNERS),pkd_$(corner).lib) $(foreach mode,$(VIEW_MODES),pkd_$(mode).sdc)

# Each revision's views have a folder of their own.
VIEWS_FOLDER := views$(if $(REVISION),_$(REVISION))

views_commit: $(addprefix $(V)/,$(COMMITTED_VIEWS)) check_lef_antenna
	@mkdir -p $(VIEWS_FOLDER)
	cp $(addprefix $(V)/,$(COMMITTED_VIEWS)) $(VIEWS_FOLDER)/

views_record: $(V)/pkd.v $(V)/pkd.gds $(foreach corner,$(VIEW_CORNERS),$(V)/pkd_$(corner).spef)
	@echo "hand-off views of commit $(VIEWS_COMMIT)"
	@$(PYTHON) scripts/view_sums.py $^

# Sign-off compares the committed views with these, so they are built first.
signoff_pkd: views
