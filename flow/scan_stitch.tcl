set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band_height [expr { 8 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The second stage is the flop whose D the first stage reaches through buffers and inverters.
proc second_stage { first } {
  set nets [list [[$first findITerm QN] getNet]]
  set found {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDF* $master] && $pin == "D" } {
        lappend found $inst
      } elseif { [regexp {^(BUF|INV|HB)} $master] && $pin == "A" } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 930 "Synchronizer stage [$first getName] feeds [llength $found] flops."
  }
  return [lindex $found 0]
}

proc unit_x { unit } {
  return [lindex [[lindex $unit 0] getLocation] 0]
}

proc unit_y { unit } {
  return [lindex [[lindex $unit 0] getLocation] 1]
}

proc sort_units { units axis } {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [[lindex $unit 0] getLocation] $axis] $unit]
  }
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

proc unit_size { units } {
  set size 0
  foreach unit $units {
    incr size [llength $unit]
  }
  return $size
}

# Bands of a few rows, taken north to south (or back), alternating west and east.
proc snake { units band_height southward } {
  set keyed {}
  foreach unit $units {
    set band [expr { int([unit_y $unit] / $band_height) }]
    if { $southward } {
      set band [expr { -$band }]
    }
    set x [unit_x $unit]
    lappend keyed [list $band [expr { ($band % 2) == 0 ? $x : -$x }] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A synchronizer's first stage must not take SI from a port, a lockup latch or another
# domain, so the first single flop of a segment moves ahead of any pair that opens it.
proc open_with_single { units } {
  set index 0
  while { $index < [llength $units] && [llength [lindex $units $index]] > 1 } {
    incr index
  }
  if { $index > 0 && $index < [llength $units] } {
    set single [lindex $units $index]
    set units [lreplace $units $index $index]
    set units [linsert $units 0 $single]
  }
  return $units
}

# PORTS
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL" } {
  utl::error FLW 931 "Port scan_en or its net is missing."
}
# The placer's repair may already have buffered scan_en, so every net
# behind its buffers counts as scan_en.
set scan_enable_nets [list [$scan_enable_port getNet]]
for { set index 0 } { $index < [llength $scan_enable_nets] } { incr index } {
  foreach iterm [[lindex $scan_enable_nets $index] getITerms] {
    set cell [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [string match BUF* [$cell getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend scan_enable_nets [$output getNet]
        }
      }
    }
  }
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      utl::error FLW 932 "Port $port or its net is missing."
    }
  }

  # The RTL ties scan_out low, through a port buffer that placement may have removed.
  set driver [driver_of [[$block findBTerm scan_out\[$chain\]] getNet]]
  set out_buffer($chain) ""
  if { $driver != "" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set out_buffer($chain) [$driver getInst]
    set driver [driver_of [[$out_buffer($chain) findITerm A] getNet]]
  }
  if { $driver == "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 933 "scan_out\[$chain\] is not tied low, so the design may be stitched already."
  }
  set out_tie($chain) $driver

  set pin_box [[$block findBTerm scan_in\[$chain\]] getBBox]
  set pin_x($chain) [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
}

# CLOCK DOMAINS
# Each clock mux output is followed forward through buffers and clock gates.
foreach { domain mux } { core u_core_clk_mux/u_cell mgmt u_mgmt_clk_mux/u_cell } {
  set inst [$block findInst $mux]
  if { $inst == "NULL" } {
    utl::error FLW 934 "Clock mux $mux is missing."
  }
  set nets [list [[$inst findITerm Y] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match BUF* $master] && $pin == "A" } {
        lappend nets [[$sink findITerm Y] getNet]
      } elseif { [string match ICG* $master] && $pin == "CLK" } {
        lappend nets [[$sink findITerm GCLK] getNet]
      } elseif { $pin == "CLK" } {
        set domain_of([$sink getName]) $domain
      }
    }
  }
}

# SCAN FLOPS
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] } {
    continue
  }
  if { ![string match SDFH* $master] } {
    utl::error FLW 935 "[$inst getName] ($master) is not a rising-edge scan flop."
  }
  if { [[$inst findITerm SE] getNet] ni $scan_enable_nets } {
    utl::error FLW 936 "SE of [$inst getName] is not on scan_en."
  }
  if { ![info exists domain_of([$inst getName])] } {
    utl::error FLW 937 "The clock of [$inst getName] comes from neither clock mux."
  }
  lappend flops $inst
  if { [odb::dbBoolProperty_find $inst fxi_sync_first_stage] != "NULL" } {
    lappend first_stages $inst
  }
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 938 "Only $flop_count scan flops found."
}
if { [llength $first_stages] == 0 } {
  utl::error FLW 939 "No synchronizer first stage is marked. The scan swap marks them."
}
regexp {_ASAP7_75t_(\w+)$} [[[lindex $flops 0] getMaster] getName] -> vt
set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt]
if { $latch_master == "NULL" } {
  utl::error FLW 940 "Lockup latch DLLx1_ASAP7_75t_$vt is not in the loaded libraries."
}

# Placement buffered the ports before the chains existed, so the scan ports
# get their buffers here, of the kind that placement gives the other ports.
set port_buffer_master [$db findMaster $::env(FXI_SCAN_PORT_BUFFER)]
if { $port_buffer_master == "NULL" } {
  utl::error FLW 947 "Scan port buffer $::env(FXI_SCAN_PORT_BUFFER) is not in the loaded libraries."
}
set buffer_y [expr { [[$block getCoreArea] yMax] - [$port_buffer_master getHeight] }]

proc place_port_buffer { buffer x y } {
  $buffer setLocation [expr { $x - [[$buffer getMaster] getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
}

# UNITS
# A synchronizer's two stages stay next to each other in one chain, first stage first.
foreach first $first_stages {
  set second [second_stage $first]
  if { $domain_of([$first getName]) != $domain_of([$second getName]) } {
    utl::error FLW 941 "Synchronizer stages [$first getName] and [$second getName] are in different domains."
  }
  set partner([$first getName]) $second
  set is_second([$second getName]) 1
}
set core_units {}
set mgmt_units {}
foreach inst $flops {
  set name [$inst getName]
  if { [info exists is_second($name)] } {
    continue
  }
  set unit [list $inst]
  if { [info exists partner($name)] } {
    lappend unit $partner($name)
  }
  set domain $domain_of($name)
  lappend ${domain}_units $unit
}

# CHAIN SIZES
# Management flops close the chains whose pins lie nearest to them, behind one lockup latch.
set base [expr { $flop_count / $chain_count }]
set extra [expr { $flop_count % $chain_count }]
set mgmt_count [unit_size $mgmt_units]
set mgmt_x 0
foreach unit $mgmt_units {
  set mgmt_x [expr { $mgmt_x + [unit_x $unit] * [llength $unit] }]
}
set by_distance {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set size($chain) [expr { $base + ($chain < $extra ? 1 : 0) }]
  set mgmt_size($chain) 0
  if { $mgmt_count > 0 } {
    lappend by_distance [list $chain [expr { abs($pin_x($chain) - $mgmt_x / $mgmt_count) }]]
  }
}
set left $mgmt_count
foreach item [lsort -real -index 1 $by_distance] {
  set chain [lindex $item 0]
  set mgmt_size($chain) [expr { min($left, $size($chain)) }]
  set left [expr { $left - $mgmt_size($chain) }]
}

# CORE STRIPS
# Core flops are dealt west to east into strips of the chain's core size. A pair
# that would overfill a strip trades places with the next single flop.
set core_units [sort_units $core_units 0]
set index 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set target [expr { $size($chain) - $mgmt_size($chain) }]
  set strip($chain) {}
  set count 0
  while { $count < $target } {
    set unit [lindex $core_units $index]
    if { [llength $unit] > $target - $count } {
      set next $index
      while { [llength [lindex $core_units $next]] > 1 } {
        incr next
      }
      set single [lindex $core_units $next]
      set core_units [lreplace $core_units $next $next $unit]
      set core_units [lreplace $core_units $index $index $single]
      set unit $single
    }
    lappend strip($chain) $unit
    incr count [llength $unit]
    incr index
  }
}

# MANAGEMENT TAILS
set mgmt_units [sort_units $mgmt_units 1]
set index 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set tail($chain) {}
  set count 0
  while { $count < $mgmt_size($chain) } {
    set unit [lindex $mgmt_units $index]
    lappend tail($chain) $unit
    incr count [llength $unit]
    incr index
  }
  if { $count != $mgmt_size($chain) } {
    utl::error FLW 942 "Chain $chain cannot take its management flops without splitting a synchronizer."
  }
}

# CHAIN ORDER
# A core-only chain runs south down the west half of its strip and back north up the
# east half, so it starts and ends at its pins. A chain with a management tail runs
# south down its whole strip, crosses to the register block and ends there.
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { [llength $tail($chain)] == 0 } {
    set by_x [sort_units $strip($chain) 0]
    set half [expr { [llength $by_x] / 2 }]
    set core [concat [snake [lrange $by_x 0 [expr { $half - 1 }]] $band_height 1] \
      [snake [lrange $by_x $half end] $band_height 0]]
  } else {
    set core [snake $strip($chain) $band_height 1]
  }
  set order($chain) [concat [open_with_single $core] \
    [open_with_single [snake $tail($chain) $band_height 0]]]
}

# STITCH
set latches {}
set report_rows {}
set list_rows {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_port [$block findBTerm scan_in\[$chain\]]
  set out_port [$block findBTerm scan_out\[$chain\]]
  set in_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $previous_net
  place_port_buffer $in_buffer $pin_x($chain) $buffer_y
  set previous_inst ""
  set previous_domain ""
  set position 0
  set length 0
  set wire 0
  set last_x $pin_x($chain)
  set last_y [[$in_port getBBox] yMin]
  set latch_name "-"
  array set in_domain { core 0 mgmt 0 }
  foreach unit $order($chain) {
    foreach inst $unit {
      set name [$inst getName]
      set domain $domain_of($name)
      lassign [$inst getLocation] x y

      # A lockup latch on the core clock holds the last core bit for half a cycle.
      if { $previous_domain != "" && $domain != $previous_domain } {
        set latch_name "scan_lockup_$chain"
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        set latch_net [odb::dbNet_create $block "${latch_name}_q"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        lappend list_rows [list $chain $position $latch_name [$latch_master getName] $previous_domain]
        incr position
        lappend latches $latch_name
        set previous_net $latch_net
      }

      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set output [$inst findITerm QN]
      if { [$output getNet] == "NULL" } {
        $output connect [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      }
      set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
      set last_x $x
      set last_y $y
      lappend list_rows [list $chain $position $name [[$inst getMaster] getName] $domain]
      incr position
      incr length
      incr in_domain($domain)
      set previous_net [$output getNet]
      set previous_inst $inst
      set previous_domain $domain
      if { $length == 1 } {
        set first_name $name
      }
    }
  }

  # The last flop takes over the port buffer, or a new one where placement removed it.
  set tie_net [$out_tie($chain) getNet]
  if { $out_buffer($chain) == "" } {
    set out_buffer($chain) [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $out_port disconnect
    $out_port connect $out_net
    [$out_buffer($chain) findITerm Y] connect $out_net
    set out_box [$out_port getBBox]
    place_port_buffer $out_buffer($chain) [expr { ([$out_box xMin] + [$out_box xMax]) / 2 }] $buffer_y
  } else {
    [$out_buffer($chain) findITerm A] disconnect
  }
  [$out_buffer($chain) findITerm A] connect $previous_net
  if { [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    odb::dbInst_destroy [$out_tie($chain) getInst]
    odb::dbNet_destroy $tie_net
  }
  set out_y [[$out_port getBBox] yMin]
  set wire [expr { $wire + abs($pin_x($chain) - $last_x) + abs($out_y - $last_y) }]

  set last_name [$previous_inst getName]
  if { [info exists partner($last_name)] } {
    utl::error FLW 943 "Chain $chain ends on synchronizer first stage $last_name."
  }
  lappend report_rows [list $chain $length $in_domain(core) $in_domain(mgmt) \
    [expr { $wire / double($dbu) }] $latch_name $first_name $last_name]
}

# CHECKS
set stitched 0
foreach row $report_rows {
  incr stitched [lindex $row 1]
}
if { $stitched != $flop_count } {
  utl::error FLW 944 "Stitched $stitched of $flop_count scan flops."
}
set lengths [lsort -integer [lmap row $report_rows { lindex $row 1 }]]
if { [lindex $lengths end] - [lindex $lengths 0] > 1 } {
  utl::error FLW 945 "Chains differ by more than one flop: $lengths."
}

# REPORTS
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report "scan flops       $flop_count (core [expr { $flop_count - $mgmt_count }], management $mgmt_count)"
puts $report "chains           $chain_count of [lindex $lengths 0] to [lindex $lengths end] flops"
puts $report "lockup latches   [llength $latches] ([$latch_master getName]), core to management"
puts $report "synchronizers    [llength $first_stages], each first stage followed by its second stage"
puts $report ""
puts $report [format "%-5s %6s %6s %6s %8s  %-15s %s" chain flops core mgmt "wire um" latch "first and last flop"]
foreach row $report_rows {
  lassign $row chain length core mgmt wire latch first last
  puts $report [format "%-5d %6d %6d %6d %8.0f  %-15s %s" $chain $length $core $mgmt $wire $latch $first]
  puts $report [format "%52s %s" "" $last]
}
close $report

set chain_list [open $::env(REPORTS_DIR)/3_scan_chains.tsv w]
puts $chain_list "# chain\tposition\tinstance\tcell\tdomain"
foreach row $list_rows {
  puts $chain_list [join $row "\t"]
}
close $chain_list
utl::info FLW 946 "Scan chains: $chain_count chains of [lindex $lengths 0] to [lindex $lengths end] flops, [llength $latches] lockup latches."
