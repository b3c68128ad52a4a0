# The reset input core_rst_n, whose pin is just west of the PLL ring, gets an
# M5 wire up the west side of the ring with a via to M4 at its top, and an M4
# patch south of the PLL. The ring wiring check must fail on these three
# shapes, and it finds the patch only by reading the wire data.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pll_box [[$block findInst u_pll] getBBox]
set net [$block findNet core_rst_n]
if { $net == "NULL" } {
  puts "ERROR: net core_rst_n is missing"
  exit 1
}

set x [expr { [$pll_box xMin] - round(2.0 * $dbu) }]
set y_low [expr { [$pll_box yMin] - round(3.0 * $dbu) }]
set y_high [expr { [$pll_box yMax] + round(3.0 * $dbu) }]
set patch_x [expr { ([$pll_box xMin] + [$pll_box xMax]) / 2 }]
set patch_y [expr { [$pll_box yMin] - round(2.0 * $dbu) }]

# An unrouted database gets a wire of its own for the net.
set encoder [odb::dbWireEncoder]
if { [$net getWire] == "NULL" } {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x $y_low
$encoder addPoint $x $y_high
$encoder addTechVia [$tech findVia VIA45]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint $patch_x $patch_y
$encoder addRect -100 -12 100 12
$encoder end
puts [format "core_rst_n crosses the PLL ring on M5 at x %.3f um, with an M4 patch at (%.3f %.3f) um" \
  [expr { $x / double($dbu) }] [expr { $patch_x / double($dbu) }] [expr { $patch_y / double($dbu) }]]

write_db $::env(BAD_ODB)
exit 0
