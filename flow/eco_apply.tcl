source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FXI_FLOW_DIR)/eco_checks.tcl
eco_signoff_hold_uncertainty
set block [ord::get_db_block]

# SWAPS
proc swap_master { name master_name } {
  global block
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    error "cannot swap $name to $master_name"
  }
  if { ![$inst swapMaster $master] } {
    error "swapMaster refused $name to $master_name"
  }
  puts "swapped $name to $master_name"
}
source $::env(RESULTS_DIR)/5_4_eco_swaps.tcl

# This session never extracts, so that the router's patch shapes stay.
if { ![file exists $::env(RESULTS_DIR)/5_4_eco_repair.txt] } {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}
source $::env(FXI_FLOW_DIR)/eco_repair.tcl
