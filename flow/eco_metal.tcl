# SPARES
# A spare is free while its output has no net. Every spare input is on its
# group's tie net until it is taken. Free spares are held with dont_touch
# while the resizer runs. The base cells cannot be held so, because the
# hold repair then finds no load to buffer (RSZ-3009), and the repair is
# checked after each round instead.
proc spare_kind { master } {
  if { ![regexp {^([A-Z0-9]+?)x([0-9]+)(?:p([0-9]+))?f?_ASAP7_75t_(R|L|SL)$} $master -> function whole fraction vt] } {
    return {}
  }
  return [list $function [expr { $fraction eq "" ? $whole : "$whole.$fraction" }] $vt]
}

proc spare_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc cell_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

set dbu [$block getDbUnitsPerMicron]
# The reach is the floorplan check's, where the flow sets it.
set spare_reach [expr { ([info exists ::env(FXI_SPARE_REACH)] ? $::env(FXI_SPARE_REACH) : 20.0) * $dbu }]
set free_spares [dict create]
set held {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]] } {
    continue
  }
  set output [spare_output $inst]
  if { $output eq "NULL" || [$output getNet] ne "NULL" } {
    continue
  }
  set kind [spare_kind [[$inst getMaster] getName]]
  if { $kind eq {} } {
    error "spare [$inst getName] has a cell of unknown function, [[$inst getMaster] getName]"
  }
  dict set free_spares [$inst getName] [list {*}$kind {*}[cell_center $inst]]
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held [$inst getName]
  }
}
eco_record "[dict size $free_spares] free spare cells"

# MAPPING
# Each added cell takes a free spare of its function and equal or larger
# drive, of its own threshold where one is in reach and then the nearest,
# and the added cell is removed. Pairs are taken in that order over all
# added cells, so that a near spare goes to the cell nearest to it.
proc map_onto_spares { added } {
  global block free_spares spare_reach dbu
  set pairs {}
  set failures {}
  set unreached {}
  foreach name $added {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    lassign [spare_kind $master] function drive vt
    lassign [cell_center $inst] x y
    set candidates 0
    dict for {spare entry} $free_spares {
      lassign $entry spare_function spare_drive spare_vt spare_x spare_y
      if { $spare_function ne $function || $spare_drive < $drive } {
        continue
      }
      set distance [expr { hypot($spare_x - $x, $spare_y - $y) }]
      if { $distance > $spare_reach } {
        continue
      }
      lappend pairs [list [expr { $spare_vt ne $vt }] $distance $spare_drive $name $spare]
      incr candidates
    }
    if { $candidates == 0 } {
      lappend unreached $name
      set loads {}
      set net [[spare_output $inst] getNet]
      if { $net ne "NULL" } {
        foreach iterm [$net getITerms] {
          if { [$iterm getInst] ne $inst } {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loads [$bterm getName]
        }
      }
      lappend failures [format "no free spare %s of drive %s or more within %.0f um of %s (%s) at (%.2f, %.2f) um, driving %s" \
        $function $drive [expr { $spare_reach / $dbu }] $name $master [expr { $x / $dbu }] [expr { $y / $dbu }] \
        [join [lrange $loads 0 3] " "]]
    }
  }

  set mapped [dict create]
  foreach pair [lsort -integer -index 0 [lsort -real -index 2 [lsort -real -index 1 $pairs]]] {
    lassign $pair other_vt distance drive name spare
    if { [dict exists $mapped $name] || ![dict exists $free_spares $spare] } {
      continue
    }
    dict set mapped $name [list $spare $distance]
    dict unset free_spares $spare
  }
  foreach name $added {
    if { ![dict exists $mapped $name] && $name ni $unreached } {
      set inst [$block findInst $name]
      lassign [cell_center $inst] x y
      lappend failures [format "no free spare left for %s (%s) at (%.2f, %.2f) um, the spares in reach went to other cells" \
        $name [[$inst getMaster] getName] [expr { $x / $dbu }] [expr { $y / $dbu }]]
    }
  }
  if { [llength $failures] > 0 } {
    foreach failure $failures {
      eco_record "FAIL: $failure"
    }
    error "[llength $failures] added cells found no spare, so this ECO needs a base-layer change"
  }

  set nets {}
  dict for {name choice} $mapped {
    lassign $choice spare distance
    set inst [$block findInst $name]
    set spare_inst [$block findInst $spare]
    $spare_inst setDoNotTouch 0
    lassign [cell_center $inst] x y
    lassign [cell_center $spare_inst] spare_x spare_y
    eco_record [format "mapped %s (%s) at (%.2f, %.2f) um onto %s (%s) at (%.2f, %.2f) um, %.2f um away" \
      $name [[$inst getMaster] getName] [expr { $x / $dbu }] [expr { $y / $dbu }] \
      $spare [[$spare_inst getMaster] getName] [expr { $spare_x / $dbu }] [expr { $spare_y / $dbu }] \
      [expr { $distance / $dbu }]]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      set target [$spare_inst findITerm [[$iterm getMTerm] getName]]
      set tie_net [$target getNet]
      if { $tie_net ne "NULL" } {
        set held_net [$tie_net isDoNotTouch]
        $tie_net setDoNotTouch 0
        $target disconnect
        $tie_net setDoNotTouch $held_net
        lappend nets $tie_net
      }
      $iterm disconnect
      $target connect $net
      lappend nets $net
    }
    odb::dbInst_destroy $inst
  }
  return [lsort -unique $nets]
}

# Nets that the mapping rewired get a placement estimate from the spare's
# place, as the resizer's own estimate still has the added cell's. Each is
# found in the timer through a pin of a spare or tie cell on it, whose names
# need no escaping.
proc estimate_mapped_nets { nets } {
  est::set_parasitics_src placement
  foreach net $nets {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [string match spare_* [[$iterm getInst] getName]] } {
        est::estimate_parasitic_net [[sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] net]
        break
      }
    }
  }
  est::set_parasitics_src detailed_routing
  sta::delays_invalid
}

# The timer prints names without the database's escapes.
proc cell_place { pin } {
  global block dbu
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
  if { $inst eq "NULL" } {
    return ""
  }
  lassign [$inst getLocation] x y
  return [format " (%s at %.2f, %.2f um)" [[$inst getMaster] getName] [expr { $x / $dbu }] [expr { $y / $dbu }]]
}

# VIOLATIONS
# What is still negative after buffering stops the stage, with the pin, the
# cell and its place. It is checked after the repair, before the mapping can
# stop on spares for a repair that would not have served, and again at the
# end. with_output_to_variable runs its body in its own frame and hides its
# errors, so each report is passed as a finished command.
proc stop_on_violations {} {
  set failures {}
  foreach { delay kind } { max setup min hold } {
    with_output_to_variable report [list report_checks -path_delay $delay -slack_max 0 \
      -group_path_count 20 -endpoint_path_count 1 -format end]
    foreach line [split $report "\n"] {
      if { ![regexp {^\s*(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+)} $line -> pin slack] } {
        continue
      }
      lappend failures "$kind violation of $slack ps at $pin[cell_place $pin]"
    }
  }
  foreach check { max_slew max_capacitance } {
    with_output_to_variable report [list report_check_types -$check -violators]
    foreach line [split $report "\n"] {
      if { ![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin] } {
        continue
      }
      lappend failures "$check violation at $pin[cell_place $pin]"
    }
  }
  if { [llength $failures] > 0 } {
    foreach failure $failures {
      eco_record "FAIL: $failure"
    }
    error "[llength $failures] violations remain that buffering cannot fix"
  }
}

# REPAIR
# The repair runs in rounds: the resizer buffers, the new cells go onto
# spares, and the design is timed again from the spares' places. Setup is
# repaired by rebuffering and load splitting alone, with every move that
# sizes, swaps or removes a cell turned off.
set changed_nets {}
for { set round 1 } { $round <= 3 } { incr round } {
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] [[$inst getMaster] getName]
  }

  set design_violations [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  if { $design_violations > 0 } {
    est::set_parasitics_src placement
    repair_design -verbose
    est::set_parasitics_src detailed_routing
  }
  repair_timing -setup -setup_margin $setup_margin -sequence "buffer,split" \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp \
    -skip_vt_swap -skip_crit_vt_swap -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

  set added {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $names_before $name] } {
      lappend added $name
      lassign [cell_center $inst] x y
      eco_record [format "round %d: the repair added %s (%s) at (%.2f, %.2f) um" $round $name \
        [[$inst getMaster] getName] [expr { $x / $dbu }] [expr { $y / $dbu }]]
    } elseif { [dict get $names_before $name] ne [[$inst getMaster] getName] } {
      lappend changed "$name ([dict get $names_before $name] to [[$inst getMaster] getName])"
    }
  }
  if { [dict size $names_before] + [llength $added] != [llength [$block getInsts]] } {
    lappend changed "[expr { [dict size $names_before] + [llength $added] - [llength [$block getInsts]] }] cells removed"
  }
  if { [llength $changed] > 0 } {
    error "the repair changed cells of the base layers: [join $changed {, }]"
  }
  stop_on_violations
  if { [llength $added] == 0 } {
    break
  }

  lappend changed_nets {*}[map_onto_spares $added]
  estimate_mapped_nets [lsort -unique $changed_nets]
  foreach corner { slow fast } {
    set scene [sta::find_scene $corner]
    eco_record [format "round %d, after mapping, %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $round $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

stop_on_violations

foreach name $held {
  if { [dict exists $free_spares $name] } {
    [$block findInst $name] setDoNotTouch 0
  }
}

# BASE LAYERS
# Every cell of the routed database, fill included, keeps its cell and
# place, and no cell is added.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    lappend moved "$name added"
  } elseif { [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    lappend moved "$name changed"
  }
}
if { [dict size $cells_before] != [llength [$block getInsts]] || [llength $moved] > 0 } {
  error "the base layers changed: [llength [$block getInsts]] cells where [dict size $cells_before] were, [join [lrange $moved 0 9] {, }]"
}
