# The test_mode input gets a via from M7 up to M8 in the middle of the core,
# an M8 wire 4 um north from it and an M8 patch at its far end. The signal
# layer check must fail on these three shapes, and it finds the patch only by
# reading the wire data.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set net [$block findNet test_mode]
if { $net == "NULL" } {
  puts "ERROR: net test_mode is missing"
  exit 1
}

set x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set y_low [expr { ([$core yMin] + [$core yMax]) / 2 }]
set y_high [expr { $y_low + round(4.0 * $dbu) }]

# An unrouted database gets a wire of its own for the net.
set encoder [odb::dbWireEncoder]
if { [$net getWire] == "NULL" } {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $x $y_low
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint $x $y_high
$encoder addRect -32 -100 32 100
$encoder end
puts [format "test_mode goes up to M8 at (%.3f %.3f) um and runs 4 um north on M8" \
  [expr { $x / double($dbu) }] [expr { $y_low / double($dbu) }]]

write_db $::env(BAD_ODB)
exit 0
