# Build, check and sign off dinajpur_fxi.
SHELL := /bin/bash
ROOT := $(abspath .)
CONFIG := signoff/dinajpur_fxi.toml
THREADS ?= 8

include flow/Makefile.inc

.PHONY: ci test ci-function ci-flow bench mutants early check-scan check-xcheck check-negative signoff

# TESTS
# The test command of the repository: what CI runs on every landing. The
# function checks and the flow run side by side, each into its own log, which
# is printed when that side ends.
CI_LOGS := build/ci

# The trap stops both sides on an interrupt, which background jobs ignore.
ci test:
	@start=$$(date +%s); \
	mkdir -p $(CI_LOGS); \
	$(MAKE) ci-function > $(CI_LOGS)/function.log 2>&1 & \
	function=$$!; \
	$(MAKE) ci-flow > $(CI_LOGS)/flow.log 2>&1 & \
	flow=$$!; \
	trap 'kill $$function $$flow 2>/dev/null; exit 1' INT TERM; \
	failed=""; \
	report() { \
	  cat $(CI_LOGS)/$$1.log; \
	  echo "ci: the $$1 side ended with status $$2 after $$(( $$(date +%s) - start )) s"; \
	  [ $$2 -eq 0 ] || failed="$$failed $$1"; \
	}; \
	wait -n -p ended $$function $$flow; \
	status=$$?; \
	if [ "$$ended" = "$$function" ]; then \
	  report function $$status; \
	  wait $$flow; \
	  report flow $$?; \
	elif [ "$$ended" = "$$flow" ]; then \
	  report flow $$status; \
	  wait $$function; \
	  report function $$?; \
	else \
	  kill $$function $$flow 2>/dev/null; \
	  echo "ci: wait returned $$status without a side"; \
	  exit 1; \
	fi; \
	for side in $$failed; do \
	  echo "ci: the $$side side failed, see $(CI_LOGS)/$$side.log"; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	[ -z "$$failed" ]

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function
	$(MAKE) check-xcheck
	tests/cases/xcheck/unreset_tx_valid.sh
	$(MAKE) check-memory-clocks
	$(MAKE) check-memory-clocks-negative
	$(MAKE) check-crc-negative
	$(MAKE) check-spacing-negative

# The early sign-off runs beside the checks on the placed database.
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) place || exit 1; \
	signoff run $(CONFIG) --early build/flow/results/asap7/dinajpur_fxi/base/3_place.odb -j $(FLOW_THREADS) \
	  --out build/signoff/ci-early > $(CI_LOGS)/early.log 2>&1 & \
	early=$$!; \
	status=0; \
	$(MAKE) flow-ci-checks || status=1; \
	$(MAKE) check-power-sources || status=1; \
	wait $$early || { status=1; echo "ci: the early sign-off failed"; }; \
	cat $(CI_LOGS)/early.log; \
	echo "flow-ci: synthesis to the checks took $$(( $$(date +%s) - start )) s"; \
	exit $$status

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

# The bench's own RTL build binds a check to each of the 32 memory clock
# gates, which sign-off's bench may not reach, and repeats its runs with the
# memory_clocks run added.
.PHONY: check-memory-clocks check-memory-clocks-negative check-crc-negative check-spacing-negative

check-memory-clocks:
	tb/memory_clock_sim.sh --threads $(THREADS)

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
	$(MAKE) check-memory-clocks-negative
	$(MAKE) check-crc-negative
	$(MAKE) check-spacing-negative

check-memory-clocks-negative:
	tests/cases/bench/open_memory_gate.sh

# The engine's CRC rule from before the fix, which the analyzer CRC check must reject
check-crc-negative:
	tests/cases/bench/old_crc_rule.sh

# The framer's SPACING rule from before the fix, which the analyzer CRC check must reject
check-spacing-negative:
	tests/cases/bench/old_spacing_drop.sh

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
