source $::env(FXI_FLOW_DIR)/geometry.tcl

proc macros_of { master_name pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc place_on_grid { inst x y orientation } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

# PLL
set pll [macros_of fxi_pll *]
if { [llength $pll] != 1 } {
  utl::error FLW 930 "Expected one fxi_pll instance, found [llength $pll]."
}
place_on_grid $pll $pll_llx $pll_lly R0

# PLL RING
# No cell may sit in the ring, so its rows are cut back to its west edge and
# it is also a hard placement blockage.
set ring [list [expr { round($ring_llx * $dbu) }] [expr { round($ring_lly * $dbu) }] \
  [expr { round($ring_urx * $dbu) }] [expr { round($ring_ury * $dbu) }]]
odb::dbBlockage_create $block {*}$ring
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [lindex $ring 1] || [$box yMin] >= [lindex $ring 3] || [$box xMax] <= [lindex $ring 0] } {
    continue
  }
  set site [$row getSite]
  set sites [expr { ([lindex $ring 0] - [$box xMin]) / [$site getWidth] }]
  set name [$row getName]
  set orient [$row getOrient]
  set x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# The ring is a routing blockage on M1 to M7 but for a slot from each PLL
# signal pin to the ring's outer edge, so that only PLL nets can cross it.
set slot [expr { round(0.5 * $dbu) }]
set pll_box [$pll getBBox]
set north_slots {}
set west_slots {}
foreach iterm [$pll getITerms] {
  if { [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" } {
    continue
  }
  set pin [$iterm getBBox]
  if { [$pin yMax] >= [$pll_box yMax] } {
    set centre [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    lappend north_slots [list [expr { $centre - $slot }] [expr { $centre + $slot }]]
  } elseif { [$pin xMin] <= [$pll_box xMin] } {
    set centre [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    lappend west_slots [list [expr { $centre - $slot }] [expr { $centre + $slot }]]
  } else {
    utl::error FLW 931 "PLL pin [[$iterm getMTerm] getName] is not on the north or west edge."
  }
}

proc strip_pieces { low high slots } {
  set pieces {}
  foreach slot [lsort -integer -index 0 $slots] {
    if { [lindex $slot 0] > $low } {
      lappend pieces [list $low [lindex $slot 0]]
    }
    set low [expr { max($low, [lindex $slot 1]) }]
  }
  if { $low < $high } {
    lappend pieces [list $low $high]
  }
  return $pieces
}

lassign $ring ring_x0 ring_y0 ring_x1 ring_y1
set blockages {}
foreach piece [strip_pieces $ring_x0 $ring_x1 $north_slots] {
  lappend blockages [list [lindex $piece 0] [$pll_box yMax] [lindex $piece 1] $ring_y1]
}
foreach piece [strip_pieces $ring_y0 [$pll_box yMax] $west_slots] {
  lappend blockages [list $ring_x0 [lindex $piece 0] [$pll_box xMin] [lindex $piece 1]]
}
lappend blockages [list [$pll_box xMin] $ring_y0 $ring_x1 [$pll_box yMin]]
lappend blockages [list [$pll_box xMax] [$pll_box yMin] $ring_x1 [$pll_box yMax]]
foreach level { 1 2 3 4 5 6 7 } {
  set layer [[ord::get_db_tech] findLayer M$level]
  foreach box $blockages {
    if { [lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3] } {
      odb::dbObstruction_create $block $layer {*}$box
    }
  }
}

# A memory's pins are M4 stubs on its west edge. Of the rows near the wanted
# height, the nearest one that puts them on M4 tracks is taken, or the router
# finds no access point on them.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_offset [lindex [$m4_grid getGridPatternY 0] 0]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]

proc pin_centre_y { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in { POWER GROUND } } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] == "M4" } {
          return [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
        }
      }
    }
  }
  utl::error FLW 934 "[$master getName] has no signal pin on M4."
}

proc row_on_track { master target rows } {
  lassign $rows core_lly row_height dbu m4_offset m4_pitch
  set first [snap $target $core_lly $row_height nearest]
  set pin_y [pin_centre_y $master]
  foreach step { 0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 } {
    set y [expr { $first + $step * $row_height }]
    if { (round($y * $dbu) + $pin_y - $m4_offset) % $m4_pitch == 0 } {
      return $y
    }
  }
  utl::error FLW 935 "No row near $target puts the pins of [$master getName] on M4 tracks."
}

set rows [list $core_lly $row_height $dbu $m4_offset $m4_pitch]

# MEMBER MACROS
# West to east in each band: receive registers and framer, decoded calendar
# table, three regfiles with a pin channel in front of each, read registers,
# rule bank with the substitute table, apply and CRC, transmit registers.
# Every memory has its pins on the left edge, so R0 faces them west.
set cal_table_x [expr { $core_llx + 0.16 * $core_width }]
set regfile_x [expr { $core_llx + 0.31 * $core_width }]
set sub_table_x [expr { $core_llx + 0.69 * $core_width }]
for { set member 0 } { $member < 4 } { incr member } {
  set centre [expr { ($band_top($member) + $band_bottom($member)) / 2.0 }]
  set regfiles [macros_of fakeregfile_128x64 u_member$member/u_delay_line/*]
  set cal_table [macros_of fakeram7_64x28 u_member$member/u_cal_table/*]
  set sub_table [macros_of fakeram7_64x28 u_member$member/u_sub_table/*]
  if { [llength $regfiles] != 3 || [llength $cal_table] != 1 || [llength $sub_table] != 1 } {
    utl::error FLW 932 "Member $member does not have three regfiles and two tables."
  }

  set x $regfile_x
  foreach regfile $regfiles {
    set master [$regfile getMaster]
    set x [snap [expr { $x + $pin_channel }] $core_llx $site_width up]
    set y [row_on_track $master [expr { $centre - [$master getHeight] / 2.0 / $dbu }] $rows]
    place_on_grid $regfile $x $y R0
    set x [expr { $x + [$master getWidth] / double($dbu) }]
  }
  foreach table [list $cal_table $sub_table] table_x [list $cal_table_x $sub_table_x] {
    set master [$table getMaster]
    set y [row_on_track $master [expr { $centre - [$master getHeight] / 2.0 / $dbu }] $rows]
    place_on_grid $table [snap $table_x $core_llx $site_width nearest] $y R0
  }
}

# Every macro is placed here, so the macro placer has nothing left to do.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![$inst isPlaced] } {
    utl::error FLW 933 "Macro [$inst getName] was not placed."
  }
}
