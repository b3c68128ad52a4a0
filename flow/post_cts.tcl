source $::env(FXI_FLOW_DIR)/scan_reorder.tcl

# Port budgets count from the built tree, so the SDC is read again once it
# exists and timing is repaired against it.
set ::clock_tree_built 1
read_sdc $::env(FXI_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
