# PARASITICS
# The routed nets keep the extracted parasitics of flow/eco.tcl. The resizer
# estimates the nets that it changes from the incremental global route.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner { slow fast } {
  read_spef -corner $corner $spef
}
est::set_parasitics_src detailed_routing
set_dont_use $::env(DONT_USE_CELLS)
set setup_margin $::env(FXI_ECO_SETUP_MARGIN)
set hold_margin $::env(FXI_ECO_HOLD_MARGIN)
set metal [eco_metal_mode]

foreach corner { slow fast } {
  puts [format "before, %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

# SNAPSHOT
source $::env(FXI_FLOW_DIR)/eco_checks.tcl

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getOrient] {*}[$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The metal-only mode keeps the fill, which is part of the base layers.
if { !$metal } {
  remove_fillers
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set wired_before [eco_wired_nets $block]

# REPAIR
# repair_design builds its buffer trees from the global routes, which a
# routed database lacks for some nets (RSZ-0074), so it runs on Steiner
# estimates, and only where a limit is broken.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if { $metal } {
  source $::env(FXI_FLOW_DIR)/eco_metal.tcl
} else {
  # SPLITS
  # A net that flow/eco.tcl found over the slew limit after the swaps is
  # over on its extracted wire, which the Steiner estimate of repair_design
  # below may not see. Its loads farther from the driver are moved to a new
  # buffer of the driver's kind at their centre, which halves the net.
  set slew_nets_file $::env(RESULTS_DIR)/5_4_eco_slew_nets.txt
  if { [file exists $slew_nets_file] } {
    set stream [open $slew_nets_file]
    set slew_nets [split [string trim [read $stream]] "\n"]
    close $stream
    foreach net_name $slew_nets {
      eco_split_net $net_name
    }
  }
  set design_violations [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  if { $design_violations > 0 } {
    est::set_parasitics_src placement
    repair_design -verbose
    est::set_parasitics_src detailed_routing
  }
  repair_timing -setup -setup_margin $setup_margin -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}

# LEGALIZATION
# Cells that the repair left as they were are locked, so that only new and
# resized cells move and no other wire needs routing again.
if { !$metal } {
  set locked {}
  set added 0
  set resized 0
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] } {
      incr added
      continue
    }
    if { [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName] } {
      incr resized
      continue
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set moved 0
  dict for {name cell} $cells_before {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    if { [lrange $cell 1 2] ne [$inst getLocation] } {
      incr moved
    }
  }
  set removed [expr { [dict size $cells_before] + $added - [llength [$block getInsts]] }]
  puts "repair: $added cells added, $resized resized, $removed removed, $moved moved"
}

# REROUTING
# Every net whose pins changed or moved loses its wires, and the incremental
# global route gives it new guides.
set rerouted {}
set new_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] } {
    incr new_nets
    continue
  }
  if { [dict get $pins_before $name] eq [net_pins $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
set gone 0
foreach name $wired_before {
  if { [$block findNet $name] == "NULL" } {
    incr gone
  }
}
# A tie net whose spares were all taken keeps only its driver, and so no
# wire.
if { $metal } {
  foreach name $rerouted {
    set net [$block findNet $name]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      incr gone
    }
  }
  eco_record "repair: [llength $rerouted] nets routed again, $new_nets new nets, $gone wired nets removed or left with one pin"
  foreach name $rerouted {
    eco_record "routed again: $name"
  }
} else {
  puts "repair: [llength $rerouted] nets routed again, $new_nets new nets, $gone wired nets removed"
}
global_route -end_incremental

# NO CHANGE
# A repair that changed no net, as for a slew miss at a pin that a port
# drives, leaves every wire as it was, so the fill goes back and nothing is
# routed again.
if { [llength $rerouted] == 0 && $new_nets == 0 && $gone == 0 } {
  if { !$metal } {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
  }
  puts "repair: no net changed, the routing stays as it was"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# FXI_ECO_SKIP_ROUTE stops a trial of the stage here, with the repaired
# design unrouted, since the route takes hours.
if { [info exists ::env(FXI_ECO_SKIP_ROUTE)] && $::env(FXI_ECO_SKIP_ROUTE) } {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
  if { $metal } {
    eco_record "routing skipped, unrouted database 5_4_eco_unrouted.odb"
  } else {
    puts "routing skipped, unrouted database 5_4_eco_unrouted.odb"
  }
  exit
}

# DETAILED ROUTING
# Every signal net is routed again from its guides: the unchanged nets keep
# the guides of the routing stage, and the changed and new nets have theirs
# from the incremental global route above. Routing only the changed nets was
# tried three times on this block (Closure record, ECO stage): each pass of
# the router walked the whole die, met 400 to 520 spacing markers on M1 and
# M2 in wiring that the repair had not changed, and the router stopped with
# DRT-1231 (a pin without access point) on scan pins of untouched nets,
# again after their wires were removed. A route from the guides costs as
# much as the routing stage, about an hour at 8 threads.
proc route_eco { tag } {
  global block
  set cleared 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "route $tag: wires of $cleared signal nets removed, routing from the guides"
  set command [list detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_5_eco_${tag}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_5_eco_maze.log \
    -verbose 1]
  append_env_var command dbProcessNode -db_process_node 1
  append_env_var command OR_SEED -or_seed 1
  append_env_var command OR_K -or_k 1
  append_env_var command VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var command VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var command DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var command REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var command DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  tee -file $::env(LOG_DIR)/5_5_eco_${tag}.log $command
}

set route_start [clock seconds]
route_eco route

# ANTENNAS
# Diodes are new cells, so the metal-only mode repairs with jumpers alone.
set failures {}
set antenna_report $::env(REPORTS_DIR)/5_5_eco_antennas.log
if { [check_antennas -report_file $antenna_report] } {
  if { $metal } {
    repair_antennas -jumper_only
  } else {
    repair_antennas
  }
  route_eco antenna_route
  if { [check_antennas -report_file $antenna_report] } {
    lappend failures "antenna violations remain ($antenna_report)"
  }
  set drc_report $::env(REPORTS_DIR)/5_5_eco_antenna_route_drc.rpt
} else {
  set drc_report $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt
}

if { $metal } {
  set route_time [expr { [clock seconds] - $route_start }]
  eco_record [format "route: %d h %02d min from the kept guides" [expr { $route_time / 3600 }] [expr { $route_time % 3600 / 60 }]]
}

# FILL
if { !$metal } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# CHECKS
lappend failures {*}[eco_routing_failures $block $drc_report $::env(REPORTS_DIR)/5_route_drc.rpt \
  $wired_before $new_nets $gone]
if { [llength $failures] > 0 } {
  write_db $::env(RESULTS_DIR)/5_5_eco_failed.odb
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "the ECO repair failed its checks, see 5_5_eco_failed.odb"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
