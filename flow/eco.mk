# METAL-ONLY ECO
# The trial runs the ECO stage in metal-only mode on a copy of the base
# release database, at a hold margin at which the stage must act, and
# finishes and signs off in flow variants of its own. The base results are
# only read.
ECO_VARIANT       = eco_metal
ECO_FINAL_VARIANT = eco_metal_final
ECO_RESULTS       = $(FLOW_WORK)/results/asap7/dinajpur_fxi/$(ECO_VARIANT)
ECO_REPORTS       = $(FLOW_WORK)/reports/asap7/dinajpur_fxi/$(ECO_VARIANT)
ECO_FINAL_RESULTS = $(FLOW_WORK)/results/asap7/dinajpur_fxi/$(ECO_FINAL_VARIANT)
ECO_BUILD_PATH    = build/eco
ECO_BUILD         = $(FLOW_ROOT)/$(ECO_BUILD_PATH)
THREADS          ?= $(FLOW_THREADS)

# The release's worst hold at FF is +5.3 ps in func and +3.0 ps in shift,
# so a request of 10 ps makes the repair act.
ECO_HOLD_MARGIN   = 10

ORFS_ECO       = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS)) \
  FXI_ECO_MODE=metal FXI_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
ORFS_ECO_FINAL = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_FINAL_VARIANT),$(ORFS))
ORFS_ECO_SYNTH = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco_synth,$(ORFS)) FXI_RTL_DIR=$(ECO_BUILD)/rtl

ECO_PATCHES = $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))

.PHONY: eco-metal eco-metal-check-negative

eco-metal: $(ECO_FINAL_RESULTS)/6_final.gds $(ECO_BUILD)/start.odb $(ECO_BUILD)/synth.v $(ECO_BUILD)/design.json
	cd $(FLOW_ROOT) && signoff run signoff/dinajpur_fxi_eco.toml -j $(THREADS) --out build/signoff/dinajpur_fxi_eco

# FROZEN START
$(ECO_BUILD)/start.odb: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(ECO_BUILD)
	cp $(FINAL_RESULTS)/6_final.odb $@

# RTL AND TEST CHANGES
# Each patch in eco/ applies to a copy of rtl/ and tb/, and the ECO's design
# file points there. Without a patch the synthesized netlist is the base's.
$(ECO_BUILD)/design.json: $(FLOW_ROOT)/design.json $(wildcard $(FLOW_ROOT)/rtl/* $(FLOW_ROOT)/tb/*) $(ECO_PATCHES)
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(ECO_BUILD)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_BUILD) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO_BUILD_PATH)/rtl/#' -e 's#"tb/#"$(ECO_BUILD_PATH)/tb/#' $< > $@

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/design.json $(FLOW_RESULTS)/1_2_yosys.v
ifeq ($(ECO_PATCHES),)
	cp $(FLOW_RESULTS)/1_2_yosys.v $@
else
	$(ORFS_ECO_SYNTH) synth
	cp $(FLOW_WORK)/results/asap7/dinajpur_fxi/eco_synth/1_2_yosys.v $@
endif

# ECO STAGE
# The stage starts from the released layout, and its routing check from the
# routing stage's marker report. A trial that maps nothing proves nothing,
# so the target fails unless a spare was taken.
$(ECO_RESULTS)/5_route.odb: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(FINAL_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_REPORTS)/5_route_drc.rpt $(ECO_REPORTS)/5_route_drc.rpt
	cp $(FINAL_RESULTS)/6_final.odb $@

$(ECO_RESULTS)/5_4_eco.odb: $(ECO_RESULTS)/5_route.odb $(wildcard $(FLOW_DIR)/eco*.tcl)
	rm -f $@ $(ECO_RESULTS)/5_4_eco_swaps.tcl $(ECO_RESULTS)/5_4_eco_repair.txt $(ECO_RESULTS)/5_4_eco_slew_nets.txt
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_DIR)/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_DIR)/eco_check.tcl RUN_LOG_NAME_STEM=5_6_eco_check
	grep -q "^mapped " $(ECO_REPORTS)/5_4_eco_metal.rpt

# FINISHING
$(ECO_FINAL_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_4_eco.odb $(FLOW_DIR)/final_rc.tcl
	mkdir -p $(ECO_FINAL_RESULTS)
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_FINAL_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_FINAL_RESULTS)/5_route.sdc
	$(ORFS_ECO_FINAL) do-finish
	$(ORFS_ECO_FINAL) do-gds

# BAD INPUTS
# The metal-only stage must stop on a repair that finds no spare in reach
# (the base database with its spares taken out) and on a violation that
# buffering cannot fix (a 50 ps bound on a receive path, against its 376 ps
# input delay). Both stop before routing.
ECO_TEST_DIR = $(FLOW_ROOT)/tests/cases/eco
eco_variant  = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(1),$(ORFS)) FXI_ECO_MODE=metal
eco_results  = $(FLOW_WORK)/results/asap7/dinajpur_fxi/$(1)
eco_log      = $(FLOW_WORK)/logs/asap7/dinajpur_fxi/$(1)/$(2).log

eco-metal-check-negative:
	rm -rf $(call eco_results,eco_no_spares) $(call eco_results,eco_unfixable) \
	  $(FLOW_WORK)/logs/asap7/dinajpur_fxi/eco_no_spares $(FLOW_WORK)/logs/asap7/dinajpur_fxi/eco_unfixable
	mkdir -p $(call eco_results,eco_no_spares) $(call eco_results,eco_unfixable)
	$(call eco_variant,eco_no_spares) run RUN_SCRIPT=$(ECO_TEST_DIR)/remove_spares.tcl RUN_LOG_NAME_STEM=5_3_remove_spares \
	  GOOD_ODB=$(FINAL_RESULTS)/6_final.odb BAD_ODB=$(call eco_results,eco_no_spares)/5_route.odb
	cp $(FINAL_RESULTS)/6_final.sdc $(call eco_results,eco_no_spares)/5_route.sdc
	$(call eco_variant,eco_no_spares) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco FXI_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	! $(call eco_variant,eco_no_spares) run RUN_SCRIPT=$(FLOW_DIR)/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply \
	  FXI_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FXI_ECO_SKIP_ROUTE=1
	grep -q "FAIL: no free spare BUF of drive 2 or more within 20 um of .* at (.*) um, driving " \
	  $(call eco_log,eco_no_spares,5_5_eco_apply)
	grep -q "added cells found no spare, so this ECO needs a base-layer change" $(call eco_log,eco_no_spares,5_5_eco_apply)
	cp $(FINAL_RESULTS)/6_final.odb $(call eco_results,eco_unfixable)/5_route.odb
	cat $(FINAL_RESULTS)/6_final.sdc $(ECO_TEST_DIR)/unfixable.sdc > $(call eco_results,eco_unfixable)/5_route.sdc
	$(call eco_variant,eco_unfixable) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	! $(call eco_variant,eco_unfixable) run RUN_SCRIPT=$(FLOW_DIR)/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply FXI_ECO_SKIP_ROUTE=1
	grep -qF 'FAIL: setup violation of -' $(call eco_log,eco_unfixable,5_5_eco_apply)
	grep -qF 'at u_member2/u_framer/receive_data[67]$$_SDFF_PP0_/D (SDF' $(call eco_log,eco_unfixable,5_5_eco_apply)
	grep -q "violations remain that buffering cannot fix" $(call eco_log,eco_unfixable,5_5_eco_apply)
	@echo "eco-metal-check-negative: the metal-only ECO stopped on the missing spares and on the unfixable path"
