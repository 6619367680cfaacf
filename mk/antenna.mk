# Antenna check of the GDS, with the metal and gates inside the SRAMs, included by the Makefile
#
# check_antennas in the flow sees only the routed metal and the SRAM's abstract, which gives part of the macro's
# own wire. This check runs the kit's KLayout antenna deck on the level's final GDS, in a copy written at run
# time by scripts/antenna_deck.py in which a diode protects a gate only from the metal that joins the two
# (Ant.b, 200, and Ant.d, 20, on every gate). scripts/antenna_report.py lists each net over a limit with its ratio
# and the SRAM that holds its gate. pair_antenna_gds runs it on a test top's GDS, which holds both copies' layout.
# The deck took 10 to 14 minutes a level on this machine; it runs outside CI.
#
# check_antenna_gds_fault runs the same deck on three layouts of one SRAM with a 300 um Metal2 wire on an address
# pin (scripts/antenna_fault_gds.py): with no diode, and with a diode joined only on Metal3, the check must fail
# on Metal2; with the diode joined on Metal2 it must pass. It takes under a minute and runs in CI.

ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS ?= 8
ANTENNA_FAULT := build/antenna_fault

.PHONY: check_antenna_gds pair_antenna_gds check_antenna_gds_fault

# $(call antenna_gds,GDS,TOP,PREFIX,DEF): the deck on GDS with top cell TOP, report in PREFIX.rpt, SRAMs named
# from the DEF
define antenna_gds
	$(PYTHON) scripts/antenna_deck.py $(ANTENNA_KIT_DECK) $(3)_strict.drc
	rm -f $(3).lyrdb $(3).rpt
	$(KLAYOUT) -b -r $(3)_strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3)).lyrdb \
		-rd threads=$(ANTENNA_THREADS) > $(3).log 2>&1 \
		|| { tail -5 $(3).log; echo "FAIL  antenna_gds: the deck did not finish"; exit 1; }
	$(PYTHON) scripts/antenna_report.py $(3).lyrdb $(if $(4),--def $(4)) > $(3).rpt; \
		status=$$?; cat $(3).rpt; exit $$status
endef

check_antenna_gds: $(B)/final.gds
	$(call antenna_gds,$(B)/final.gds,pkd,$(B)/antenna_gds,$(B)/12_eco.def)

# the test top's GDS, with both copies' layout from pkd's GDS; its DEF has no SRAM of its own
pair_antenna_gds: $(P)/final.gds
	$(call antenna_gds,$(P)/final.gds,pkd_pair,$(P)/antenna_gds,)

check_antenna_gds_fault:
	@mkdir -p $(ANTENNA_FAULT)
	@$(PYTHON) scripts/antenna_deck.py $(ANTENNA_KIT_DECK) $(ANTENNA_FAULT)/antenna_strict.drc
	@for case in bare:fail_metal2 high_diode:fail_metal2 diode:pass; do \
		name=$${case%%:*}; expect=$${case#*:}; \
		$(KLAYOUT) -b -r scripts/antenna_fault_gds.py -rd case=$$name -rd gds_file=$(ANTENNA_FAULT)/$$name.gds \
			> $(ANTENNA_FAULT)/$$name.log 2>&1 || { cat $(ANTENNA_FAULT)/$$name.log; exit 1; }; \
		rm -f $(ANTENNA_FAULT)/$$name.lyrdb; \
		$(KLAYOUT) -b -r $(ANTENNA_FAULT)/antenna_strict.drc -rd input=$(abspath $(ANTENNA_FAULT))/$$name.gds \
			-rd topcell=antenna_fault -rd report=$(abspath $(ANTENNA_FAULT))/$$name.lyrdb -rd threads=2 \
			>> $(ANTENNA_FAULT)/$$name.log 2>&1 || { tail -5 $(ANTENNA_FAULT)/$$name.log; exit 1; }; \
		echo "== $$name, expected $$expect"; \
		$(PYTHON) scripts/antenna_report.py $(ANTENNA_FAULT)/$$name.lyrdb --expect $$expect || exit 1; \
	done
	@echo "check_antenna_gds fails on an SRAM pin with a long wire and no diode or one joined above Metal2, as it should"
