# Revision pkd_eco1: the static-target notch, included by the Makefile
#
# The RTL change is eco/notch.patch, applied to a copy of pkd's RTL in build/pkd_eco1/rtl, and the revision goes through
# release 1.5's flow from synthesis to GDS in its own folder. Targets of that folder are made with REVISION=eco1,
# which the eco1_* targets here pass on. The metal ECO that made the revision from release 1.3's routed database
# (eco/run.sh and the scripts beside it) is not part of the build.

E := build/pkd_eco1
PKD_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/pkd.json"))["files"]))')
ECO1_RTL := $(addprefix $(E)/,$(PKD_RTL))

.PHONY: eco1_rtl eco1_synth eco1_final eco1_views eco1_signoff eco1_function

# patched copy of pkd's RTL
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

eco1_synth: eco1_rtl
	$(MAKE) --no-print-directory REVISION=eco1 synth

eco1_final: eco1_rtl
	$(MAKE) --no-print-directory REVISION=eco1 final

eco1_views: eco1_final
	$(MAKE) --no-print-directory REVISION=eco1 views

eco1_signoff: eco1_final
	$(MAKE) --no-print-directory REVISION=eco1 signoff_pkd

# bench and coverage of the patched RTL, judged by sign-off
eco1_function: eco1_rtl
	$(SIGNOFF) run signoff/pkd_eco1.toml --only lock,design,bench --out build/signoff_function_eco1
