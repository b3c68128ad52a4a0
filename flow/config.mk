# DESIGN
export PLATFORM         = asap7
export DESIGN_NAME      = dinajpur_fxi
export DESIGN_NICKNAME  = dinajpur_fxi

FXI_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FXI_ROOT      ?= $(abspath $(FXI_FLOW_DIR)/..)
export FXI_FLOW_DIR
export FXI_RTL_DIR   ?= $(FXI_ROOT)/rtl
export FXI_VIEWS_DIR ?= $(FXI_ROOT)/views
export FXI_SDC       ?= $(FXI_ROOT)/constraints/flow.sdc
# The sign-off's functional SDC, which the placement checks read.
export FXI_FUNC_SDC  ?= $(FXI_ROOT)/constraints/func.sdc

# MACROS
FXI_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                 $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
FXI_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

export ADDITIONAL_LEFS  = $(FXI_MACRO_LEFS) $(FXI_VIEWS_DIR)/fxi_pll.lef
export ADDITIONAL_LIBS  = $(FXI_MACRO_LIBS) $(FXI_VIEWS_DIR)/fxi_pll_ss.lib
# The memories and the PLL are abstracts with no layout of their own.
export GDS_ALLOW_EMPTY  = (fake.*|fxi_pll)

# CORNERS
# The memories have a typical view only, so it serves both corners and the
# SDC derates them by 10%.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(FXI_MACRO_LIBS) $(FXI_VIEWS_DIR)/fxi_pll_ss.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(FXI_MACRO_LIBS) $(FXI_VIEWS_DIR)/fxi_pll_ff.lib
export ASAP7_USE_VT     = LVT RVT SLVT

# The platform assigns DONT_USE_CELLS with '=', so only an override keeps
# DFFHQx4 out. It has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# REPORTS
# The CI checks write their own timing and floorplan reports.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export VERILOG_FILES           = $(sort $(wildcard $(FXI_RTL_DIR)/*.sv))
export SDC_FILE                = $(FXI_SDC)
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 941

# FLOORPLAN
# The outline is computed from the netlist at 56% utilization and 1.6 times
# as tall as wide. FXI_CORE_WIDTH and FXI_CORE_HEIGHT freeze it: these are
# the core of the RTL freeze candidate (34580ed), which later RTL keeps.
export FXI_UTILIZATION   = 0.56
export FXI_UTILIZATION_TOLERANCE = 0.03
export FXI_ASPECT_RATIO  = 1.6
export FXI_CORE_MARGIN   = 1.08
export FXI_CORE_WIDTH   ?= 120.69
export FXI_CORE_HEIGHT  ?= 193.05
export PRE_FLOORPLAN_TCL  = $(FXI_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FXI_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS     = $(FXI_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FXI_FLOW_DIR)/macros.tcl
export FXI_MACRO_HALO     = 1.0
export MACRO_ROWS_HALO_X  = $(FXI_MACRO_HALO)
export MACRO_ROWS_HALO_Y  = $(FXI_MACRO_HALO)
export PDN_TCL            = $(FXI_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FXI_FLOW_DIR)/pdn_pins.tcl
export FXI_BUMP_PITCH     = 40
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# SPARE CELLS
# Inserted before global placement and fixed. The general grid has three
# rows a band and columns 13.4 um apart, which puts a group within 15 um of
# every site of the member bands. Each regfile pin channel has 8 buffers at
# each end, and the register port pins 8 groups of 14, for the 112-buffer
# repair recorded there.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FXI_FLOW_DIR)/spares.tcl
export FXI_SPARE_PITCH_X          = 13.4
export FXI_SPARE_ROWS_PER_BAND    = 3
export FXI_SPARE_CHANNEL_BUFFERS  = 8
export FXI_SPARE_PORT_GROUPS      = 8
export FXI_SPARE_PORT_BUFFERS     = 14
export FXI_SPARE_MAX_TIE_LOADS    = 32

# What the floorplan check asks of the spares: free buffers within the metal-
# only ECO's reach of every regfile input pin and of the register port pins.
export FXI_SPARE_REACH               = 20
export FXI_SPARE_REGFILE_BUFFERS     = 16
export FXI_SPARE_PORT_BUFFERS_NEEDED = 112

# PLACEMENT
export PLACE_DENSITY           = 0.60
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL   = $(FXI_FLOW_DIR)/scan_stitch.tcl
export FXI_SCAN_PORT_BUFFER    = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL   = $(FXI_FLOW_DIR)/post_place.tcl

# DESIGN REPAIR
# Routed nets come out up to 10% slower than the global route's estimate: a
# 99-load net in member 1's framer reached 351 ps at FF after routing against
# the 320 ps limit. repair_design therefore works to 80% of the slew and
# capacitance limits, in placement and at global route.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# CLOCK TREE
include $(FXI_FLOW_DIR)/cts_settings.mk
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FXI_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0

# ROUTING
# The router reads the platform's layer adjustment (0.25 on M2 to M7). The
# antenna repair passes are the stock ones; the kit states no antenna rules,
# so they are expected to find nothing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISHING
# The platform gives M8 and M9 no resistance, and the grid's top straps are
# there, so the final report's drop analysis stops (PSM-0021) without them.
export PRE_FINAL_REPORT_TCL = $(FXI_FLOW_DIR)/final_rc.tcl

# ECO
# The routed database is repaired only where its extracted slack is below
# these margins (ps). The slack already counts the SDC's uncertainty, so the
# margins stay at zero. A repair costs a detailed route that walks the whole
# die in each of its first passes (about 25 minutes a pass on 4 threads).
export FXI_ECO_SETUP_MARGIN = 0
export FXI_ECO_HOLD_MARGIN  = 0
# A net that stays over the slew limit after the Vt swaps is split by a
# buffer of its driver's kind, or of this kind when a gate or a port drives
# it.
export FXI_ECO_SPLIT_BUFFER = BUFx6f_ASAP7_75t_SL
