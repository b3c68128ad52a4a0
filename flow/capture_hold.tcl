# CAPTURE HOLD
# In scan capture test_clk feeds both trees, so a path from the management
# flops into the core sees the two trees' insertion delays, and the bridge's
# request paths miss hold by up to 100 ps. Function gives those paths no hold
# check, so their hold is repaired here against the capture constraints. The
# functional SDC of 4_cts.sdc then serves the rest of the flow.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
file copy -force $::env(FXI_CAPTURE_SDC) $::env(RESULTS_DIR)/4_2_capture.sdc
load_design 4_1_cts.odb 4_2_capture.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Paths from the core registers and the inputs were repaired at the flow's
# margin in the tree stage, and below the clock muxes capture mode clocks
# them exactly as function does. Only the paths that start at a management
# register are repaired here, which keeps the larger margin to the crossings.
set block [ord::get_db_block]
proc clock_pins_below { mux_name } {
  set pins {}
  set nets [list [[[[ord::get_db_block] findInst $mux_name] findITerm Y] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [string match BUF* $master] } {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif { [string match ICG* $master] } {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      } else {
        # The timer's names carry no escapes, which the database's do.
        lappend pins [string map {\\ {}} [$iterm getName]]
      }
    }
  }
  if { [llength $pins] == 0 } {
    error "no register found below $mux_name"
  }
  return $pins
}
set mgmt_clock_pins [clock_pins_below u_mgmt_clk_mux/u_cell]
set core_clock_pins [clock_pins_below u_core_clk_mux/u_cell]
puts "capture hold: paths from [llength $mgmt_clock_pins] management clock pins repaired, from [llength $core_clock_pins] core clock pins left out"
set_false_path -hold -from [get_pins $core_clock_pins]
set_false_path -hold -from [all_inputs]

estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(FXI_CAPTURE_HOLD_MARGIN) -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_2_capture_hold.odb
