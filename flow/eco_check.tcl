source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FXI_FLOW_DIR)/eco_checks.tcl
eco_signoff_hold_uncertainty

# EXTRACTION
# The repaired database is judged from its own extraction, in a session that
# writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
write_spef $spef
foreach corner { slow fast } {
  read_spef -corner $corner $spef
}

# RESULT
set metal [eco_metal_mode]
set lines {}
foreach corner { slow fast } {
  set scene [sta::find_scene $corner]
  lappend lines [format "after the ECO, %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
lappend lines "after the ECO: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold violations,\
  [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
foreach line $lines {
  if { $metal } {
    eco_record $line
  } else {
    puts $line
  }
}
