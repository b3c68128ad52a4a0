# SCAN ORDER BY CLOCK LEAF
# The chains were ordered by location before the tree existed, so about half
# of the hops cross from one leaf buffer to another and the skew between the
# leaves costs hold buffers on SI. Within each chain segment (core, then
# management behind the lockup latch), the flops are regrouped by the leaf
# that clocks them, leaves in the order in which the chain first reaches
# them and flops in their placed order, and the chain is stitched again.
set block [ord::get_db_block]

proc leaf_of { inst } {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    utl::error FLW 950 "The clock pin of [$inst getName] has no driver."
  }
  return [[$driver getInst] getName]
}

# A segment is a list of units, a synchronizer's two stages forming one unit.
proc regroup { units } {
  set leaves {}
  foreach unit $units {
    dict lappend leaves [leaf_of [lindex $unit 0]] $unit
  }
  set ordered {}
  dict for {leaf members} $leaves {
    lappend ordered {*}$members
  }

  # A first stage must not take SI from a port, the lockup latch or another
  # domain, so a single flop opens the segment.
  set index 0
  while { $index < [llength $ordered] && [llength [lindex $ordered $index]] > 1 } {
    incr index
  }
  if { $index > 0 && $index < [llength $ordered] } {
    set single [lindex $ordered $index]
    set ordered [linsert [lreplace $ordered $index $index] 0 $single]
  }
  return $ordered
}

# The chain that closes on the management flops leaves through its scan_out
# bit from a management flop, a crossing that the sign-off configuration
# lists by the name u_mgmt_regs.*. The segment therefore ends on a single
# flop of u_mgmt_regs: the last one in the regrouped order, which is in the
# last leaf group where that group has one, moves to the end.
proc end_on_register_file { units chain } {
  for { set index [expr { [llength $units] - 1 }] } { $index > 0 } { incr index -1 } {
    set unit [lindex $units $index]
    if { [llength $unit] == 1 && [string match u_mgmt_regs/* [[lindex $unit 0] getName]] } {
      return [linsert [lreplace $units $index $index] end $unit]
    }
  }
  utl::error FLW 957 "The management segment of chain $chain has no u_mgmt_regs flop to end on."
}

# READ CHAINS
set chain_file [open $::env(REPORTS_DIR)/3_scan_chains.tsv]
set rows {}
while { [gets $chain_file line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  set fields [split $line "\t"]
  if { [llength $fields] != 5 } {
    utl::error FLW 951 "Unparsed line in 3_scan_chains.tsv: $line"
  }
  lappend rows $fields
}
close $chain_file

set chain_count 16
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set segments($chain) [list {} {}]
  set latch($chain) ""
}
foreach row $rows {
  lassign $row chain position name cell domain
  set domain_of($name) $domain
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 952 "Scan element $name is not in the design."
  }
  if { [string match DLL* $cell] } {
    set latch($chain) $inst
    continue
  }
  set segment [expr { $latch($chain) eq "" ? 0 : 1 }]
  lset segments($chain) $segment [concat [lindex $segments($chain) $segment] [list $inst]]
}

# Buffers that placement put on a hop lose their load when the hop goes.
set hop_buffers {}
foreach row $rows {
  set inst [$block findInst [lindex $row 2]]
  set input [$inst findITerm [expr { [string match DLL* [lindex $row 3]] ? "D" : "SI" }]]
  set driver [[$input getNet] getFirstOutput]
  if { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
       && ![string match scan_*_buffer_* [[$driver getInst] getName]] } {
    lappend hop_buffers [[$driver getInst] getName]
  }
}

# REORDER AND STITCH
set crossings_before 0
set crossings_after 0
set tsv_rows {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first_flop [lindex $segments($chain) 0 0]
  set previous_net [[$first_flop findITerm SI] getNet]
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set out_buffer [[$out_net getFirstOutput] getInst]
  if { ![string match BUF* [[$out_buffer getMaster] getName]] } {
    utl::error FLW 953 "scan_out\[$chain\] is not driven by its port buffer."
  }

  set order {}
  set position 0
  foreach segment $segments($chain) segment_index { 0 1 } {
    if { [llength $segment] == 0 } {
      continue
    }
    set units {}
    for { set index 0 } { $index < [llength $segment] } { incr index } {
      set inst [lindex $segment $index]
      if { [odb::dbBoolProperty_find $inst fxi_sync_first_stage] ne "NULL" } {
        incr index
        if { $index >= [llength $segment] } {
          utl::error FLW 954 "Synchronizer first stage [$inst getName] ends a segment of chain $chain."
        }
        lappend units [list $inst [lindex $segment $index]]
      } else {
        lappend units [list $inst]
      }
    }
    set grouped [regroup $units]
    if { $segment_index == 1 } {
      set grouped [end_on_register_file $grouped $chain]
    }
    set flat_before [concat {*}$units]
    set flat_after [concat {*}$grouped]
    foreach from [lrange $flat_before 0 end-1] to [lrange $flat_before 1 end] {
      incr crossings_before [expr { [leaf_of $from] ne [leaf_of $to] }]
    }
    foreach from [lrange $flat_after 0 end-1] to [lrange $flat_after 1 end] {
      incr crossings_after [expr { [leaf_of $from] ne [leaf_of $to] }]
    }

    if { $segment_index == 1 } {
      set previous_inst [lindex $order end]
      [$latch($chain) findITerm D] disconnect
      [$latch($chain) findITerm D] connect $previous_net
      [$latch($chain) findITerm CLK] disconnect
      [$latch($chain) findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      $latch($chain) setLocation {*}[$previous_inst getLocation]
      $latch($chain) setPlacementStatus PLACED
      set previous_net [[$latch($chain) findITerm Q] getNet]
      lappend tsv_rows [list $chain $position [$latch($chain) getName] [[$latch($chain) getMaster] getName] $domain_of([$latch($chain) getName])]
      incr position
    }
    foreach inst $flat_after {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      lappend order $inst
      lappend tsv_rows [list $chain $position [$inst getName] [[$inst getMaster] getName] $domain_of([$inst getName])]
      incr position
    }
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous_net
}
set removed 0
while { [llength $hop_buffers] } {
  set hop_buffers [lassign $hop_buffers name]
  set buffer [$block findInst $name]
  if { $buffer eq "NULL" } {
    continue
  }
  set output [[$buffer findITerm Y] getNet]
  if { [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0 } {
    continue
  }
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
  set driver [$input getFirstOutput]
  if { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    lappend hop_buffers [[$driver getInst] getName]
  }
}
utl::info FLW 956 "$removed buffers left without a load by the new order removed."
utl::info FLW 955 "Scan hops across clock leaves: $crossings_before before regrouping, $crossings_after after."

set chain_list [open $::env(REPORTS_DIR)/4_scan_chains.tsv w]
puts $chain_list "# chain\tposition\tinstance\tcell\tdomain"
foreach row $tsv_rows {
  puts $chain_list [join $row "\t"]
}
close $chain_list
