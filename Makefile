SHELL := /bin/bash
CONFIG := signoff/glenboro_tex.toml
SIGNOFF_THREADS := 8
.DEFAULT_GOAL := ci

include flow.mk

.PHONY: ci bench coverage mutants function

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
