set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [expr { [$core xMin] / double($dbu) }]
set core_lly [expr { [$core yMin] / double($dbu) }]
set core_urx [expr { [$core xMax] / double($dbu) }]
set core_ury [expr { [$core yMax] / double($dbu) }]
set die_urx [expr { [$die xMax] / double($dbu) }]
set die_ury [expr { [$die yMax] / double($dbu) }]
set core_width [expr { $core_urx - $core_llx }]

set first_row [lindex [$block getRows] 0]
set site_width [expr { [[$first_row getSite] getWidth] / double($dbu) }]
set row_height [expr { [[$first_row getSite] getHeight] / double($dbu) }]

proc snap { value origin pitch direction } {
  set steps [expr { ($value - $origin) / $pitch }]
  switch $direction {
    down { set steps [expr { floor($steps + 1e-6) }] }
    up { set steps [expr { ceil($steps - 1e-6) }] }
    default { set steps [expr { round($steps) }] }
  }
  return [expr { $origin + $steps * $pitch }]
}

# PLL AND ITS RING
set pll_master [[ord::get_db] findMaster fxi_pll]
set pll_width [expr { [$pll_master getWidth] / double($dbu) }]
set pll_height [expr { [$pll_master getHeight] / double($dbu) }]
set ring_width 5.0
# The PLL's corner sits on the 0.192 um grid from the die origin, where its
# west pins meet M4 tracks and its north pins M7 tracks.
set pll_grid 0.192
set pll_llx [snap [expr { $core_urx - $ring_width - $pll_width }] 0.0 $pll_grid down]
set pll_lly [snap [expr { $core_lly + $ring_width }] 0.0 $pll_grid up]
set ring_llx [expr { $pll_llx - $ring_width }]
set ring_lly [expr { $pll_lly - $ring_width }]
set ring_urx [expr { min($pll_llx + $pll_width + $ring_width, $core_urx) }]
set ring_ury [expr { $pll_lly + $pll_height + $ring_width }]

# MEMBER BANDS
# Four bands above the ring, member 0 at the north.
set south_top [snap $ring_ury $core_lly $row_height up]
set band_height [expr { ($core_ury - $south_top) / 4.0 }]
for { set member 0 } { $member < 4 } { incr member } {
  set band_top($member) [expr { $core_ury - $member * $band_height }]
  set band_bottom($member) [expr { $band_top($member) - $band_height }]
}

# REGISTER BLOCK
# Core registers, bridge, skew monitor and management domain, west of the ring.
set register_width 30.0
set register_llx [expr { $ring_llx - $register_width }]
set register_urx $ring_llx

# REGFILE PIN CHANNELS
# Free width in front of each regfile's west edge, which holds its pins.
set pin_channel 4.0
