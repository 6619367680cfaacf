# Revision pkd_eco1: the static-target notch, made in metal on release 1.3's routed database, included by the
# Makefile
#
# The frozen RTL and flow stay as they are. The RTL change is eco/notch.patch, applied to a copy in build/pkd_eco1/rtl,
# and the layout change is eco/notch.tcl, run on build/pkd/final.odb. Targets of the revision's own folder are made
# with REVISION=eco1, which the eco1_* targets here pass on.

E := build/pkd_eco1
ECO1_DATABASE_SOURCES := eco/notch.patch eco/run.sh eco/notch.tcl eco/route.py eco/splice.py eco/finish.tcl \
	eco/check.tcl eco/check.py
PKD_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/pkd.json"))["files"]))')
ECO1_RTL := $(addprefix $(E)/,$(PKD_RTL))

.PHONY: eco1_rtl eco1_synth eco1_final eco1_views eco1_signoff eco1_function

# patched copy of the frozen RTL
$(E)/rtl.key: designs/pkd.json $(PKD_RTL) eco/notch.patch FORCE
	@mkdir -p $(E)
	@sha256sum designs/pkd.json $(PKD_RTL) eco/notch.patch | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

$(ECO1_RTL) &: $(E)/rtl.key
	rm -rf $(E)/rtl
	mkdir -p $(E)/rtl
	cp $(PKD_RTL) $(E)/rtl/
	patch -d $(E) -p1 --quiet --no-backup-if-mismatch < eco/notch.patch
	touch $(ECO1_RTL)

eco1_rtl: $(ECO1_RTL)

# The patched RTL goes through the frozen synthesis script. Its netlist is what equivalence compares the
# revision's layout with.
eco1_synth: eco1_rtl
	$(MAKE) --no-print-directory REVISION=eco1 synth

# the ECO on release 1.3's routed database
ifeq ($(REVISION),eco1)
ECO1_SCRIPTS := eco/run.sh eco/notch.tcl eco/route.py eco/splice.py eco/finish.tcl eco/check.tcl eco/check.py \
	eco/nets.py

# The base's last stage key stands for its routed database, whose content it hashes through every stage before.
$(B)/eco_notch.key: build/pkd/12_eco.key $(ECO1_SCRIPTS) $(OPENROAD_SCRIPTS) FORCE
	$(call key,$(filter-out FORCE,$^),threads=$(THREADS))
$(B)/final.odb $(B)/final.def &: $(B)/eco_notch.key
	$(call stage,eco,BASE_DB=build/pkd/final.odb OPENROAD="$(OPENROAD)" PYTHON=$(PYTHON) eco/run.sh)
	$(call stage,eco_nets,$(OPENROAD) -python eco/nets.py build/pkd/final.odb $(B)/final.odb $(B))
endif

# The ECO starts from release 1.3's routed database, so pkd's stage files and views must equal the list of the
# release 1.3 run in runs/checksums.txt.
.PHONY: eco1_base_check
eco1_base_check:
	@mkdir -p build/checks_eco1
	$(PYTHON) scripts/checksums.py --partial --list build/checks_eco1/base_checksums.txt
	$(PYTHON) scripts/checksums.py --list build/checks_eco1/base_checksums.txt --compare runs/checksums.txt --level pkd

eco1_final: eco1_base_check
	$(MAKE) --no-print-directory REVISION=eco1 build/pkd_eco1/final.odb build/pkd_eco1/final.gds

eco1_views: eco1_final
	$(MAKE) --no-print-directory REVISION=eco1 views

eco1_signoff: eco1_final eco1_synth
	$(MAKE) --no-print-directory REVISION=eco1 signoff_pkd

# bench and coverage of the patched RTL, judged by sign-off
eco1_function: eco1_rtl
	$(SIGNOFF) run signoff/pkd_eco1.toml --only lock,design,bench --out build/signoff_function_eco1

# the routed picture with the ECO's nets and spares marked, from the revision's database as it stands
.PHONY: eco1_image eco1_slack
eco1_image:
	$(OPENROAD) -python eco/picture.py build/pkd_eco1 runs/pkd_eco1_routed.png > build/pkd_eco1/picture.log 2>&1 \
		|| { tail -5 build/pkd_eco1/picture.log; exit 1; }

# Slack by group before and after the ECO, on each database's own extraction, in both modes
ECO1_SLACK := $(foreach revision,pkd pkd_eco1,$(foreach mode,func shift,build/pkd_eco1/slack/$(revision)_$(mode).tsv))
eco1_slack: $(ECO1_SLACK)
	$(PYTHON) eco/slack_table.py build/pkd_eco1/slack

build/pkd_eco1/slack/nets.txt: build/pkd_eco1/final.odb
	@mkdir -p $(@D)
	cat build/pkd_eco1/eco_rerouted.txt > $@
	cut -d' ' -f2 build/pkd_eco1/eco_branches.txt >> $@

build/pkd_eco1/slack/pkd_%.tsv: build/pkd_eco1/slack/nets.txt scripts/eco_slack.tcl
	DB=build/pkd/final.odb SPEF=build/pkd/12_eco MODE=$* NETS=$< LEAF=$$(grep -o 'clknet_leaf_[0-9]*_clk_regs' build/pkd_eco1/eco_notch_edits.rpt | head -1) \
		OUT=$@ $(OPENROAD) scripts/eco_slack.tcl > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

build/pkd_eco1/slack/pkd_eco1_%.tsv: build/pkd_eco1/slack/nets.txt scripts/eco_slack.tcl
	DB=build/pkd_eco1/final.odb SPEF=build/pkd_eco1/final MODE=$* NETS=$< LEAF=$$(grep -o 'clknet_leaf_[0-9]*_clk_regs' build/pkd_eco1/eco_notch_edits.rpt | head -1) \
		OUT=$@ $(OPENROAD) scripts/eco_slack.tcl > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }
