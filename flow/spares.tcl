# The flow sources its hooks inside a procedure, and the procedures below
# share this script's variables, so it runs again at global level.
if { [info level] > 0 } {
  uplevel #0 [list source [info script]]
  return
}

source $::env(FXI_FLOW_DIR)/geometry.tcl

set db [ord::get_db]

# GROUP CONTENTS
# Each entry is a cell and a count. Every group has one TIELO of its own
# threshold, which holds every spare input of the group low.
set general_cells {
  BUFx2 4 BUFx4f 2 INVx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI21x1 1 XOR2x1 1
}
set channel_buffers $::env(FXI_SPARE_CHANNEL_BUFFERS)
set port_buffers $::env(FXI_SPARE_PORT_BUFFERS)
set port_groups $::env(FXI_SPARE_PORT_GROUPS)
set max_tie_loads $::env(FXI_SPARE_MAX_TIE_LOADS)

proc master_of { cell vt } {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
  if { $master == "NULL" } {
    utl::error FLW 960 "Spare cell ${cell}_ASAP7_75t_$vt is not in the library."
  }
  return $master
}

# KEEP-OUT BOXES
# Macros with their halo, the pin channel in front of each regfile and the
# PLL ring, in microns.
set halo $::env(FXI_MACRO_HALO)
set keep_out {}
set channels {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set llx [expr { [$box xMin] / double($dbu) }]
  set lly [expr { [$box yMin] / double($dbu) }]
  set urx [expr { [$box xMax] / double($dbu) }]
  set ury [expr { [$box yMax] / double($dbu) }]
  lappend keep_out [list [expr { $llx - $halo }] [expr { $lly - $halo }] [expr { $urx + $halo }] [expr { $ury + $halo }]]
  if { [$master getName] == "fakeregfile_128x64" } {
    set channel [list [expr { $llx - $pin_channel }] $lly $llx $ury]
    lappend keep_out $channel
    lappend channels [list [$inst getName] $channel]
  }
}
lappend keep_out [list $ring_llx $ring_lly $ring_urx $ring_ury]

proc kept_out { llx lly urx ury boxes } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $llx < $bx1 && $bx0 < $urx && $lly < $by1 && $by0 < $ury } {
      return 1
    }
  }
  return 0
}

# FREE SITES
# Row segments by height, in microns, and the spans that taps and earlier
# groups take. Rows are cut around the macros, so a height can hold several.
array set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [format %.3f [expr { [$box yMin] / double($dbu) }]]
  lappend segments($y) [list [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [$row getOrient]]
}
set heights [lsort -real [array names segments]]
array set taken {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set y [format %.3f [expr { [$box yMin] / double($dbu) }]]
  lappend taken($y) [list [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
}

# Returns the orientation of the row segment at height y that holds the span
# free of taps, spares and keep-out boxes, or an empty string.
proc span_free { y x width } {
  global segments taken keep_out row_height
  set key [format %.3f $y]
  if { ![info exists segments($key)] } {
    return ""
  }
  set orient ""
  foreach segment $segments($key) {
    if { $x >= [lindex $segment 0] - 1e-6 && $x + $width <= [lindex $segment 1] + 1e-6 } {
      set orient [lindex $segment 2]
    }
  }
  if { $orient == "" || [kept_out $x $y [expr { $x + $width }] [expr { $y + $row_height }] $keep_out] } {
    return ""
  }
  if { [info exists taken($key)] } {
    foreach span $taken($key) {
      if { $x < [lindex $span 1] - 1e-6 && [lindex $span 0] < $x + $width - 1e-6 } {
        return ""
      }
    }
  }
  return $orient
}

# A group is laid out as one or two lines of cells, centred on its point.
# The nearest rows and sites where every line fits are taken, since a point
# may fall on a tap or beside a keep-out.
proc place_group { index cells vt lines target_x target_y } {
  global heights row_height site_width block dbu taken
  set names {}
  set masters {}
  set count 0
  foreach { cell number } $cells {
    for { set copy 0 } { $copy < $number } { incr copy } {
      lappend names spare_${index}_$count
      lappend masters [master_of $cell $vt]
      incr count
    }
  }
  lappend names spare_${index}_tie
  lappend masters [master_of TIELOx1 $vt]

  set per_line [expr { int(ceil([llength $names] / double($lines))) }]
  set widths {}
  for { set line 0 } { $line < $lines } { incr line } {
    set width 0.0
    foreach master [lrange $masters [expr { $line * $per_line }] [expr { ($line + 1) * $per_line - 1 }]] {
      set width [expr { $width + [$master getWidth] / double($dbu) }]
    }
    lappend widths $width
  }
  set span [tcl::mathfunc::max {*}$widths]

  set order {}
  foreach y0 $heights {
    lappend order [list $y0 [expr { abs($y0 + $lines * $row_height / 2.0 - $target_y) }]]
  }
  set best ""
  foreach candidate [lsort -real -index 1 $order] {
    lassign $candidate y0 dy
    if { $best != "" && $dy > [lindex $best 3] } {
      break
    }
    set start [snap [expr { $target_x - $span / 2.0 }] 0.0 $site_width nearest]
    for { set step 0 } { $step < 400 } { incr step } {
      set x [expr { $start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width }]
      set orients {}
      for { set line 0 } { $line < $lines } { incr line } {
        set orient [span_free [expr { $y0 + $line * $row_height }] $x [lindex $widths $line]]
        if { $orient == "" } {
          break
        }
        lappend orients $orient
      }
      if { [llength $orients] == $lines } {
        set distance [expr { hypot($x + $span / 2.0 - $target_x, $dy) }]
        if { $best == "" || $distance < [lindex $best 3] } {
          set best [list $y0 $x $orients $distance]
        }
        break
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 961 "No free sites for spare group $index near ($target_x, $target_y) um."
  }
  lassign $best y0 x orients

  set tie_net [odb::dbNet_create $block spare_${index}_tielo]
  $tie_net setSigType SIGNAL
  set tie ""
  set position 0
  foreach name $names master $masters {
    set line [expr { $position / $per_line }]
    if { $position % $per_line == 0 } {
      set cursor $x
    }
    set y [expr { $y0 + $line * $row_height }]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [lindex $orients $line]
    $inst setLocation [expr { round($cursor * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus FIRM
    set width [expr { [$master getWidth] / double($dbu) }]
    lappend taken([format %.3f $y]) [list $cursor [expr { $cursor + $width }]]
    set cursor [expr { $cursor + $width }]
    incr position
    if { [string match spare_*_tie $name] } {
      set tie $inst
    }
  }
  set loads 0
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in { POWER GROUND } } {
        continue
      }
      if { $inst == $tie } {
        if { [$iterm isOutputSignal] } {
          $iterm connect $tie_net
        }
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $tie_net
        incr loads
      }
    }
  }
  if { $loads > $::max_tie_loads } {
    utl::error FLW 962 "Spare group $index ties $loads inputs to one TIELO."
  }
  lappend ::group_centres [list $index [expr { $x + $span / 2.0 }] [expr { $y0 + $lines * $row_height / 2.0 }]]
  return [list [llength $names] [lindex $best 3]]
}

set group_centres {}
set index 0
set cells 0
set worst_move 0.0

# GENERAL GROUPS
# A rectangular grid, LVT and RVT alternating like a checkerboard. Its rows
# fall on the band edges and at thirds of a band, so that the strips between
# stacked regfiles get groups too. South of the bands the columns are twice
# as far apart.
set pitch_x $::env(FXI_SPARE_PITCH_X)
set pitch_y [expr { $band_height / $::env(FXI_SPARE_ROWS_PER_BAND) }]
set general_points {}
for { set j 0 } { 1 } { incr j } {
  set y [expr { $core_ury - $j * $pitch_y }]
  if { $y < $core_lly } {
    break
  }
  set step [expr { $y < $south_top - 1e-6 ? 2.0 * $pitch_x : $pitch_x }]
  for { set x [expr { $core_llx + $step / 2.0 }] } { $x < $core_urx } { set x [expr { $x + $step }] } {
    if { [kept_out [expr { $x - 1.5 }] [expr { $y - 0.3 }] [expr { $x + 1.5 }] [expr { $y + 0.3 }] $keep_out] } {
      continue
    }
    set column [expr { int(round(($x - $core_llx - $step / 2.0) / $step)) }]
    lappend general_points [list $x $y [expr { ($column + $j) % 2 ? "R" : "L" }]]
  }
}
set general_first $index
foreach point $general_points {
  lassign $point x y vt
  lassign [place_group $index $general_cells $vt 2 $x $y] placed moved
  incr cells $placed
  set worst_move [expr { max($worst_move, $moved) }]
  incr index
}
set general_count [expr { $index - $general_first }]

# CHANNEL GROUPS
# Buffers for hold repair at both ends of every regfile pin channel, in the
# rows just beyond the macro's halo, so that they take no channel track.
set channel_first $index
foreach entry [lsort -index 0 $channels] {
  lassign [lindex $entry 1] llx lly urx ury
  set x [expr { ($llx + $urx) / 2.0 }]
  foreach y [list [expr { $ury + $halo + $row_height }] [expr { $lly - $halo - $row_height }]] {
    lassign [place_group $index [list BUFx2 $channel_buffers] R 1 $x $y] placed moved
    incr cells $placed
    set worst_move [expr { max($worst_move, $moved) }]
    incr index
  }
}
set channel_count [expr { $index - $channel_first }]

# REGISTER PORT GROUPS
# Buffers for hold repair at the register port pins on the south edge,
# spread over the pin row and kept two rows above the core edge for the
# port buffers.
set port_first $index
set port_llx [expr { $register_llx + 0.5 }]
set port_urx [expr { $register_urx - 0.5 }]
for { set group 0 } { $group < $port_groups } { incr group } {
  set x [expr { $port_llx + ($group + 0.5) * ($port_urx - $port_llx) / $port_groups }]
  set y [expr { $core_lly + 1.0 + ($group % 2) * 3.0 * $row_height }]
  lassign [place_group $index [list BUFx2 $port_buffers] R 1 $x $y] placed moved
  incr cells $placed
  set worst_move [expr { max($worst_move, $moved) }]
  incr index
}
set port_count [expr { $index - $port_first }]

# The resizer must leave the spares and their tie nets alone, and a cell
# marked so is skipped by later global connections, so supplies come first.
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_tielo [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# REPORT
# Reach of the general groups over the member bands, sampled every micron
# outside the keep-out boxes.
set general_centres [lrange $group_centres $general_first [expr { $general_first + $general_count - 1 }]]
set reach 0.0
set far 0
set samples 0
for { set y [expr { $south_top + 0.5 }] } { $y < $core_ury } { set y [expr { $y + 1.0 }] } {
  for { set x [expr { $core_llx + 0.5 }] } { $x < $core_urx } { set x [expr { $x + 1.0 }] } {
    if { [kept_out $x $y $x $y $keep_out] } {
      continue
    }
    set nearest 1e9
    foreach centre $general_centres {
      set nearest [expr { min($nearest, hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)) }]
    }
    set reach [expr { max($reach, $nearest) }]
    incr samples
    if { $nearest > 15.0 } {
      incr far
    }
  }
}
puts [format "spares: general groups reach every sampled point of the member bands within %.1f um, %d of %d points beyond 15 um" $reach $far $samples]
set area 0.0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
puts [format "spares: %d general groups, %d channel groups, %d register port groups, %d cells, %.1f um2, largest move %.2f um" \
  $general_count $channel_count $port_count $cells $area $worst_move]
