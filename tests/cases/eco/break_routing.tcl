# The wires of one routed two-pin net are removed from the ECO's database, and
# the ECO's marker report holds the three markers of the routed database and
# one more, so the ECO's routing checks must fail on the net and on that one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
source $::env(FXI_FLOW_DIR)/eco_checks.tcl

set wired_before [eco_wired_nets $block]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2 } {
    break
  }
}
puts "removing the wires of [$net getName]"
odb::dbWire_destroy [$net getWire]

set cases $::env(FXI_ROOT)/tests/cases/eco
set failures [eco_routing_failures $block $cases/eco_drc.rpt $cases/routed_drc.rpt $wired_before 0 0]
foreach failure $failures {
  puts "FAIL: $failure"
}
if { [llength $failures] > 0 } {
  error "the ECO routing checks failed"
}
