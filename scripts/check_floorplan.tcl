source $::env(FXI_ROOT)/scripts/check_common.tcl
proc overlaps { a b } {
  expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
         && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }
}
proc box_of { rect } {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}
proc microns { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "(%.3f %.3f) to (%.3f %.3f) um" {*}[lmap value $box { expr { $value / double($dbu) } }]
}
# A via is named by itself and placed at the level of its top layer. Wire
# shapes give their block vias by getVia, strap shapes by getBlockVia.
proc shape_layer { shape block_via } {
  if { ![$shape isVia] } {
    set layer [$shape getTechLayer]
    return [list [$layer getName] [$layer getRoutingLevel]]
  }
  set via [$shape getTechVia]
  if { $via == "NULL" } {
    set via [$shape $block_via]
  }
  return [list [$via getName] [[$via getTopLayer] getRoutingLevel]]
}
proc fail_with_examples { message examples } {
  fail $message
  foreach example [lrange $examples 0 4] {
    puts "      $example"
  }
}

if { [catch {

# INPUTS
foreach name { CHECK_ODB FXI_FLOW_DIR FXI_UTILIZATION FXI_UTILIZATION_TOLERANCE FXI_ASPECT_RATIO MAX_ROUTING_LAYER } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "setting $name is missing"
  }
}
if { ![file readable $::env(CHECK_ODB)] } {
  error "cannot read $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
source $::env(FXI_FLOW_DIR)/geometry.tcl
set tech [ord::get_db_tech]
proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# OUTLINE
set used 0.0
set core_area [expr { ($core_urx - $core_llx) * ($core_ury - $core_lly) }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  set used [expr { $used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set utilization [expr { $used / $core_area }]
set limit $::env(FXI_UTILIZATION_TOLERANCE)
# Utilization is a target at placement. The tree, hold repair and routing
# add cells within the same outline, so later it is only reported.
if { [info exists ::env(CHECK_AFTER_PLACEMENT)] && $::env(CHECK_AFTER_PLACEMENT) } {
  note [format "utilization %.1f%% after placement, the target of %.1f%% applies at placement" \
    [expr { 100 * $utilization }] [expr { 100 * $::env(FXI_UTILIZATION) }]]
} elseif { abs($utilization - $::env(FXI_UTILIZATION)) > $limit } {
  fail [format "utilization %.1f%% is more than %.1f points from %.1f%%" [expr { 100 * $utilization }] \
    [expr { 100 * $limit }] [expr { 100 * $::env(FXI_UTILIZATION) }]]
} else {
  pass [format "utilization %.1f%% (cells, taps and macros over the core)" [expr { 100 * $utilization }]]
}
set aspect [expr { ($core_ury - $core_lly) / ($core_urx - $core_llx) }]
if { abs($aspect - $::env(FXI_ASPECT_RATIO)) > 0.01 * $::env(FXI_ASPECT_RATIO) } {
  fail [format "aspect ratio %.3f, expected %.3f" $aspect $::env(FXI_ASPECT_RATIO)]
} else {
  pass [format "aspect ratio %.3f, core %.2f x %.2f um" $aspect $core_width [expr { $core_ury - $core_lly }]]
}

# PLL AND RING
set pll [$block findInst u_pll]
if { $pll == "NULL" || [[$pll getMaster] getName] != "fxi_pll" } {
  error "instance u_pll of fxi_pll is missing"
}
set pll_box [box_of [$pll getBBox]]
set ring_margin [um $ring_width]
set ring [list [expr { max([lindex $pll_box 0] - $ring_margin, [$core xMin]) }] \
  [expr { max([lindex $pll_box 1] - $ring_margin, [$core yMin]) }] \
  [expr { min([lindex $pll_box 2] + $ring_margin, [$core xMax]) }] \
  [expr { min([lindex $pll_box 3] + $ring_margin, [$core yMax]) }]]
if { [lindex $ring 2] < [$core xMax] - [um 1] || [lindex $ring 1] > [$core yMin] + [um 1] } {
  fail "the PLL ring is not in the south-east corner of the core"
} else {
  pass "PLL in the south-east corner"
}
if { [$pll getOrient] != "R0" } {
  fail "PLL orientation [$pll getOrient], its pins must face north and west (R0)"
}

# RING CELLS
set intruders {}
foreach inst [$block getInsts] {
  set box [box_of [$inst getBBox]]
  if { $inst != $pll && [$inst isPlaced] && [overlaps $box $ring] } {
    lappend intruders "[$inst getName] ([[$inst getMaster] getName]) [microns $box]"
  }
}
if { [llength $intruders] > 0 } {
  fail_with_examples "[llength $intruders] cells in the PLL ring [microns $ring]" $intruders
} else {
  pass "PLL ring [microns $ring] free of cells"
}

# RING STRAPS
set straps {}
foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail "supply net $net_name is missing"
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [box_of $sbox]
      if { [overlaps $box $ring] } {
        lappend straps "$net_name [lindex [shape_layer $sbox getBlockVia] 0] [microns $box]"
      }
    }
  }
}
if { [llength $straps] > 0 } {
  fail_with_examples "[llength $straps] core strap shapes in the PLL ring" $straps
} else {
  pass "PLL ring free of core straps"
}

# WIRE SHAPES
# The wire's own box and shape calls cannot be read from this OpenROAD's Tcl,
# so the wires are decoded. The path iterator gives segments and vias as
# boxes but skips the router's patches, which a second pass reads from the
# wire data. Each shape comes back as its layer or via, its routing level,
# its box and its kind: segment, patch, strap or via. A segment's kind also
# names the way it runs from its path's previous point (horizontal, vertical,
# or none for a segment of zero length).
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
proc net_shapes { net } {
  global path_iterator path path_shape decoder
  set shapes {}
  set wire [$net getWire]
  if { $wire != "NULL" } {
    $path_iterator begin $wire
    while { [$path_iterator getNextPath $path] } {
      set from [$path cget -point]
      set from_x [$from x]
      set from_y [$from y]
      while { [$path_iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        set to [$path_shape cget -point]
        if { [$shape isVia] } {
          set kind via
        } elseif { [$to x] != $from_x } {
          set kind "segment horizontal"
        } elseif { [$to y] != $from_y } {
          set kind "segment vertical"
        } else {
          set kind "segment none"
        }
        lappend shapes [list {*}[shape_layer $shape getVia] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $kind]
        set from_x [$to x]
        set from_y [$to y]
      }
    }

    # A patch is stored as its opcode (14) and three operands (11), each
    # holding one offset from the current point.
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      if { $opcode != $::odb::dbWireDecoder_RECT } {
        continue
      }
      set index [$decoder getJunctionId]
      set codes [lmap offset { 0 1 2 3 } { expr { [$wire getOpcode [expr { $index + $offset }]] & 31 } }]
      if { $codes != {14 11 11 11} } {
        error "cannot decode the patch at $index of net [$net getName] (opcodes $codes)"
      }
      lassign [$decoder getPoint] x y
      lassign [lmap offset { 0 1 2 3 } { $wire getData [expr { $index + $offset }] }] x1 y1 x2 y2
      set layer [$decoder getLayer]
      lappend shapes [list "[$layer getName] patch" [$layer getRoutingLevel] \
        [list [expr { $x + min($x1, $x2) }] [expr { $y + min($y1, $y2) }] \
          [expr { $x + max($x1, $x2) }] [expr { $y + max($y1, $y2) }]] patch]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      lappend shapes [list {*}[shape_layer $sbox getBlockVia] [box_of $sbox] \
        [expr { [$sbox isVia] ? "via" : "strap" }]]
    }
  }
  return $shapes
}

# RING WIRING
# Nets on the PLL's own pins, VDDA and VSSA among them, may cross the ring.
foreach iterm [$pll getITerms] {
  if { [$iterm getNet] != "NULL" } {
    set pll_net([[$iterm getNet] getName]) 1
  }
}
set routed 0
set patches 0
set own_shapes 0
set foreign_nets 0
set foreign_shapes {}
foreach net [$block getNets] {
  set name [$net getName]
  if { $name == "VDD" || $name == "VSS" } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    incr routed
  }
  set crossings {}
  foreach shape [net_shapes $net] {
    lassign $shape layer level box
    if { [string match "* patch" $layer] } {
      incr patches
    }
    if { [overlaps $box $ring] } {
      lappend crossings "$name $layer [microns $box]"
    }
  }

  if { [info exists pll_net($name)] } {
    incr own_shapes [llength $crossings]
  } elseif { [llength $crossings] > 0 } {
    incr foreign_nets
    lappend foreign_shapes {*}$crossings
  }
}
if { [llength $foreign_shapes] > 0 } {
  set nets [expr { $foreign_nets == 1 ? "net" : "nets" }]
  fail_with_examples "[llength $foreign_shapes] wire shapes of $foreign_nets foreign $nets in the PLL ring" $foreign_shapes
} elseif { $routed == 0 } {
  pass "no signal wires yet, PLL ring wiring not checked"
} else {
  pass "PLL ring wiring only of the [array size pll_net] PLL nets ($own_shapes shapes), $routed routed nets and $patches patches read"
}

# PINS
proc pin_member { name } {
  if { [regexp {^(rx|tx)_data\[(\d+)\]$} $name -> kind bit] } {
    return [expr { $bit / 132 }]
  }
  if { [regexp {^(rx|tx)_valid\[(\d+)\]$} $name -> kind bit] } {
    return [expr { $bit / 2 }]
  }
  return -1
}
proc expected_side { name } {
  switch -regexp -- $name {
    {^rx_} { return west }
    {^tx_} { return east }
    {^fwd_clk_pcs$} { return west }
    {^fwd_clk_ana$} { return east }
    {^(reg_|ref_clk$|mgmt_clk$|core_rst_n$|mgmt_rst_n$)} { return south }
    {^(test_clk|test_mode|scan_)} { return north }
  }
  return unknown
}
set pin_faults 0
set die_x [$die xMax]
set die_y [$die yMax]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    fail "port $name has no pin"
    incr pin_faults
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { [$box xMin] <= 0 } {
    set side west
  } elseif { [$box xMax] >= $die_x } {
    set side east
  } elseif { [$box yMin] <= 0 } {
    set side south
  } elseif { [$box yMax] >= $die_y } {
    set side north
  } else {
    set side inside
  }
  set want [expected_side $name]
  if { $side != $want } {
    fail "port $name is on the $side edge, expected $want"
    incr pin_faults
    continue
  }
  set layers [expr { $side == "west" || $side == "east" ? {M4 M6} : {M5 M7} }]
  if { [lsearch -exact $layers $layer] < 0 } {
    fail "port $name is on $layer, expected one of $layers"
    incr pin_faults
  }
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set member [pin_member $name]
  if { $member >= 0 } {
    if { $y < $band_bottom($member) || $y > $band_top($member) } {
      fail [format "port %s at y %.2f is outside the band of member %d (%.2f to %.2f)" \
        $name $y $member $band_bottom($member) $band_top($member)]
      incr pin_faults
    }
    lappend member_pins($member) $y
  } elseif { $side == "west" && $name != "fwd_clk_pcs" && $y < $south_top } {
    fail "port $name is on the west edge below the member bands"
    incr pin_faults
  }
  if { $name == "fwd_clk_pcs" && $y > $south_top } {
    fail "fwd_clk_pcs is above the member bands"
    incr pin_faults
  }
  if { $name == "fwd_clk_ana" && ($y < [lindex $ring 3] / double($dbu) || $y > [lindex $ring 3] / double($dbu) + 2.0) } {
    fail "fwd_clk_ana is not just above the PLL ring"
    incr pin_faults
  }
}
if { $pin_faults == 0 } {
  pass "pin sides, layers and member rows"
}

# MACROS
set macro_faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || $inst == $pll } {
    continue
  }
  set name [$inst getName]
  set box [box_of [$inst getBBox]]
  if { ![$inst isPlaced] } {
    fail "macro $name is not placed"
    incr macro_faults
    continue
  }
  if { ([lindex $box 0] - [$core xMin]) % [um $site_width] != 0
       || ([lindex $box 1] - [$core yMin]) % [um $row_height] != 0 } {
    fail "macro $name is off the placement grid"
    incr macro_faults
  }
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr { $pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
    incr pins
  }
  set pin_x [expr { $pin_x / max($pins, 1) }]
  if { $pin_x > [lindex $box 0] + 0.1 * ([lindex $box 2] - [lindex $box 0]) } {
    fail "macro $name ([$inst getOrient]) does not face its pins west"
    incr macro_faults
  }
  if { ![regexp {^u_member(\d)/} $name -> member] } {
    fail "macro $name belongs to no member"
    incr macro_faults
    continue
  }
  if { ![info exists member_pins($member)] } {
    fail "member $member has no pins"
    incr macro_faults
    continue
  }
  set pins_low [um [tcl::mathfunc::min {*}$member_pins($member)]]
  set pins_high [um [tcl::mathfunc::max {*}$member_pins($member)]]
  if { [lindex $box 1] < $pins_low || [lindex $box 3] > $pins_high } {
    fail "macro $name is not between the west and east pins of member $member"
    incr macro_faults
  }
}
if { $macro_faults == 0 } {
  pass "macro grid, orientation and member rows"
}

# MACRO PINS ON TRACKS
# A macro pin off its layer's tracks has no access point for the router.
set off_track {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } || [$iterm getNet] == "NULL" } {
      continue
    }
    # Every macro pin here is a single rectangle, so the terminal's box is
    # the placed pin shape.
    set shapes [lmap mpin [[$iterm getMTerm] getMPins] { $mpin getGeometry }]
    set shape [lindex $shapes 0 0]
    if { [llength [concat {*}$shapes]] != 1 } {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has more than one pin shape"
      continue
    }
    set layer [$shape getTechLayer]
    set grid [$block findTrackGrid $layer]
    if { $grid == "NULL" } {
      fail "layer [$layer getName] has no tracks"
      continue
    }
    set pin_box [$iterm getBBox]
    if { [$layer getDirection] == "HORIZONTAL" } {
      set centre [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
      set centre [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      lassign [$grid getGridPatternX 0] origin lines pitch
    }
    if { ($centre - $origin) % $pitch != 0 } {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $off_track] > 0 } {
  fail "[llength $off_track] macro pins off their layer's tracks, for example [lindex $off_track 0]"
} else {
  pass "macro pins on routing tracks"
}

# ROUTING LAYERS AND WIRE WIDTHS
# Signal wires stay on M1 to M7. Every wire segment, router patch and strap
# box on a layer with a width table in the kit's technology LEF
# (LEF58_WIDTHTABLE: on M2 to M7 the minimum width and 5, 9, 13 ... times it)
# must have one of its widths across the layer's direction; the kit's deck
# forbids even multiples of the minimum on M4 to M7 (M4.W.3 to M7.W.3). A
# segment's width is its box across the way it runs, since a segment can be
# shorter than it is wide (the router draws stubs of a few nanometres with one
# end unextended); a segment of zero length has its long side as its width,
# its two end extensions being at most half its width each. A patch or strap
# box is measured across the layer's direction. This reads the drawn shapes
# one by one, not their merged outline.
if { $::env(MAX_ROUTING_LAYER) != "M7" } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), signals must stay on M1 to M7"
}
require_settings { TECH_LEF }
require_files [list $::env(TECH_LEF)]
set lef_file [open $::env(TECH_LEF)]
set lef [read $lef_file]
close $lef_file
array set width_table {}
set layer_name ""
set layer_text ""
foreach line [split $lef "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line - name] } {
    set layer_name $name
    set layer_text ""
  } elseif { $layer_name != "" && [regexp {^\s*END\s+(\S+)\s*$} $line - name] && $name == $layer_name } {
    if { [regexp {WIDTHTABLE\s+([0-9.\s]+?)\s*;} $layer_text - widths] } {
      set width_table($layer_name) [lmap width $widths { expr { round($width * $dbu) } }]
    }
    set layer_name ""
  } elseif { $layer_name != "" } {
    append layer_text " " $line
  }
}
foreach layer_name { M2 M3 M4 M5 M6 M7 } {
  if { ![info exists width_table($layer_name)] } {
    error "no width table for $layer_name in $::env(TECH_LEF)"
  }
}
proc shape_width { layer_name box kind } {
  lassign $box x0 y0 x1 y1
  switch -- $kind {
    "segment horizontal" { return [expr { $y1 - $y0 }] }
    "segment vertical" { return [expr { $x1 - $x0 }] }
    "segment none" { return [expr { max($x1 - $x0, $y1 - $y0) }] }
  }
  if { [[[ord::get_db_tech] findLayer $layer_name] getDirection] == "HORIZONTAL" } {
    return [expr { $y1 - $y0 }]
  }
  return [expr { $x1 - $x0 }]
}
set top_level [[$tech findLayer M7] getRoutingLevel]
set routed 0
set high_nets 0
set high_shapes {}
set measured 0
set bad_width_nets 0
set bad_widths {}
array set bad_on_layer {}
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" }]
  if { !$supply && [$net getWire] != "NULL" } {
    incr routed
  }
  set high {}
  set bad {}
  foreach shape [net_shapes $net] {
    lassign $shape layer level box kind
    if { !$supply && $level > $top_level } {
      lappend high "[$net getName] $layer [microns $box]"
    }
    set layer_name [lindex $layer 0]
    if { $kind == "via" || ![info exists width_table($layer_name)] } {
      continue
    }
    incr measured
    set width [shape_width $layer_name $box $kind]
    if { [lsearch -exact $width_table($layer_name) $width] < 0 } {
      lappend bad [format "%s %s %s width %.3f um, %s" [$net getName] $layer_name [lindex $kind 0] \
        [expr { $width / double($dbu) }] [microns $box]]
      incr bad_on_layer($layer_name)
    }
  }
  if { [llength $high] > 0 } {
    incr high_nets
    lappend high_shapes {*}$high
  }
  if { [llength $bad] > 0 } {
    incr bad_width_nets
    lappend bad_widths {*}$bad
  }
}
if { [llength $high_shapes] > 0 } {
  set nets [expr { $high_nets == 1 ? "net" : "nets" }]
  fail_with_examples "[llength $high_shapes] wire shapes of $high_nets signal $nets above M7" $high_shapes
} elseif { $routed == 0 } {
  pass "no signal wires yet, signal layers not checked"
} else {
  pass "signal wiring of $routed routed nets on M1 to M7"
}
if { $measured == 0 } {
  fail "no wire or strap shapes on M2 to M7 to measure"
} elseif { [llength $bad_widths] > 0 } {
  set nets [expr { $bad_width_nets == 1 ? "net" : "nets" }]
  set counts [join [lmap layer_name [lsort [array names bad_on_layer]] { list $layer_name $bad_on_layer($layer_name) }] ", "]
  fail_with_examples "[llength $bad_widths] wire shapes of $bad_width_nets $nets with a width outside the kit's width table ($counts)" $bad_widths
} else {
  pass "widths of $measured wire, patch and strap shapes on M2 to M7 in the kit's width tables"
}

# SCAN CHAINS
# A chain runs from scan_in through SI and QN of each flop, across buffers,
# inverters and the lockup latch, to scan_out.
proc next_scan_input { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" } {
      lappend found $iterm
    } elseif { ([regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal])
               || ([regexp {^DLL} [[$inst getMaster] getName]] && $pin == "D") } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[next_scan_input [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_scan_out { net } {
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out*} [$bterm getName]] } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { ([regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal])
         || ([regexp {^DLL} [[$inst getMaster] getName]] && $pin == "D") } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" && [reaches_scan_out [$output getNet]] } {
          return 1
        }
      }
    }
  }
  return 0
}
set stitched 0
set chains 0
for { set chain 0 } { $chain < 16 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" } {
    error "port scan_in\[$chain\] is missing"
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    continue
  }
  set inputs [next_scan_input $net]
  if { [llength $inputs] == 0 } {
    continue
  }
  set stitched 1
  set length 0
  set last ""
  while { [llength $inputs] == 1 && $length < 100000 } {
    set last [[lindex $inputs 0] getInst]
    incr length
    set output [$last findITerm QN]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      break
    }
    if { [reaches_scan_out [$output getNet]] } {
      incr chains
      if { [odb::dbBoolProperty_find $last fxi_sync_first_stage] != "NULL" } {
        fail "scan chain $chain ends on synchronizer first stage [$last getName]"
      }
      break
    }
    set inputs [next_scan_input [$output getNet]]
  }
}
if { !$stitched } {
  pass "scan chains not yet stitched"
} elseif { $chains != 16 } {
  fail "$chains complete scan chains, expected 16"
} else {
  pass "16 scan chains"
}

# SPARE CELLS
# Every spare is fixed, outside the macros with their halo, the regfile pin
# channels and the PLL ring, and neither a register nor SLVT. A free spare
# has no output net and every input on its group's own TIELO.
require_settings { FXI_MACRO_HALO FXI_SPARE_MAX_TIE_LOADS FXI_SPARE_REACH FXI_SPARE_REGFILE_BUFFERS FXI_SPARE_PORT_BUFFERS_NEEDED }
set halo [um $::env(FXI_MACRO_HALO)]
set keep_out [list [list "the PLL ring" $ring]]
set regfiles {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lappend keep_out [list "macro [$inst getName] with its halo" \
    [list [expr { $x0 - $halo }] [expr { $y0 - $halo }] [expr { $x1 + $halo }] [expr { $y1 + $halo }]]]
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    lappend keep_out [list "the pin channel of [$inst getName]" [list [expr { $x0 - [um $pin_channel] }] $y0 $x0 $y1]]
    lappend regfiles $inst
  }
}

set spares 0
set free_buffers {}
set misplaced {}
set loose {}
set forbidden {}
set untied {}
array set tie_loads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  incr spares
  set master [[$inst getMaster] getName]
  if { ![regexp {^spare_([0-9]+)_([0-9]+|tie)$} $name -> group member] } {
    lappend forbidden "$name is not named spare_GROUP_INDEX or spare_GROUP_tie"
    continue
  }
  if { [$inst getPlacementStatus] != "FIRM" } {
    lappend loose "$name ($master) is [$inst getPlacementStatus]"
  }
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master] || [[$inst getMaster] isSequential] } {
    lappend forbidden "$name is a register or latch ($master)"
  }
  if { [string match *_SL $master] } {
    lappend forbidden "$name is SLVT ($master)"
  }
  set box [box_of [$inst getBBox]]
  foreach area $keep_out {
    if { [overlaps $box [lindex $area 1]] } {
      lappend misplaced "$name ($master) [microns $box] in [lindex $area 0]"
    }
  }

  set output_net ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set output_net [[$iterm getNet] getName]
    }
  }
  if { $member == "tie" } {
    if { $output_net != "spare_${group}_tielo" } {
      lappend untied "$name drives [expr { $output_net == "" ? "nothing" : $output_net }], expected spare_${group}_tielo"
    }
    continue
  }
  if { $output_net != "" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getName] != "spare_${group}_tielo" } {
      lappend untied "$name/[[$iterm getMTerm] getName] is on [expr { $net == "NULL" ? "no net" : [$net getName] }], expected spare_${group}_tielo"
    } else {
      incr tie_loads($group)
    }
  }
  if { [regexp {^BUFx(2|4f)_} $master] } {
    lassign $box x0 y0 x1 y1
    lappend free_buffers [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
  }
}
foreach group [array names tie_loads] {
  if { $tie_loads($group) > $::env(FXI_SPARE_MAX_TIE_LOADS) } {
    lappend untied "group $group ties $tie_loads($group) inputs to one TIELO, at most $::env(FXI_SPARE_MAX_TIE_LOADS) are allowed"
  }
}
if { $spares == 0 } {
  fail "no spare cells"
} else {
  foreach { list message } [list $loose "spare cells not fixed" $misplaced "spare cells in a keep-out area" \
      $forbidden "spare cells of a forbidden kind or name" $untied "spare inputs or ties wrong"] {
    if { [llength $list] > 0 } {
      fail_with_examples "[llength $list] $message" $list
    }
  }
  if { [llength $loose] + [llength $misplaced] + [llength $forbidden] + [llength $untied] == 0 } {
    pass "$spares spare cells fixed, tied and outside the keep-out areas, [llength $free_buffers] free spare buffers"
  }
}

# SPARE REACH
# Free spare buffers within reach of each regfile input pin and of the
# register port pins, centre to centre.
set reach [um $::env(FXI_SPARE_REACH)]
proc buffers_near { x y buffers reach } {
  set count 0
  foreach buffer $buffers {
    if { hypot([lindex $buffer 0] - $x, [lindex $buffer 1] - $y) <= $reach } {
      incr count
    }
  }
  return $count
}
set fewest ""
foreach regfile $regfiles {
  foreach iterm [$regfile getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK" || [$iterm getNet] == "NULL" } {
      continue
    }
    lassign [box_of [$iterm getBBox]] x0 y0 x1 y1
    set count [buffers_near [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] $free_buffers $reach]
    if { $fewest == "" || $count < [lindex $fewest 0] } {
      set fewest [list $count "[$regfile getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if { $fewest == "" } {
  fail "no regfile input pins found"
} elseif { [lindex $fewest 0] < $::env(FXI_SPARE_REGFILE_BUFFERS) } {
  fail "[lindex $fewest 0] free spare buffers within $::env(FXI_SPARE_REACH) um of [lindex $fewest 1], at least $::env(FXI_SPARE_REGFILE_BUFFERS) needed"
} else {
  pass "at least [lindex $fewest 0] free spare buffers within $::env(FXI_SPARE_REACH) um of every regfile input pin ([lindex $fewest 1])"
}

set port_pins 0
array set near_ports {}
foreach bterm [$block getBTerms] {
  if { ![string match reg_* [$bterm getName]] } {
    continue
  }
  incr port_pins
  lassign [box_of [$bterm getBBox]] x0 y0 x1 y1
  set x [expr { ($x0 + $x1) / 2 }]
  set y [expr { ($y0 + $y1) / 2 }]
  foreach buffer $free_buffers {
    if { hypot([lindex $buffer 0] - $x, [lindex $buffer 1] - $y) <= $reach } {
      set near_ports([join $buffer ,]) 1
    }
  }
}
set port_buffers [llength [array names near_ports]]
if { $port_pins == 0 } {
  fail "no register port pins found"
} elseif { $port_buffers < $::env(FXI_SPARE_PORT_BUFFERS_NEEDED) } {
  fail "$port_buffers free spare buffers within $::env(FXI_SPARE_REACH) um of the register port pins, at least $::env(FXI_SPARE_PORT_BUFFERS_NEEDED) needed"
} else {
  pass "$port_buffers free spare buffers within $::env(FXI_SPARE_REACH) um of the $port_pins register port pins"
}

} message] } {
  puts "ERROR: $message"
  exit 1
}

if { [llength $failures] > 0 } {
  puts "FLOORPLAN CHECK FAILED: [llength $failures]"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
