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
# buffer at that half's centre, or puts a net's one load behind a buffer
# halfway along it. The buffer is the driver's own cell when the
# driver is a buffer, else FXI_ECO_SPLIT_BUFFER. Names are as the timing
# reports print them; database names keep the netlist's escapes.
proc eco_split_net { net_name } {
  set net [get_nets -quiet $net_name]
  if { [llength $net] != 1 } {
    error "split: no net $net_name"
  }
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  set buffer $::env(FXI_ECO_SPLIT_BUFFER)
  if { $driver != "NULL" } {
    set origin [eco_iterm_xy $driver]
    set driver_master [[$driver getInst] getMaster]
    if { [string match BUF* [$driver_master getName]] } {
      set buffer [$driver_master getName]
    }
  } else {
    set bterm [lindex [$db_net getBTerms] 0]
    if { $bterm == "" } {
      error "split: net $net_name has no driver"
    }
    set box [$bterm getBBox]
    set origin [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set xy [eco_iterm_xy [sta::sta_to_db_pin $pin]]
    set distance [expr { abs([lindex $xy 0] - [lindex $origin 0]) + abs([lindex $xy 1] - [lindex $origin 1]) }]
    lappend loads [list $distance $pin {*}$xy]
  }
  if { [llength $loads] == 0 } {
    error "split: net $net_name has no load"
  }
  # A net of one load gets a repeater halfway along it.
  if { [llength $loads] == 1 } {
    set far $loads
    set x [expr { ([lindex $loads 0 2] + [lindex $origin 0]) / 2 }]
    set y [expr { ([lindex $loads 0 3] + [lindex $origin 1]) / 2 }]
  } else {
    set far [lrange [lsort -real -index 0 $loads] [expr { [llength $loads] / 2 }] end]
    set x 0
    set y 0
    foreach load $far {
      set x [expr { $x + [lindex $load 2] }]
      set y [expr { $y + [lindex $load 3] }]
    }
    set x [expr { round(double($x) / [llength $far]) }]
    set y [expr { round(double($y) / [llength $far]) }]
  }

  # The buffer is made in the database, where the timing graph follows it,
  # and is placed where the legalization of the repair finds it a site.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  if { $master == "NULL" } {
    error "split: no cell $buffer"
  }
  set index 0
  while { [$block findInst eco_split_$index] != "NULL" || [$block findNet eco_split_net_$index] != "NULL" } {
    incr index
  }
  set inst [odb::dbInst_create $block $master eco_split_$index]
  set new_net [odb::dbNet_create $block eco_split_net_$index]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { [$inst findITerm [$mterm getName]] connect $db_net }
      OUTPUT { [$inst findITerm [$mterm getName]] connect $new_net }
    }
  }
  foreach load $far {
    set iterm [sta::sta_to_db_pin [lindex $load 1]]
    $iterm disconnect
    $iterm connect $new_net
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "split: %s, %d of %d loads to %s (%s) at (%.2f, %.2f) um" $net_name [llength $far] \
    [llength $loads] [$inst getName] $buffer [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

proc eco_iterm_xy { iterm } {
  set xy [$iterm getAvgXY]
  if { [lindex $xy 0] } {
    return [lrange $xy 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The timing net of a pin or port named as the timing reports print it, or
# an empty list for an output left open. Database names keep the netlist's
# escapes, so the name goes through STA.
proc eco_violator_net { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [llength [set port [get_ports -quiet $name]]] == 1 } {
    set net [get_nets -quiet [[[sta::sta_to_db_port $port] getNet] getName]]
  } else {
    error "cannot find the pin or port $name"
  }
  if { $net eq "NULL" } {
    return {}
  }
  return $net
}

# The database pin that drives a slew violation: the pin itself when it is
# an output, else its net's driver, or NULL when a port drives the net.
proc eco_violator_driver { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 && [get_property $pin direction] eq "output" } {
    return [sta::sta_to_db_pin $pin]
  }
  set net [eco_violator_net $name]
  if { $net eq "" } {
    error "$name has no net"
  }
  return [[sta::sta_to_db_net $net] getFirstOutput]
}
