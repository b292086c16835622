SHELL := /bin/bash
CONFIG := signoff/glenboro_tex.toml
SIGNOFF_THREADS := 8
.DEFAULT_GOAL := ci

include flow.mk

.PHONY: ci bench coverage mutants function signoff

# function checks of the rtl and its testbench
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/mutants

function:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the landing checks, in the order of their cost
ci:
	@passed=0; failed=0; \
	for target in function place check-floorplan early; do \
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
	for target in check-final views-readback check-shift-exceptions scan-sim-final four-state; do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$target failed"; fi; \
	done; \
	if signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: signoff run failed"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
