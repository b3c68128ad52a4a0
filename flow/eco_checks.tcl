# The flow's SDC gives the memory clock pins 5 ps more hold uncertainty than
# sign-off, for routing to take from the repairs before it. The routed
# database is judged and repaired at sign-off's 8 ps.
proc eco_signoff_hold_uncertainty {} {
  set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_clock"]
  if { [llength $memory_clock_pins] == 0 } {
    error "no memory clock pin found"
  }
  set_clock_uncertainty -hold 8 $memory_clock_pins
}

# FXI_ECO_MODE=metal changes wires and vias only: every repair is mapped
# onto a spare cell, and no cell of the base layers changes or moves.
proc eco_metal_mode {} {
  if { ![info exists ::env(FXI_ECO_MODE)] || $::env(FXI_ECO_MODE) in {"" default} } {
    return 0
  }
  if { $::env(FXI_ECO_MODE) ne "metal" } {
    error "FXI_ECO_MODE must be default or metal, not $::env(FXI_ECO_MODE)"
  }
  return 1
}

# The metal-only record gathers the stage's own lines from its sessions.
proc eco_record { line } {
  puts $line
  set stream [open $::env(REPORTS_DIR)/5_4_eco_metal.rpt a]
  puts $stream $line
  close $stream
}

proc eco_wired_nets { block } {
  set names {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      lappend names [$net getName]
    }
  }
  return $names
}

proc eco_read_markers { report } {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  foreach record [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    lappend markers [string trim [regsub -all {\s+} $record " "]]
  }
  return $markers
}

# The router stops with DRT-0206 on an open net, so what is left to check is
# its marker report and that every net that had wires still has them. A
# marker that the routing stage left at the same place on the same net is
# reported and not counted, since the ECO's router meets it again.
proc eco_routing_failures { block drc_report routed_report wired_before new_nets gone } {
  set failures {}
  foreach report [list $drc_report $routed_report] {
    if { ![file exists $report] } {
      lappend failures "no router marker report $report"
    }
  }
  if { [llength $failures] == 0 } {
    set routed_markers [eco_read_markers $routed_report]
    set inherited 0
    set new_markers 0
    foreach marker [eco_read_markers $drc_report] {
      if { [lsearch -exact $routed_markers $marker] >= 0 } {
        incr inherited
      } else {
        incr new_markers
      }
    }
    puts "checks: $new_markers new router markers, $inherited left by the routing stage ($drc_report)"
    if { $new_markers != 0 } {
      lappend failures "$new_markers new router markers ($drc_report)"
    }
  }

  if { ![design_is_routed -verbose] } {
    lappend failures "nets without wires"
  }

  set wired_after [eco_wired_nets $block]
  set expected [expr { [llength $wired_before] - $gone + $new_nets }]
  puts "checks: [llength $wired_after] nets with wires, [llength $wired_before] before, $new_nets new, $gone removed"
  if { [llength $wired_after] != $expected } {
    lappend failures "[llength $wired_after] nets with wires where $expected are expected"
  }
  return $failures
}

# Moves the half of a net's loads that lies farther from its driver to a new
# buffer at that half's centre. The buffer is the driver's own cell when the
# driver is a buffer, else FXI_ECO_SPLIT_BUFFER.
proc eco_split_net { block net_name } {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "split: no net $net_name"
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    set driver_master [[$driver getInst] getMaster]
    set origin [eco_iterm_xy $driver]
    set buffer [expr { [string match BUF* [$driver_master getName]] ? [$driver_master getName] : $::env(FXI_ECO_SPLIT_BUFFER) }]
  } else {
    set bterm [lindex [$net getBTerms] 0]
    if { $bterm == "" } {
      error "split: net $net_name has no driver"
    }
    set box [$bterm getBBox]
    set origin [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set buffer $::env(FXI_ECO_SPLIT_BUFFER)
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set xy [eco_iterm_xy $iterm]
      set distance [expr { abs([lindex $xy 0] - [lindex $origin 0]) + abs([lindex $xy 1] - [lindex $origin 1]) }]
      lappend loads [list $distance [$iterm getName] {*}$xy]
    }
  }
  if { [llength $loads] < 2 } {
    error "split: net $net_name has [llength $loads] loads, nothing to split"
  }
  set far [lrange [lsort -real -index 0 $loads] [expr { [llength $loads] / 2 }] end]
  set x 0
  set y 0
  set pins {}
  foreach load $far {
    set x [expr { $x + [lindex $load 2] }]
    set y [expr { $y + [lindex $load 3] }]
    lappend pins [get_pins [lindex $load 1]]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr { double($x) / [llength $far] / $dbu }] [expr { double($y) / [llength $far] / $dbu }]]
  insert_buffer -buffer_cell $buffer -net [get_nets $net_name] -load_pins $pins -location $location
  puts [format "split: %s, %d of %d loads to a %s at (%.2f, %.2f) um" $net_name [llength $far] \
    [llength $loads] $buffer {*}$location]
}

proc eco_iterm_xy { iterm } {
  set xy [$iterm getAvgXY]
  if { [lindex $xy 0] } {
    return [lrange $xy 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
