# PLL SUPPLY PINS
# A macro grid gets no block pins of its own, so VDDA and VSSA get one on
# each of their M9 straps, where their bumps will land.
set block [ord::get_db_block]
foreach name { VDDA VSSA } {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 940 "Supply net $name is missing."
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set straps 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "M9" } {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if { $straps == 0 } {
    utl::error FLW 941 "Supply net $name has no M9 strap."
  }
}

# BUMPS
# VDD and VSS bumps share rows FXI_BUMP_PITCH apart, centred on the core so
# that both nets reach its north and south edges alike, and alternate along
# each row, each net at FXI_BUMP_PITCH. Each bump moves onto the nearest M9
# strap of its net. VDDA and VSSA have one
# bump each over opposite quarters of the PLL. Every bump is given as points on the M9 straps of
# its net under its 16 um pad.
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(FXI_BUMP_PITCH)
set pad 16.0
set core [$block getCoreArea]
set pll_box [[$block findInst u_pll] getBBox]
set keepout [list [expr { [$pll_box xMin] / double($dbu) - 5 - $pad / 2 }] \
  [expr { [$pll_box yMin] / double($dbu) - 5 - $pad / 2 }] 1e9 \
  [expr { [$pll_box yMax] / double($dbu) + 5 + $pad / 2 }]]

proc m9_straps { net dbu } {
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] == "M9" } {
        lappend straps [list [expr { ([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu }] \
          [expr { [$sbox yMin] / double($dbu) }] [expr { [$sbox yMax] / double($dbu) }]]
      }
    }
  }
  return $straps
}

proc bump_sources { straps x y pad } {
  set best [lindex $straps 0]
  foreach strap $straps {
    if { abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x) } {
      set best $strap
    }
  }
  set x [lindex $best 0]
  set points {}
  foreach strap $straps {
    lassign $strap strap_x low high
    if { abs($strap_x - $x) > $pad / 2 } {
      continue
    }
    foreach offset [list [expr { -$pad / 2 + 1 }] 0 [expr { $pad / 2 - 1 }]] {
      set point_y [expr { $y + $offset }]
      if { $point_y >= $low && $point_y <= $high } {
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
  return [list $x $points]
}

set report [open $::env(REPORTS_DIR)/2_power_sources.toml w]
puts $report "# Bump pitch $pitch um for each of VDD and VSS, a starting value until the"
puts $report "# pitch is set from the measured power. Three points a strap under each pad."
set core_llx [expr { [$core xMin] / double($dbu) }]
set core_lly [expr { [$core yMin] / double($dbu) }]
set core_urx [expr { [$core xMax] / double($dbu) }]
set core_ury [expr { [$core yMax] / double($dbu) }]
set rows [expr { int(($core_ury - $core_lly - $pad) / $pitch) + 1 }]
set first_row [expr { ($core_lly + $core_ury - ($rows - 1) * $pitch) / 2.0 }]
foreach name { VDD VSS } shift { 0.0 0.5 } {
  set straps [m9_straps [$block findNet $name] $dbu]
  set sources {}
  set bumps 0
  for { set row 0 } { $row < $rows } { incr row } {
    set y [expr { $first_row + $row * $pitch }]
    for { set x [expr { $core_llx + $pitch * (0.25 + $shift) }] } { $x <= $core_urx - $pad / 2 } { set x [expr { $x + $pitch }] } {
      if { $x > [lindex $keepout 0] && $y > [lindex $keepout 1] && $y < [lindex $keepout 3] } {
        continue
      }
      lassign [bump_sources $straps $x $y $pad] bump_x points
      puts $report [format "# %s bump at %.3f %.3f" $name $bump_x $y]
      lappend sources {*}$points
      incr bumps
    }
  }
  puts $report "sources.$name = \[[join $sources {, }]\]"
  utl::info FLW 942 "$bumps $name bumps at $pitch um."
}
foreach name { VDDA VSSA } corner { 0.25 0.75 } {
  set straps [m9_straps [$block findNet $name] $dbu]
  set x [expr { ([$pll_box xMin] + $corner * [$pll_box getDX]) / double($dbu) }]
  set y [expr { ([$pll_box yMin] + $corner * [$pll_box getDY]) / double($dbu) }]
  lassign [bump_sources $straps $x $y $pad] bump_x points
  puts $report [format "# %s bump at %.3f %.3f" $name $bump_x $y]
  puts $report "sources.$name = \[[join $points {, }]\]"
}
close $report
