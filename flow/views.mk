# HAND-OFF VIEWS
VIEWS_DIR        ?= $(FLOW_ROOT)/build/views
VIEWS_LOGS       ?= $(VIEWS_DIR)/logs
VIEWS_ODB        ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS        ?= $(FINAL_RESULTS)/6_final.gds
VIEWS_SPEF       ?= $(FINAL_RESULTS)/6_final.spef
VIEWS_THREADS    ?= 2

VIEWS_WORK       ?= $(VIEWS_DIR)/check

# The timing models and boundary constraints read the SPEF copied below. A
# trial on an unrouted database sets VIEWS_PARASITICS = placement.
VIEWS_PARASITICS ?= $(VIEWS_DIR)/dinajpur_fxi.spef

# Each corner's libraries are named here and expanded in the flow's own make,
# where the kit lists are defined.
VIEWS_CORNERS      = ss tt ff
VIEWS_LIBRARIES_ss = $$(SLOW_LIB_FILES)
VIEWS_LIBRARIES_tt = $$(TC_NLDM_LIB_FILES) $$(FXI_MACRO_LIBS) $$(FXI_VIEWS_DIR)/fxi_pll_tt.lib
VIEWS_LIBRARIES_ff = $$(FAST_LIB_FILES)

VIEWS_MODELS   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dinajpur_fxi_$(corner).lib)
VIEWS_BOUNDARY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dinajpur_fxi_boundary_$(corner).sdc)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/, \
  dinajpur_fxi.gds dinajpur_fxi.lef dinajpur_fxi.v dinajpur_fxi.spef \
  dinajpur_fxi_func.sdc dinajpur_fxi_shift.sdc \
  fxi_pll.lef fxi_pll_ss.lib fxi_pll_tt.lib fxi_pll_ff.lib) \
  $(VIEWS_MODELS) $(VIEWS_BOUNDARY)

VIEWS_ORFS = $(ORFS) run NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(VIEWS_LOGS)

.PHONY: views views-check views-boundary-check views-boundary-negative

views: $(VIEWS_FILES) views-boundary-check views-boundary-negative
	@$(VIEWS_CHECK)

views-check:
	@$(VIEWS_CHECK)

# LAYOUT AND PARASITICS
$(VIEWS_DIR)/dinajpur_fxi.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dinajpur_fxi.spef: $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# CONSTRAINTS AND PLL
$(VIEWS_DIR)/dinajpur_fxi_func.sdc $(VIEWS_DIR)/dinajpur_fxi_shift.sdc: $(VIEWS_DIR)/dinajpur_fxi_%.sdc: $(FLOW_ROOT)/constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/fxi_pll%: $(FLOW_ROOT)/views/fxi_pll%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ABSTRACT AND NETLIST
$(VIEWS_DIR)/dinajpur_fxi.lef $(VIEWS_DIR)/dinajpur_fxi.v &: $(VIEWS_ODB) $(FLOW_DIR)/views_abstract.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	$(VIEWS_ORFS) RUN_SCRIPT=$(FLOW_DIR)/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_DIR)/dinajpur_fxi.lef.tmp VIEWS_NETLIST=$(VIEWS_DIR)/dinajpur_fxi.v.tmp
	mv $(VIEWS_DIR)/dinajpur_fxi.lef.tmp $(VIEWS_DIR)/dinajpur_fxi.lef
	mv $(VIEWS_DIR)/dinajpur_fxi.v.tmp $(VIEWS_DIR)/dinajpur_fxi.v

# TIMING MODELS AND BOUNDARY CONSTRAINTS
# Each openroad session reads one corner. The models run one after another
# behind the abstract, and the boundary constraints in a second line, so
# that no more than two sessions run at once under make -j.
$(VIEWS_DIR)/dinajpur_fxi_ss.lib: | $(VIEWS_DIR)/dinajpur_fxi.lef
$(VIEWS_DIR)/dinajpur_fxi_tt.lib: | $(VIEWS_DIR)/dinajpur_fxi_ss.lib
$(VIEWS_DIR)/dinajpur_fxi_ff.lib: | $(VIEWS_DIR)/dinajpur_fxi_tt.lib
$(VIEWS_DIR)/dinajpur_fxi_boundary_tt.sdc: | $(VIEWS_DIR)/dinajpur_fxi_boundary_ss.sdc
$(VIEWS_DIR)/dinajpur_fxi_boundary_ff.sdc: | $(VIEWS_DIR)/dinajpur_fxi_boundary_tt.sdc

$(VIEWS_MODELS): $(VIEWS_DIR)/dinajpur_fxi_%.lib: $(VIEWS_ODB) $(filter-out placement,$(VIEWS_PARASITICS)) \
    $(FLOW_ROOT)/constraints/func.sdc $(FLOW_DIR)/views_timing.tcl $(FLOW_DIR)/views_common.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	$(VIEWS_ORFS) RUN_SCRIPT=$(FLOW_DIR)/views_timing.tcl RUN_LOG_NAME_STEM=views_timing_$* \
	  VIEWS_CORNER=$* VIEWS_LIBRARIES='$(VIEWS_LIBRARIES_$*)' VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_SDC=$(FLOW_ROOT)/constraints/func.sdc VIEWS_LIB=$@.tmp
	mv $@.tmp $@

$(VIEWS_BOUNDARY): $(VIEWS_DIR)/dinajpur_fxi_boundary_%.sdc: $(VIEWS_ODB) $(filter-out placement,$(VIEWS_PARASITICS)) \
    $(FLOW_ROOT)/constraints/func.sdc $(FLOW_DIR)/views_boundary.tcl $(FLOW_DIR)/views_common.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	$(VIEWS_ORFS) RUN_SCRIPT=$(FLOW_DIR)/views_boundary.tcl RUN_LOG_NAME_STEM=views_boundary_$* \
	  VIEWS_CORNER=$* VIEWS_LIBRARIES='$(VIEWS_LIBRARIES_$*)' VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_SDC=$(FLOW_ROOT)/constraints/func.sdc VIEWS_BOUNDARY=$@.tmp
	mv $@.tmp $@

# BOUNDARY CHECK
# Each boundary SDC is read in a fresh OpenSTA session with the model of its
# corner, and every receive, transmit and reset pin must have its window.
VIEWS_STA = FXI_ROOT=$(FLOW_ROOT) VIEWS_WORK=$(VIEWS_WORK) timeout 600 sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

views-boundary-check: $(VIEWS_MODELS) $(VIEWS_BOUNDARY) $(FLOW_DIR)/views_boundary_check.tcl
	@mkdir -p $(VIEWS_LOGS)
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_LIB=$(VIEWS_DIR)/dinajpur_fxi_$$corner.lib VIEWS_BOUNDARY=$(VIEWS_DIR)/dinajpur_fxi_boundary_$$corner.sdc \
	    $(VIEWS_STA) $(FLOW_DIR)/views_boundary_check.tcl > $(VIEWS_LOGS)/views_boundary_check_$$corner.log 2>&1; \
	  status=$$?; grep -E "^(ok|note|FAIL|ERROR|views-boundary):" $(VIEWS_LOGS)/views_boundary_check_$$corner.log; \
	  if [ $$status != 0 ]; then exit 1; fi; \
	done

# The check must reject a boundary SDC that lacks the lines of one receive
# pin and names a transmit pin that the block does not have, and a boundary
# SDC read with the model of another corner.
views-boundary-negative: $(VIEWS_MODELS) $(VIEWS_BOUNDARY) $(FLOW_DIR)/views_boundary_check.tcl
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	$(FLOW_ROOT)/tests/cases/views/make_bad_boundary.sh $(VIEWS_DIR)/dinajpur_fxi_boundary_ss.sdc $(VIEWS_WORK)/bad_boundary_ss.sdc
	! VIEWS_LIB=$(VIEWS_DIR)/dinajpur_fxi_ss.lib VIEWS_BOUNDARY=$(VIEWS_WORK)/bad_boundary_ss.sdc \
	  $(VIEWS_STA) $(FLOW_DIR)/views_boundary_check.tcl > $(VIEWS_LOGS)/views_boundary_negative.log 2>&1
	grep -q "^FAIL: u_fxi/rx_data\[5\] has no setup window" $(VIEWS_LOGS)/views_boundary_negative.log
	grep -q "^FAIL: u_fxi/rx_data\[5\] has no hold window" $(VIEWS_LOGS)/views_boundary_negative.log
	grep -q "^FAIL: reading bad_boundary_ss.sdc: .*tx_valid\[8\]" $(VIEWS_LOGS)/views_boundary_negative.log
	grep -q "^FAIL: tx_valid\[7\] has no latest valid time" $(VIEWS_LOGS)/views_boundary_negative.log
	! VIEWS_LIB=$(VIEWS_DIR)/dinajpur_fxi_ss.lib VIEWS_BOUNDARY=$(VIEWS_DIR)/dinajpur_fxi_boundary_tt.sdc \
	  $(VIEWS_STA) $(FLOW_DIR)/views_boundary_check.tcl > $(VIEWS_LOGS)/views_boundary_negative_corner.log 2>&1
	grep -q "^FAIL: the model is of the ss corner and the boundary SDC of the tt corner" $(VIEWS_LOGS)/views_boundary_negative_corner.log
	@echo "views-boundary-negative: the check rejected the spoiled boundary SDC and the mixed corners"

# CHECK
# Every view must be there and not empty, the LEFs, the netlist, the SPEF and
# the models must name their cell, and each model its corner. The manifest is
# written only then.
VIEWS_CHECK = \
	rm -f $(VIEWS_DIR)/dinajpur_fxi.manifest; \
	status=0; \
	for file in $(VIEWS_FILES); do \
	  if [ ! -s $$file ]; then echo "views-check: FAIL $$file is missing or empty"; status=1; fi; \
	done; \
	check() { grep -q -E "$$2" $(VIEWS_DIR)/$$1 2>/dev/null || { echo "views-check: FAIL $$1 has no $$2"; status=1; }; }; \
	check dinajpur_fxi.lef "^MACRO dinajpur_fxi$$"; \
	check dinajpur_fxi.v "^module dinajpur_fxi"; \
	check dinajpur_fxi.spef "^\*DESIGN \"dinajpur_fxi\""; \
	for corner in $(VIEWS_CORNERS); do \
	  check dinajpur_fxi_$$corner.lib "cell \(\"?dinajpur_fxi\"?\)"; \
	  check dinajpur_fxi_$$corner.lib "library \(\"?dinajpur_fxi_$$corner\"?\)"; \
	  check dinajpur_fxi_boundary_$$corner.sdc "^set_max_delay .*core_rst_n"; \
	done; \
	check fxi_pll.lef "^MACRO fxi_pll$$"; \
	if [ $$status != 0 ]; then exit 1; fi; \
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)) > dinajpur_fxi.manifest && \
	echo "views-check: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR), listed in dinajpur_fxi.manifest"
