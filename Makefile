# Build, check and sign off dinajpur_fxi.
SHELL := /bin/bash
ROOT := $(abspath .)
CONFIG := signoff/dinajpur_fxi.toml
THREADS ?= 8

include flow/Makefile.inc

.PHONY: ci test bench mutants early check-scan check-xcheck check-negative signoff

# TESTS
# The test command of the repository: what CI runs on every landing.
ci test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function
	$(MAKE) flow-ci
	signoff run $(CONFIG) --early build/flow/results/asap7/dinajpur_fxi/base/3_place.odb -j $(THREADS) --out build/signoff/ci-early
	$(MAKE) flow-check-negative
	$(MAKE) check-power-sources
	$(MAKE) check-xcheck
	tests/cases/xcheck/unreset_tx_valid.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

early:
	signoff run $(CONFIG) --early build/flow/results/asap7/dinajpur_fxi/base/3_place.odb -j $(THREADS) --out build/signoff/early

# OWN CHECKS
check-scan:
	python3 scripts/scan_shift_sim.py

check-xcheck:
	scripts/xcheck_sim.sh

# Each own check must reject a broken input.
check-negative:
	tests/cases/xcheck/unreset_tx_valid.sh
	python3 tests/cases/scan/broken_chain.py

# SIGN-OFF
# From a clean checkout: the flow to the GDS, the hand-off views, the sign-off
# run in both modes at every corner and the project's own checks on the
# routed design. Each step runs even when one before it failed; the target
# fails at the end if any did.
signoff:
	$(MAKE) flow
	status=0; \
	$(MAKE) check-power-sources || status=1; \
	$(MAKE) views || status=1; \
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/dinajpur_fxi || status=1; \
	$(MAKE) check-final || status=1; \
	exit $$status

# HAND-OFF EXCERPTS
# Timing, power and IR drop of a sign-off run, as committed under runs/.
SIGNOFF_RUN ?= build/signoff/dinajpur_fxi
EXCERPTS_DIR ?= runs/excerpts

.PHONY: excerpts check-excerpts-negative

excerpts:
	python3 scripts/signoff_excerpts.py $(SIGNOFF_RUN) $(EXCERPTS_DIR)

check-excerpts-negative:
	rm -rf build/excerpts-negative
	message=$$(python3 scripts/signoff_excerpts.py tests/cases/excerpts/truncated_setup build/excerpts-negative 2>&1); \
	status=$$?; echo "$$message"; \
	test $$status -ne 0 && grep -q "truncated report" <<< "$$message" && test ! -e build/excerpts-negative
