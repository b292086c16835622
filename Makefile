SHELL := /bin/bash
CONFIG := signoff/glenboro_tex.toml
SIGNOFF_THREADS := 8
.DEFAULT_GOAL := ci

include flow.mk

.PHONY: ci bench coverage mutants function bist-faults signoff

# function checks of the rtl and its testbench
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/mutants

function:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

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
	for target in function bist-faults place check-floorplan early; do \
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
