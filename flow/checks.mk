# FINAL CHECKS
# An empty CHECK_SPEF makes the timing checks estimate parasitics from
# placement, for a database before routing such as 4_cts.odb.
CHECK_ODB     ?= $(FINAL_RESULTS)/6_final.odb
CHECK_SPEF    ?= $(FINAL_RESULTS)/6_final.spef
CHECK_WORK    ?= $(FLOW_ROOT)/build/checks
CHECK_THREADS ?= 4
CHECK_STEM     = $(basename $(notdir $(CHECK_ODB)))
CAPTURE_SDC   ?= $(FLOW_ROOT)/constraints/capture.sdc
SCAN_CHAINS   ?= $(FLOW_REPORTS)/4_scan_chains.tsv

CHECK_RUN = timeout 1800 $(ORFS) NUM_CORES=$(CHECK_THREADS) run

.PHONY: check-final check-final-floorplan check-final-clock check-final-capture check-final-scan \
  check-final-xcheck check-capture check-capture-negative check-ring-negative check-layer-negative check-width-negative \
  check-eco-slew-negative

# Every check runs, one at a time, and so does every bad input that a check
# must reject. The target fails at the end if any of them did.
check-final:
	@test -f $(CHECK_ODB) || { echo "check-final: $(CHECK_ODB) not found"; exit 1; }
	@test -z "$(CHECK_SPEF)" || test -f $(CHECK_SPEF) || { echo "check-final: $(CHECK_SPEF) not found"; exit 1; }
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile.inc -j1 --keep-going \
	  CHECK_ODB=$(CHECK_ODB) CHECK_SPEF="$(CHECK_SPEF)" CHECK_WORK=$(CHECK_WORK) SCAN_CHAINS=$(SCAN_CHAINS) \
	  check-final-floorplan check-final-clock check-final-capture check-final-scan check-final-xcheck \
	  check-ring-negative check-layer-negative check-width-negative check-capture-negative check-eco-slew-negative
	@echo "check-final: every check passed on $(CHECK_ODB) and rejected its bad input"

check-final-floorplan:
	$(CHECK_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(CHECK_STEM)_check_floorplan \
	  CHECK_ODB=$(CHECK_ODB) CHECK_AFTER_PLACEMENT=1

check-final-clock:
	status=0; for corner in slow fast; do $(CHECK_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_clock.tcl \
	  RUN_LOG_NAME_STEM=$(CHECK_STEM)_check_clock_$$corner CHECK_ODB=$(CHECK_ODB) CHECK_SPEF="$(CHECK_SPEF)" \
	  CHECK_CORNER=$$corner || status=1; done; exit $$status

check-final-capture check-capture:
	status=0; for corner in slow fast; do $(CHECK_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_capture_hold.tcl \
	  RUN_LOG_NAME_STEM=$(CHECK_STEM)_check_capture_$$corner CHECK_ODB=$(CHECK_ODB) CHECK_SPEF="$(CHECK_SPEF)" \
	  CAPTURE_SDC=$(CAPTURE_SDC) CHECK_CORNER=$$corner || status=1; done; exit $$status

# The shift simulation writes the netlist of CHECK_ODB itself, with the
# supply-only cells left out, and simulates that.
check-final-scan:
	@mkdir -p $(CHECK_WORK)
	status=0; timeout 3600 python3 $(FLOW_ROOT)/scripts/scan_shift_sim.py --odb $(CHECK_ODB) --chains $(SCAN_CHAINS) \
	  --work $(CHECK_WORK)/shift > $(CHECK_WORK)/$(CHECK_STEM)_scan_shift.log 2>&1 || status=$$?; \
	  tail -n 22 $(CHECK_WORK)/$(CHECK_STEM)_scan_shift.log; exit $$status

check-final-xcheck:
	@mkdir -p $(CHECK_WORK)
	status=0; timeout 900 $(FLOW_ROOT)/scripts/xcheck_sim.sh --work $(CHECK_WORK)/xcheck \
	  > $(CHECK_WORK)/xcheck.log 2>&1 || status=$$?; cat $(CHECK_WORK)/xcheck.log; exit $$status

# The capture check must reject a database in which the clock of a management
# flop behind a crossing arrives late. The spoiled database has new nets
# that no SPEF covers, so its parasitics are estimated from placement.
CAPTURE_BAD_ODB = $(CHECK_WORK)/$(CHECK_STEM)_late_capture.odb

check-capture-negative:
	@mkdir -p $(CHECK_WORK)
	$(CHECK_RUN) RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/capture/make_late_capture.tcl RUN_LOG_NAME_STEM=$(CHECK_STEM)_late_capture \
	  GOOD_ODB=$(CHECK_ODB) BAD_ODB=$(CAPTURE_BAD_ODB)
	! $(CHECK_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_capture_hold.tcl RUN_LOG_NAME_STEM=$(CHECK_STEM)_check_late_capture \
	  CHECK_ODB=$(CAPTURE_BAD_ODB) CHECK_SPEF= CAPTURE_SDC=$(CAPTURE_SDC) CHECK_CORNER=slow
	grep -q "FAIL: hold slack .* from the core tree to the mgmt tree" $(FLOW_LOGS)/$(CHECK_STEM)_check_late_capture.log
	grep -qE "^ +-[0-9.]+ ps  .* -> u_reg_bridge/u_acknowledge_sync/first_stage" $(FLOW_LOGS)/$(CHECK_STEM)_check_late_capture.log
	@echo "check-capture-negative: the capture check rejected the late capture clock"

# The floorplan check must reject a routed database in which a foreign net
# crosses the PLL ring.
RING_BAD_ODB = $(CHECK_WORK)/$(CHECK_STEM)_ring_wire.odb

check-ring-negative:
	@mkdir -p $(CHECK_WORK)
	$(CHECK_RUN) RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/floorplan/make_ring_wire.tcl RUN_LOG_NAME_STEM=$(CHECK_STEM)_ring_wire \
	  GOOD_ODB=$(CHECK_ODB) BAD_ODB=$(RING_BAD_ODB)
	! $(CHECK_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(CHECK_STEM)_check_ring_wire \
	  CHECK_ODB=$(RING_BAD_ODB) CHECK_AFTER_PLACEMENT=1
	grep -q "FAIL: 3 wire shapes of 1 foreign net in the PLL ring" $(FLOW_LOGS)/$(CHECK_STEM)_check_ring_wire.log
	grep -q "^ *core_rst_n M5 " $(FLOW_LOGS)/$(CHECK_STEM)_check_ring_wire.log
	grep -q "^ *core_rst_n VIA45 " $(FLOW_LOGS)/$(CHECK_STEM)_check_ring_wire.log
	grep -q "^ *core_rst_n M4 patch " $(FLOW_LOGS)/$(CHECK_STEM)_check_ring_wire.log
	@echo "check-ring-negative: the floorplan check rejected the foreign wire in the PLL ring"

# The floorplan check must reject a database in which a signal net goes up to
# M8.
LAYER_BAD_ODB = $(CHECK_WORK)/$(CHECK_STEM)_high_wire.odb

check-layer-negative:
	@mkdir -p $(CHECK_WORK)
	$(CHECK_RUN) RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/floorplan/make_high_wire.tcl RUN_LOG_NAME_STEM=$(CHECK_STEM)_high_wire \
	  GOOD_ODB=$(CHECK_ODB) BAD_ODB=$(LAYER_BAD_ODB)
	! $(CHECK_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(CHECK_STEM)_check_high_wire \
	  CHECK_ODB=$(LAYER_BAD_ODB) CHECK_AFTER_PLACEMENT=1
	grep -q "FAIL: 3 wire shapes of 1 signal net above M7" $(FLOW_LOGS)/$(CHECK_STEM)_check_high_wire.log
	grep -q "^ *test_mode VIA78 " $(FLOW_LOGS)/$(CHECK_STEM)_check_high_wire.log
	grep -q "^ *test_mode M8 (" $(FLOW_LOGS)/$(CHECK_STEM)_check_high_wire.log
	grep -q "^ *test_mode M8 patch " $(FLOW_LOGS)/$(CHECK_STEM)_check_high_wire.log
	@echo "check-layer-negative: the floorplan check rejected the signal wire on M8"

# The floorplan check must reject a database whose clock trunk is drawn twice
# the minimum width on M6 and M7.
WIDTH_BAD_ODB = $(CHECK_WORK)/$(CHECK_STEM)_wide_trunk.odb

check-width-negative:
	@mkdir -p $(CHECK_WORK)
	$(CHECK_RUN) RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/floorplan/make_wide_trunk.tcl RUN_LOG_NAME_STEM=$(CHECK_STEM)_wide_trunk \
	  GOOD_ODB=$(CHECK_ODB) BAD_ODB=$(WIDTH_BAD_ODB)
	! $(CHECK_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(CHECK_STEM)_check_wide_trunk \
	  CHECK_ODB=$(WIDTH_BAD_ODB) CHECK_AFTER_PLACEMENT=1
	grep -Eq "^FAIL: [0-9]+ wire shapes of 1 net with a width outside the kit's width table \((M6 [0-9]+|M7 [0-9]+|M6 [0-9]+, M7 [0-9]+)\)$$" \
	  $(FLOW_LOGS)/$(CHECK_STEM)_check_wide_trunk.log
	grep -Eq "^ +[^ ]+ M[67] segment width 0\.064 um" $(FLOW_LOGS)/$(CHECK_STEM)_check_wide_trunk.log
	@echo "check-width-negative: the floorplan check rejected the trunk drawn twice the minimum width"

# Setup at SS into the corruption engine's apply, CRC and transmit registers,
# a report for the release record rather than a check.
report-engine-paths:
	$(CHECK_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/report_engine_paths.tcl RUN_LOG_NAME_STEM=$(CHECK_STEM)_engine_paths \
	  CHECK_ODB=$(CHECK_ODB) CHECK_SPEF="$(CHECK_SPEF)"
	grep '^member ' $(FLOW_LOGS)/$(CHECK_STEM)_engine_paths.log

# SLEW AFTER THE SWAPS
# Under a design-wide slew limit of 225 ps (tests/cases/eco/tight_slew.sdc),
# which the layout's larger nets break by more than a Vt swap mends, the ECO
# stage must list the nets that its swaps leave over the limit, give them as
# a reason for the repair, and split each of them. The trial runs on a copy
# in a flow variant of its own and stops before routing.
ECO_SLEW_VARIANT = eco_tight_slew
ECO_SLEW_RESULTS = $(FLOW_WORK)/results/asap7/dinajpur_fxi/$(ECO_SLEW_VARIANT)
ECO_SLEW_LOGS    = $(FLOW_WORK)/logs/asap7/dinajpur_fxi/$(ECO_SLEW_VARIANT)
ORFS_ECO_SLEW    = timeout 3600 $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_SLEW_VARIANT),$(ORFS)) \
  NUM_CORES=$(CHECK_THREADS)

check-eco-slew-negative:
	rm -rf $(ECO_SLEW_RESULTS) $(ECO_SLEW_LOGS) $(FLOW_WORK)/reports/asap7/dinajpur_fxi/$(ECO_SLEW_VARIANT)
	mkdir -p $(ECO_SLEW_RESULTS) $(FLOW_WORK)/reports/asap7/dinajpur_fxi/$(ECO_SLEW_VARIANT)
	cp $(CHECK_ODB) $(ECO_SLEW_RESULTS)/5_route.odb
	cat $(FINAL_RESULTS)/6_final.sdc $(FLOW_ROOT)/tests/cases/eco/tight_slew.sdc > $(ECO_SLEW_RESULTS)/5_route.sdc
	$(ORFS_ECO_SLEW) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -q "^left over after the swaps: .* on net " $(ECO_SLEW_LOGS)/5_4_eco.log
	grep -q "nets are over the slew limit after the swaps" $(ECO_SLEW_RESULTS)/5_4_eco_repair.txt
	test -s $(ECO_SLEW_RESULTS)/5_4_eco_slew_nets.txt
	$(ORFS_ECO_SLEW) run RUN_SCRIPT=$(FLOW_DIR)/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply FXI_ECO_SKIP_ROUTE=1
	nets=$$(wc -l < $(ECO_SLEW_RESULTS)/5_4_eco_slew_nets.txt); \
	  splits=$$(grep -c "^split: " $(ECO_SLEW_LOGS)/5_5_eco_apply.log); \
	  test "$$nets" -eq "$$splits" || { echo "check-eco-slew-negative: $$nets nets listed, $$splits split"; exit 1; }; \
	  echo "check-eco-slew-negative: the ECO stage listed and split $$nets nets that its swaps left over 225 ps"
