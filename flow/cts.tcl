utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc centre_of { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Legal site nearest to a point for a cell of the given width, over the
# rows that the macros left.
proc nearest_site { x y width } {
  global block
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set low [$box xMin]
    set high [expr { [$box xMax] - $width }]
    if { $high < $low } {
      continue
    }
    set column [expr { round(double(min(max($x, $low), $high) - $low) / $site) }]
    set spot_x [expr { $low + $column * $site }]
    if { $spot_x > $high } {
      set spot_x [expr { $spot_x - $site }]
    }
    set distance [expr { abs($spot_x - $x) + abs([$box yMin] - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $spot_x [$box yMin] [$row getOrient]]
    }
  }
  if { $best eq "" } {
    error "no row has room for a cell of width $width"
  }
  return [lrange $best 1 end]
}

proc clock_net_of { pin } {
  global block
  set inst_name [file dirname $pin]
  set term_name [file tail $pin]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "instance $inst_name is missing"
  }
  set net [[$inst findITerm $term_name] getNet]
  if { $net eq "NULL" } {
    error "$pin is not connected"
  }
  return $net
}

# CORE CLOCK MUX
# The mux sits on the die centre, or on the nearest free site when a macro
# covers the centre, so that the tree below it starts equally far from
# every band.
set mux [$block findInst u_core_clk_mux/u_cell]
if { $mux eq "NULL" } {
  error "u_core_clk_mux/u_cell is missing"
}
lassign [centre_of [$block getDieArea]] centre_x centre_y
set mux_width [[$mux getMaster] getWidth]
lassign [nearest_site [expr { $centre_x - $mux_width / 2 }] $centre_y $mux_width] mux_x mux_y mux_orient

# The mux is fixed from here on, so it must clear the taps and end caps with
# the detailed placer's padding, or the later placement checks fail.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padding [expr { $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * $site_width }]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in { FIRM LOCKED FIXED COVER } && $inst ne $mux } {
    set box [$inst getBBox]
    if { abs([$box xMin] - $mux_x) < 20 * $dbu && abs([$box yMin] - $mux_y) < 20 * $dbu } {
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set mux_height [[$mux getMaster] getHeight]
set found 0
foreach step { 0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 } {
  set x [expr { $mux_x + $step * $site_width }]
  set clear 1
  foreach box $fixed_boxes {
    lassign $box low_x low_y high_x high_y
    if { $x - $padding < $high_x && $x + $mux_width + $padding > $low_x
         && $mux_y < $high_y && $mux_y + $mux_height > $low_y } {
      set clear 0
      break
    }
  }
  if { $clear } {
    set mux_x $x
    set found 1
    break
  }
}
if { !$found } {
  error "no free site for u_core_clk_mux/u_cell near the die centre"
}
$mux setOrient $mux_orient
$mux setLocation $mux_x $mux_y
$mux setPlacementStatus FIRM
puts [format "core clock mux at (%.3f, %.3f), die centre (%.3f, %.3f)" \
  [expr { double($mux_x) / $dbu }] [expr { double($mux_y) / $dbu }] \
  [expr { double($centre_x) / $dbu }] [expr { double($centre_y) / $dbu }]]

# TRUNK
# CLK_CORE drives the mux alone at double spacing on every clock layer, since
# the router picks the layers for the drops to the pins. The width stays the
# layer's minimum: on M4 to M7 the kit's width table (LEF58_WIDTHTABLE) allows
# only the minimum and widths of five or more times it, and the kit's deck
# forbids a width of an even multiple of the minimum (rules M4.W.3 to M7.W.3).
set trunk [clock_net_of u_pll/CLK_CORE]
set trunk_widths {}
set trunk_spacings {}
foreach layer_name $::env(FXI_TRUNK_LAYERS) {
  set layer [$tech findLayer $layer_name]
  lappend trunk_widths $layer_name [expr { double([$layer getWidth]) / $dbu }]
  lappend trunk_spacings $layer_name [expr { 2.0 * [$layer getSpacing] / $dbu }]
}
create_ndr -name FXI_TRUNK -width $trunk_widths -spacing $trunk_spacings
assign_ndr -ndr FXI_TRUNK -net [$trunk getName]

# MEMORY CLOCK GATES
# Every memory clock pin runs behind a clock gate of its own, enabled by the
# enable that the macro samples at that edge. The gate hangs on the gate
# level of the tree like the register gates, and drives its pin through one
# buffer beside the pin, built below once the tree is done. A memory clock
# pin straight on the core clock would get a macro tree of its own from the
# tree builder, clocked well before the registers, so none may be left there.
set core_clock [clock_net_of u_core_clk_mux/u_cell/Y]
foreach iterm [$core_clock getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    error "memory clock pin [$iterm getName] is on the core clock without a clock gate"
  }
}
proc memory_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# CLOCK GATES
# Each gate moves to the centre of its registers, where its branch starts.
# The tree builder dropped gates that shared a site from the tree, so no two
# gates are put on the same site. A gate whose registers lie within
# FXI_GATE_SPAN (half perimeter) drives them through one buffer, and the
# tree builder gives each other gate a branch of its own.
set compact_gates {}
set spread_gates {}
set memory_gates {}
set gate_sites {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set macro_pins [memory_loads $gated_net]
  if { [llength $macro_pins] } {
    if { [llength $macro_pins] != 1 || [llength [$gated_net getITerms]] != 2 } {
      error "memory clock gate [$inst getName] drives [expr { [llength [$gated_net getITerms]] - 1 }] pins, not one memory clock pin"
    }
    set macro_pin [lindex $macro_pins 0]
    # The gate stands FXI_MEMORY_GATE_OFFSET from the pin, outside the
    # macro, and its buffer halfway between them.
    lassign [centre_of [$macro_pin getBBox]] pin_x pin_y
    lassign [centre_of [[$macro_pin getInst] getBBox]] memory_x memory_y
    set side [expr { $pin_x < $memory_x ? -1 : 1 }]
    set width [[$inst getMaster] getWidth]
    lassign [nearest_site [expr { $pin_x + round($side * $::env(FXI_MEMORY_GATE_OFFSET) * $dbu) - $width / 2 }] $pin_y $width] x y orient
    while { [dict exists $gate_sites $x,$y] } {
      set x [expr { $x + $side * $width }]
    }
    dict set gate_sites $x,$y 1
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend memory_gates [list $inst $gated_net $macro_pin $side]
    continue
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  set low_x {}
  set low_y {}
  set high_x {}
  set high_y {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      lassign [centre_of [[$iterm getInst] getBBox]] x y
      incr sum_x $x
      incr sum_y $y
      set low_x [expr { $low_x eq "" ? $x : min($low_x, $x) }]
      set low_y [expr { $low_y eq "" ? $y : min($low_y, $y) }]
      set high_x [expr { $high_x eq "" ? $x : max($high_x, $x) }]
      set high_y [expr { $high_y eq "" ? $y : max($high_y, $y) }]
    }
  }
  if { ![llength $loads] } {
    continue
  }
  set span [expr { double($high_x - $low_x + $high_y - $low_y) / $dbu }]
  set width [[$inst getMaster] getWidth]
  set centre_x [expr { $sum_x / [llength $loads] }]
  set centre_y [expr { $sum_y / [llength $loads] }]
  lassign [nearest_site [expr { $centre_x - $width }] $centre_y $width] x y orient
  while { [dict exists $gate_sites $x,$y] } {
    set x [expr { $x + $width }]
  }
  dict set gate_sites $x,$y 1
  $inst setOrient $orient
  $inst setLocation $x $y
  if { $span <= $::env(FXI_GATE_SPAN) } {
    lappend compact_gates [list $inst $gated_net $loads]
  } else {
    lappend spread_gates [list $inst $gated_net $loads]
  }
}
puts "[expr { [llength $compact_gates] + [llength $spread_gates] }] clock gates moved to the centre of their registers, [llength $memory_gates] memory clock gates beside their pins"
if { [llength $memory_gates] != $::env(FXI_MEMORY_GATES) } {
  error "[llength $memory_gates] memory clock gates found, not $::env(FXI_MEMORY_GATES)"
}

# TREE
set sinks {}
foreach net [list $core_clock [clock_net_of u_mgmt_clk_mux/u_cell/Y]] {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
}
set tree_nets [list [$core_clock getName] [[clock_net_of u_mgmt_clk_mux/u_cell/Y] getName]]
foreach gate $spread_gates {
  lappend tree_nets [[lindex $gate 1] getName]
}
repair_clock_inverters
set_wire_rc -clock -layer $::env(FXI_CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# The tree builder's latency balancer looks for the root net's driver among
# its signal pins and crashes (signal 11) when the driver is the PLL's CLOCK
# pin, so CLK_CORE is a signal pin while the tree is built.
set root_term [[[$block findInst u_pll] getMaster] findMTerm CLK_CORE]
$root_term setSigType SIGNAL
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(FXI_CTS_ROOT_BUF) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(FXI_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(FXI_GATE_CLUSTER_DIAMETER) \
  -repair_clock_nets
$root_term setSigType CLOCK

# The tree builder dropped clock gates from the tree when two shared a site,
# so every sink must still be connected.
set dropped [lmap iterm $sinks { expr { [$iterm getNet] eq "NULL" ? [$iterm getName] : [continue] } }]
if { [llength $dropped] } {
  error "the tree builder left [llength $dropped] clock sinks unconnected: [lrange $dropped 0 4]"
}

# COMPACT GATED BRANCHES
# The gate drives one small buffer beside it, which drives leaf buffers sized
# by their registers, so that every gated branch has two stages like those
# that the tree builder made. The registers are halved along the longer side
# until each group spans at most FXI_GATE_LEAF_SPAN (half perimeter), and each
# group's leaf buffer sits at its centre. One leaf buffer at the centre of 37
# registers over 36 um gave 64 ps of clock slew at TT at the far registers,
# over the 60 ps that sign-off allows (release run of 6a8b58f).
proc load_centre { iterm } {
  return [centre_of [[$iterm getInst] getBBox]]
}

proc leaf_groups { loads } {
  global dbu
  set xs [lmap iterm $loads { lindex [load_centre $iterm] 0 }]
  set ys [lmap iterm $loads { lindex [load_centre $iterm] 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $loads] < 2 || double($width + $height) / $dbu <= $::env(FXI_GATE_LEAF_SPAN) } {
    return [list $loads]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [load_centre $iterm] $axis] }]]
  set half [expr { [llength $sorted] / 2 }]
  set low [lmap pair [lrange $sorted 0 [expr { $half - 1 }]] { lindex $pair 0 }]
  set high [lmap pair [lrange $sorted $half end] { lindex $pair 0 }]
  return [concat [leaf_groups $low] [leaf_groups $high]]
}

set leaf_count 0
foreach gate $compact_gates {
  lassign $gate inst gated_net loads
  lassign [centre_of [$inst getBBox]] x y
  foreach group [leaf_groups $loads] {
    set count [llength $group]
    set buffer_cell ""
    foreach {limit cell} $::env(FXI_GATE_BUFFERS) {
      if { $count <= $limit } {
        set buffer_cell $cell
        break
      }
    }
    if { $buffer_cell eq "" } {
      error "no gate buffer listed for $count registers"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [load_centre $iterm] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set leaf_x [expr { double($sum_x) / $count / $dbu }]
    set leaf_y [expr { double($sum_y) / $count / $dbu }]
    insert_buffer -net [$gated_net getName] -buffer_cell $buffer_cell \
      -load_pins [lmap iterm $group { get_pins [$iterm getName] }] \
      -location [list $leaf_x $leaf_y] \
      -buffer_name [$inst getName]_leaf -net_name [$gated_net getName]_leaf
    incr leaf_count
  }
  set leaf_input {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend leaf_input [get_pins [$iterm getName]]
    }
  }
  insert_buffer -buffer_cell $::env(FXI_GATE_BUF) -load_pins $leaf_input \
    -location [list [expr { double($x) / $dbu + 0.5 }] [expr { double($y) / $dbu }]] \
    -buffer_name [$inst getName]_buffer -net_name [$gated_net getName]_buffered
}
puts "[llength $compact_gates] clock gates drive their registers through $leaf_count leaf buffers, [llength $spread_gates] through a branch of the tree builder"

# UNGATED LEAVES
# The leaf buffers of the ungated tree: those that drive registers.
set leaf_drivers {}
set pending [list $core_clock]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" } {
      continue
    }
    set drives_registers 0
    foreach load [$output getITerms] {
      if { [$load isInputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]] } {
        set drives_registers 1
      }
    }
    if { $drives_registers } {
      lappend leaf_drivers $inst
    } else {
      lappend pending $output
    }
  }
}
if { ![llength $leaf_drivers] } {
  error "no leaf buffer found below [$core_clock getName]"
}

# MEMORY CLOCK BUFFERS
# A memory clock pin loads 25 fF, more than an ICGx1 drives with a sharp
# edge, so each memory gate drives its pin through one FXI_MEMORY_BUF beside
# the pin. A macro pin thus sees a gate and a buffer below the gate level,
# as a gated register sees a gate and its buffers.
foreach gate $memory_gates {
  lassign $gate inst gated_net macro_pin side
  lassign [centre_of [$macro_pin getBBox]] pin_x pin_y
  set memory [$macro_pin getInst]
  set term [[$macro_pin getMTerm] getName]
  # The new buffer and net take the memory's module path as a prefix, so
  # they are named from the last part of its name only.
  insert_buffer -buffer_cell $::env(FXI_MEMORY_BUF) \
    -load_pins [get_pins [$macro_pin getName]] \
    -location [list [expr { double($pin_x) / $dbu + $side * $::env(FXI_MEMORY_GATE_OFFSET) / 2.0 }] [expr { double($pin_y) / $dbu }]] \
    -buffer_name [file tail [$memory getName]]_${term}_buffer -net_name [file tail [$memory getName]]_${term}
}
puts "[llength $memory_gates] memory clock pins driven by a gate and one buffer beside the pin"

# BALANCE
# Every gated branch has two stages below its gate, so the ungated registers
# and the memories arrive earlier than the gated registers by about the gate
# and one buffer. Buffers go in front of the root of the ungated tree, one at
# a time, until the two means differ by less than half a stage.
set_propagated_clock [all_clocks]
proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}
proc registers_below { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend found {*}[registers_below $output]
      }
    } else {
      lappend found [get_pins [$iterm getName]]
    }
  }
  return $found
}
set gated_pins {}
foreach gate [concat $compact_gates $spread_gates] {
  lappend gated_pins {*}[registers_below [[[lindex $gate 0] findITerm GCLK] getNet]]
}
set ungated_root [lindex $leaf_drivers 0]
while { [[[$ungated_root findITerm A] getNet] getFirstOutput] ne "NULL" &&
        [[[[$ungated_root findITerm A] getNet] getFirstOutput] getInst] ne $mux } {
  set ungated_root [[[[$ungated_root findITerm A] getNet] getFirstOutput] getInst]
}
set ungated_pins [registers_below [[$ungated_root findITerm Y] getNet]]
set root_pin [get_pins [$ungated_root getName]/A]
lassign [centre_of [$ungated_root getBBox]] root_x root_y
for { set added 0 } { $added <= $::env(FXI_BALANCE_LIMIT) } { incr added } {
  estimate_parasitics -placement
  set gated_mean [mean_arrival $gated_pins]
  set ungated_mean [mean_arrival $ungated_pins]
  puts [format "balance: gated registers at %.1f ps, ungated at %.1f ps, %d buffers added" $gated_mean $ungated_mean $added]
  if { $added == 0 } {
    set stage [expr { [get_property [get_pins [$ungated_root getName]/Y] arrival_max_rise] \
                    - [get_property $root_pin arrival_max_rise] }]
  }
  if { $gated_mean - $ungated_mean < $stage / 2 || $added == $::env(FXI_BALANCE_LIMIT) } {
    break
  }
  insert_buffer -buffer_cell $::env(FXI_BALANCE_BUF) -load_pins $root_pin \
    -location [list [expr { double($root_x) / $dbu }] [expr { double($root_y) / $dbu + 0.27 * ($added + 1) }]] \
    -buffer_name clock_balance -net_name clock_balance_net
  set chain_head [[[[sta::sta_to_db_pin $root_pin] getNet] getFirstOutput] getInst]
  set root_pin [get_pins [$chain_head getName]/A]
}

# GATE OFFSETS
# The tree builder hangs a few gates on a stage above the leaves of the gate
# tree, or at the end of a long leaf wire, which puts their registers a stage
# early or late. The memory gates take the same pass, with their macro pin
# in place of registers, so that each memory is clocked with the registers
# that write and read it. A gate whose registers are late by more than the stage that
# drives it moves up to that stage's input, and one whose registers are early
# by more than half that stage gets a buffer in front of its clock pin.
for { set pass 1 } { $pass <= $::env(FXI_GATE_PASSES) } { incr pass } {
  estimate_parasitics -placement
  set all_mean [mean_arrival [concat $gated_pins $ungated_pins]]
  set lifted 0
  set delayed 0
  foreach gate [concat $compact_gates $spread_gates $memory_gates] {
    set inst [lindex $gate 0]
    set clock_pin [$inst findITerm CLK]
    set stage_inst [[[$clock_pin getNet] getFirstOutput] getInst]
    if { ![string match BUF* [[$stage_inst getMaster] getName]] } {
      continue
    }
    set stage_input [$stage_inst findITerm A]
    set stage [expr { [get_property [get_pins [$stage_inst getName]/Y] arrival_max_rise] \
                    - [get_property [get_pins [$stage_input getName]] arrival_max_rise] }]
    set late [expr { [mean_arrival [registers_below [[$inst findITerm GCLK] getNet]]] - $all_mean }]
    if { $late > $stage } {
      $clock_pin disconnect
      $clock_pin connect [$stage_input getNet]
      incr lifted
    } elseif { -$late > $stage / 2 } {
      lassign [centre_of [$inst getBBox]] x y
      insert_buffer -buffer_cell $::env(FXI_BALANCE_BUF) -load_pins [get_pins [$clock_pin getName]] \
        -location [list [expr { double($x) / $dbu - 0.5 }] [expr { double($y) / $dbu }]] \
        -buffer_name clock_gate_delay -net_name clock_gate_delay_net
      incr delayed
    }
  }
  puts [format "gate offsets, pass %d: mean arrival %.1f ps, %d gates moved up one stage, %d gates behind one more buffer" \
    $pass $all_mean $lifted $delayed]
}

# FORWARDED CLOCKS
# CLK_FWD leaves the PLL on its north edge. fwd_clk_ana takes one buffer just
# above the ring, and fwd_clk_pcs a buffer there and repeaters every
# FXI_FWD_SPACING along the ring's top edge, down its west side and along the
# south strip to the west pin below the bands.
proc port_driver { port_name } {
  global block
  set net [[$block findBTerm $port_name] getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    error "$port_name is not driven by a buffer"
  }
  return [$driver getInst]
}
proc place_at { inst x y } {
  global dbu
  lassign [nearest_site [expr { round($x * $dbu) }] [expr { round($y * $dbu) }] [[$inst getMaster] getWidth]] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
}
source $::env(FXI_FLOW_DIR)/geometry.tcl
set pll [$block findInst u_pll]
set ring_top $ring_ury
set ring_west $ring_llx
set fwd_x [expr { double([lindex [centre_of [[$pll findITerm CLK_FWD] getBBox]] 0]) / $dbu }]
set fwd_master [[ord::get_db] findMaster $::env(FXI_FWD_BUF)]

set ana_buffer [port_driver fwd_clk_ana]
$ana_buffer swapMaster $fwd_master
place_at $ana_buffer [expr { $fwd_x + 1.0 }] [expr { $ring_top + 0.3 }]

# A chain of repeaters from source_net along the corner points of a path,
# one every FXI_FWD_SPACING but none in the last half spacing. The loads are
# moved to the end of the chain, and the chain's last net is returned.
proc repeat_along { source_net loads path prefix } {
  global block
  set master [[ord::get_db] findMaster $::env(FXI_FWD_BUF)]
  set spacing $::env(FXI_FWD_SPACING)
  set net $source_net
  set length 0.0
  set next $spacing
  set count 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    while { $leg > 0 && $next < $length + $leg - $spacing / 2 } {
      set fraction [expr { ($next - $length) / $leg }]
      set repeater [odb::dbInst_create $block $master ${prefix}_repeater_$count]
      place_at $repeater [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }]
      set output_net [odb::dbNet_create $block ${prefix}_route_$count]
      $output_net setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output_net
      set net $output_net
      incr count
      set next [expr { $next + $spacing }]
    }
    set length [expr { $length + $leg }]
  }
  foreach load $loads {
    $load connect $net
  }
  puts [format "%s: %.0f um with %d repeaters" $prefix $length $count]
  return $net
}

# A buffer beside an input port, driving every load of the port's net.
proc buffer_port { port_name } {
  global block dbu
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  lassign [centre_of [$port getBBox]] x y
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax]) }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FXI_FWD_BUF)] ${port_name}_port_buffer]
  place_at $buffer [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]
  set output_net [odb::dbNet_create $block ${port_name}_buffered]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $output_net
  foreach load $loads {
    $load connect $output_net
  }
  return [list $buffer $output_net]
}

set pcs_buffer [port_driver fwd_clk_pcs]
$pcs_buffer swapMaster $fwd_master
place_at $pcs_buffer [expr { $fwd_x - 1.0 }] [expr { $ring_top + 0.3 }]
set pcs_port [$block findBTerm fwd_clk_pcs]
set port_y [expr { double([lindex [centre_of [$pcs_port getBBox]] 1]) / $dbu }]
set corner_x [expr { $ring_west - 2.0 }]

# The port stays on the net named after it, or the written netlist drives
# fwd_clk_pcs twice. The buffer moves to the start of the chain instead.
set port_net [$pcs_port getNet]
set start_net [odb::dbNet_create $block fwd_clk_pcs_route_start]
$start_net setSigType CLOCK
[$pcs_buffer findITerm Y] connect $start_net
set end_net [repeat_along $start_net {} \
  [list [list $fwd_x $ring_top] [list $corner_x $ring_top] [list $corner_x $port_y] [list 0.0 $port_y]] fwd_clk_pcs]
set last_driver [$end_net getFirstOutput]
if { $last_driver eq "NULL" || $end_net eq $start_net } {
  error "fwd_clk_pcs got no repeater"
}
$last_driver connect $port_net
odb::dbNet_destroy $end_net

# INPUT CLOCKS
# The clock ports are held or are clocks, so the repair leaves them without
# a port buffer. Each gets one here. test_clk runs from the north edge to
# both clock muxes, so each branch also gets repeaters.
lassign [buffer_port test_clk] test_buffer test_net
lassign [centre_of [$test_buffer getBBox]] test_x test_y
foreach mux_name { u_core_clk_mux/u_cell u_mgmt_clk_mux/u_cell } {
  set mux_input [[$block findInst $mux_name] findITerm B1]
  if { [$mux_input getNet] ne $test_net } {
    error "$mux_name/B1 is not on test_clk"
  }
  lassign [centre_of [[$mux_input getInst] getBBox]] mux_x mux_y
  set path [list [list [expr { double($test_x) / $dbu }] [expr { double($test_y) / $dbu }]] \
    [list [expr { double($test_x) / $dbu }] [expr { double($mux_y) / $dbu }]] \
    [list [expr { double($mux_x) / $dbu }] [expr { double($mux_y) / $dbu }]]]
  set branch_net [odb::dbNet_create $block test_clk_[lindex [split $mux_name /] 0]]
  $branch_net setSigType CLOCK
  set first [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FXI_FWD_BUF)] test_clk_[lindex [split $mux_name /] 0]_buffer]
  place_at $first [expr { double($test_x) / $dbu }] [expr { double($test_y) / $dbu - 1.0 }]
  [$first findITerm A] connect $test_net
  [$first findITerm Y] connect $branch_net
  repeat_along $branch_net [list $mux_input] $path test_clk_[lindex [split $mux_name /] 0]
}
buffer_port mgmt_clk
buffer_port ref_clk

# LEGALIZE
estimate_parasitics -placement
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

report_clock_latency -clocks core_clk

source_step_tcl POST CTS

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
