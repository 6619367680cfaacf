# Testbenches of pkd and of the test top pkd_pair, included by the Makefile

.PHONY: cases cases-check bench pair_bench

# The cases are committed, so a change of the model or the generator shows up as a diff.
cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# The runner wants a run for every case file of its level, and the two revisions share tests/cases while each names
# a run that the other lacks (doppler_wrap and notch). So it runs from a staged root that holds only the design's
# own cases, with links back to the RTL, the build and the cases.
BENCH_ROOT := build/bench_root$(if $(REVISION),_$(REVISION))

bench: $(if $(REVISION),eco1_rtl)
	rm -rf $(BENCH_ROOT)
	mkdir -p $(BENCH_ROOT)/tb $(BENCH_ROOT)/designs $(BENCH_ROOT)/tests/cases
	cp tb/run_bench.sh tb/pkd_tb.sv $(BENCH_ROOT)/tb/
	cp $(DESIGN_JSON) $(BENCH_ROOT)/designs/pkd.json
	ln -s $(CURDIR)/rtl $(BENCH_ROOT)/rtl
	ln -s $(CURDIR)/build $(BENCH_ROOT)/build
	for run in $$($(PYTHON) -c 'import json, sys; print(" ".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON)); do \
		ln -s $(CURDIR)/tests/cases/$$run.case $(BENCH_ROOT)/tests/cases/$$run.case || exit 1; done
	BENCH_DIR=build/bench$(if $(REVISION),_$(REVISION)) bash $(BENCH_ROOT)/tb/run_bench.sh

pair_bench:
	DESIGN_JSON=designs/pkd_pair.json BENCH_DIR=build/pair_bench bash tb/run_bench.sh
