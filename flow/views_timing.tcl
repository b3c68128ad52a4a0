source $::env(FXI_ROOT)/scripts/check_common.tcl
source $::env(FXI_FLOW_DIR)/views_common.tcl
require_settings { VIEWS_CORNER VIEWS_LIBRARIES VIEWS_ODB VIEWS_PARASITICS VIEWS_LIB VIEWS_SDC PLATFORM_DIR PLATFORM_TCL }
set corner $::env(VIEWS_CORNER)

# DESIGN
# The extraction rules are a single set, so every corner reads the same SPEF.
read_corner_design $corner "the model is a trial only"

# CONSTRAINTS
set ::clock_tree_built 1
set ::fxi_no_driving_cell 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The forwarded clocks are generated on their own output ports, and the model
# writer would give each port a clock-to-output arc from itself. The clocks
# are deleted here, since no data is timed against them.
delete_generated_clock [get_clocks {fwd_clk_pcs fwd_clk_ana}]

# MODEL
write_timing_model -library_name dinajpur_fxi_$corner -cell_name dinajpur_fxi $::env(VIEWS_LIB)
puts "views: wrote $::env(VIEWS_LIB) at the $corner corner"
