SHELL := /bin/bash
CONFIG := signoff/glenboro_tex.toml
SIGNOFF_THREADS := 8
.DEFAULT_GOAL := ci

include flow.mk

.PHONY: ci bench coverage mutants function bench-lanes4 tap-bench bist-faults signoff

# function checks of the rtl and its testbench
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/mutants

function:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the bench on a copy of the rtl and bench with four conversion lanes, which
# the sign-off's bench cannot choose because it overrides no parameter
LANES4_BUILD := $(CURDIR)/build/lanes4
LANES4_RUNS := test=latency test=seams test=workload test=random,seed=2

bench-lanes4:
	rm -rf $(LANES4_BUILD)
	mkdir -p $(LANES4_BUILD)
	cp -r rtl tb $(LANES4_BUILD)/
	sed -i 's/^  parameter int LANES = 2$$/  parameter int LANES = 4/' $(LANES4_BUILD)/rtl/glenboro_tex.sv
	grep -q '^  parameter int LANES = 4$$' $(LANES4_BUILD)/rtl/glenboro_tex.sv || (echo "bench-lanes4: no default LANES = 2 to set in rtl/glenboro_tex.sv"; exit 1)
	sed -i 's/^  localparam int LANES = 2;$$/  localparam int LANES = 4;/' $(LANES4_BUILD)/tb/glenboro_tex_tb.sv
	grep -q '^  localparam int LANES = 4;$$' $(LANES4_BUILD)/tb/glenboro_tex_tb.sv || (echo "bench-lanes4: no LANES = 2 to set in tb/glenboro_tex_tb.sv"; exit 1)
	verilator --binary --timing --timescale 1ns/1ps -j $(SIGNOFF_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --Mdir $(LANES4_BUILD)/obj --top-module glenboro_tex_tb -o bench -I$(LANES4_BUILD) \
	  $(MACRO_MODELS) $(LANES4_BUILD)/tb/clock_gate_cell.sv $(addprefix $(LANES4_BUILD)/,$(BENCH_SOURCES)) \
	  > $(LANES4_BUILD)/build.log 2>&1 || (tail -n 20 $(LANES4_BUILD)/build.log; exit 1)
	status=0; \
	for run in $(LANES4_RUNS); do \
	  log=$(LANES4_BUILD)/run.$$run.log; \
	  $(LANES4_BUILD)/obj/bench +$${run//,/ +} +period_ns=0.8889 > $$log 2>&1 || status=1; \
	  echo "bench-lanes4: $$run"; \
	  grep "^latency \|^workload\|^FIGURE\|^ERROR\|^BENCH\|%Error" $$log; \
	  grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL\|%Error" $$log || status=1; \
	done; \
	test $$status -eq 0

# the unit bench of the TAP, with the BIST status changing on either side of
# a TCK edge
TAP_BENCH_BUILD := $(CURDIR)/build/tap_bench
TAP_BENCH_SOURCES := rtl/synchronizer.sv rtl/jtag_tap.sv tb/jtag_tap_tb.sv

tap-bench:
	rm -rf $(TAP_BENCH_BUILD)
	mkdir -p $(TAP_BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(SIGNOFF_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(TAP_BENCH_BUILD)/obj --top-module jtag_tap_tb -o tap_bench $(TAP_BENCH_SOURCES) \
	  > $(TAP_BENCH_BUILD)/build.log 2>&1 || (tail -n 20 $(TAP_BENCH_BUILD)/build.log; exit 1)
	status=0; \
	$(TAP_BENCH_BUILD)/obj/tap_bench > $(TAP_BENCH_BUILD)/run.log 2>&1 || status=1; \
	grep "^update \|^tap \|^ERROR\|^[0-9]* errors\|^TAP BENCH\|%Error\|%Fatal" $(TAP_BENCH_BUILD)/run.log; \
	grep -q "^TAP BENCH PASS$$" $(TAP_BENCH_BUILD)/run.log || status=1; \
	test $$status -eq 0

# the whole BIST fault campaign, every fault class in every macro, as a
# variant of the bench on the rtl
BIST_FAULTS_BUILD := $(CURDIR)/build/bist_faults
# the cases are dealt to BIST_FAULTS_PARTS runs side by side (+part, +parts)
BIST_FAULTS_PARTS := $(SIGNOFF_THREADS)
BIST_FAULTS_DESIGN := design.json
BIST_FAULTS_MODELS := models
BENCH_SOURCES = $(shell python3 -c 'import json; design = json.load(open("$(BIST_FAULTS_DESIGN)")); print(" ".join(design["files"] + design["bench"]["files"]))')
MACRO_MODELS = $(shell python3 -c 'import json; print(" ".join("$(BIST_FAULTS_MODELS)/" + name + ".sv" for name in json.load(open("$(BIST_FAULTS_DESIGN)"))["macros"]))')

bist-faults:
	rm -rf $(BIST_FAULTS_BUILD)
	mkdir -p $(BIST_FAULTS_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(SIGNOFF_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --Mdir $(BIST_FAULTS_BUILD)/obj --top-module glenboro_tex_tb -o bench -I$(CURDIR) \
	  $(MACRO_MODELS) tb/clock_gate_cell.sv $(BENCH_SOURCES) \
	  > $(BIST_FAULTS_BUILD)/build.log 2>&1 || (tail -n 20 $(BIST_FAULTS_BUILD)/build.log; exit 1)
	status=0; pids=""; \
	for part in $$(seq 0 $$(($(BIST_FAULTS_PARTS) - 1))); do \
	  $(BIST_FAULTS_BUILD)/obj/bench +test=bist_faults +part=$$part +parts=$(BIST_FAULTS_PARTS) +period_ns=0.8889 \
	    > $(BIST_FAULTS_BUILD)/run_$$part.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for part in $$(seq 0 $$(($(BIST_FAULTS_PARTS) - 1))); do \
	  log=$(BIST_FAULTS_BUILD)/run_$$part.log; \
	  grep "^bist \|^BENCH\|^ERROR\|%Error" $$log; \
	  grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL\|%Error" $$log || status=1; \
	done; \
	test $$status -eq 0

# the landing checks, in the order of their cost
ci:
	@passed=0; failed=0; \
	for target in function bench-lanes4 tap-bench bist-faults place check-floorplan early; do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$target failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole sign-off of the final layout, after the project's own checks of it;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and SIGNOFF_FLAGS=--release
# applies the release bars, under which no item may be open (a release
# compares its figures with the record and cannot write it)
SIGNOFF_FLAGS ?=

signoff: finish
	@passed=0; failed=0; \
	for target in check-final views-readback check-shift-exceptions scan-sim-final four-state bist-faults; do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$target failed"; fi; \
	done; \
	if signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: signoff run failed"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
