source $::env(FXI_ROOT)/scripts/check_common.tcl

# LIMITS
# The specification's limits at the slow corner, applied at every corner.
set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set slvt_limit_pct 25.0

if { [catch {

# INPUTS
require_settings { CHECK_ODB CHECK_CORNER FXI_SDC PLATFORM_DIR }
set corner $::env(CHECK_CORNER)
set library_files [corner_library_files $corner]
set spef ""
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
  set spef $::env(CHECK_SPEF)
}
require_files [concat $library_files [list $::env(CHECK_ODB) $::env(FXI_SDC)] $spef]

# DESIGN AND CONSTRAINTS
# The kit's Liberty comes first in the list, so the session works in ps and
# fF as the constraints do.
foreach library $library_files {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The SDC is read as after the tree. Each set_max_transition -clock_path is
# noted on the way, so the tree's slew can be held to it.
set ::clock_tree_built 1
set clock_slew_limits {}
rename ::set_max_transition ::check_clock_set_max_transition
proc ::set_max_transition { args } {
  global clock_slew_limits
  if { [lsearch -exact $args -clock_path] >= 0 } {
    set values [lsearch -all -inline -not -regexp $args {^-}]
    set limit [lindex $values 0]
    foreach clock [get_clocks [lindex $values 1]] {
      dict set clock_slew_limits [get_name $clock] $limit
    }
  }
  uplevel 1 [list ::check_clock_set_max_transition {*}$args]
}
read_sdc $::env(FXI_SDC)
rename ::set_max_transition {}
rename ::check_clock_set_max_transition ::set_max_transition

if { [llength [get_clocks -quiet core_clk]] != 1 } {
  error "the SDC creates no core_clk"
}

# PARASITICS
set unannotated [read_parasitics $spef]
if { $unannotated > 0 } {
  fail "$unannotated drivers with loads have no parasitics in $spef"
} elseif { $spef != "" } {
  pass "every driver with loads annotated from $spef"
} else {
  # The estimate leaves out the nets that the PLL drives, so each of their
  # loads gets a pi model and an Elmore delay of a straight M5 wire to it.
  set resistance_per_um 0.0193
  set capacitance_per_um 0.1716
  set pll [$block findInst u_pll]
  foreach term { CLK_CORE CLK_FWD } {
    set driver [$pll findITerm $term]
    set net [$driver getNet]
    if { $net == "NULL" } {
      error "u_pll/$term is not connected"
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set length 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] ok x y
        set distance [expr { double(abs($x - $driver_x) + abs($y - $driver_y)) / [$block getDbUnitsPerMicron] }]
        set length [expr { $length + $distance }]
        lappend loads [list $iterm $distance]
      }
    }
    set wire_cap [expr { $length * $capacitance_per_um }]
    sta::set_pi_model u_pll/$term [expr { $wire_cap / 2 }] [expr { $length * $resistance_per_um / max(1, [llength $loads]) }] [expr { $wire_cap / 2 }]
    foreach load $loads {
      lassign $load iterm distance
      set cell [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]]
      set pin_cap [get_property [get_lib_pins [get_full_name $cell]/[[$iterm getMTerm] getName]] capacitance]
      set elmore [expr { $distance * $resistance_per_um * ($distance * $capacitance_per_um / 2 + $pin_cap) }]
      sta::set_elmore u_pll/$term [$iterm getName] $elmore
    }
    note [format "u_pll/%s drives %.0f um of estimated wire" $term $length]
  }
}
puts "corner $corner, database $::env(CHECK_ODB)"

# CORE CLOCK SINKS
# Register clock pins and every memory clock pin. An arrival is taken midway
# between the early and late arrival of the rising edge, which takes the
# derates out.
proc carries { pin clock_name } {
  foreach clock [get_property $pin clocks] {
    if { [get_name $clock] == $clock_name } {
      return 1
    }
  }
  return 0
}
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if { [carries $pin core_clk] } {
    lappend sinks $pin
  } elseif { [llength [get_property $pin clocks]] == 0 } {
    lappend unclocked [get_full_name $pin]
  }
}
if { [llength $unclocked] } {
  fail "[llength $unclocked] register clock pins have no clock, first [lindex $unclocked 0]"
}
set memory_pins 0
set memory_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] == "fxi_pll" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set term [[$iterm getMTerm] getName]
    if { ![regexp {^[wr]?clk$} $term] } {
      continue
    }
    incr memory_pins
    set pin [get_pins [$inst getName]/$term]
    if { ![carries $pin core_clk] } {
      fail "memory clock pin [$inst getName]/$term is not on core_clk"
    } else {
      dict set memory_sinks [get_full_name $pin] 1
      if { [lsearch -exact $sinks $pin] < 0 } {
        lappend sinks $pin
      }
    }
  }
}
if { $memory_pins == 0 } {
  error "no memory clock pin found"
}
if { [llength $sinks] < 1000 } {
  error "core_clk reaches only [llength $sinks] sinks"
}

set late_max -1e9
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early == "" || $late == "" || abs($late) > 1e6 } {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  set arrival [expr { ($early + $late) / 2.0 }]
  lappend arrivals [list $arrival [get_full_name $pin]]
  set late_max [expr { max($late_max, $late) }]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set total 0.0
foreach entry $arrivals {
  set total [expr { $total + [lindex $entry 0] }]
}
set mean [expr { $total / [llength $arrivals] }]
set skew [expr { $latest - $earliest }]
puts [format "core_clk: %d sinks (%d memory clock pins), arrival %.1f to %.1f ps, mean %.1f ps, latest late arrival %.1f ps" \
  [llength $arrivals] $memory_pins $earliest $latest $mean $late_max]
puts "  earliest $earliest_pin"
puts "  latest   $latest_pin"
# The memory clock pins against the registers, which the memory clock gates
# are balanced to.
set memory_arrivals {}
set register_total 0.0
foreach entry $arrivals {
  if { [dict exists $memory_sinks [lindex $entry 1]] } {
    lappend memory_arrivals [lindex $entry 0]
  } else {
    set register_total [expr { $register_total + [lindex $entry 0] }]
  }
}
if { [llength $memory_arrivals] } {
  set register_mean [expr { $register_total / ([llength $arrivals] - [llength $memory_arrivals]) }]
  set memory_mean [expr { [tcl::mathop::+ {*}$memory_arrivals] / [llength $memory_arrivals] }]
  puts [format "  memory clock pins: %d at %.1f to %.1f ps, mean %.1f ps, %+.1f ps from the registers' mean %.1f ps" \
    [llength $memory_arrivals] [tcl::mathfunc::min {*}$memory_arrivals] [tcl::mathfunc::max {*}$memory_arrivals] \
    $memory_mean [expr { $memory_mean - $register_mean }] $register_mean]
}

if { $latest > $insertion_limit_ps } {
  fail [format "insertion delay %.1f ps from u_pll/CLK_CORE is over %.0f ps" $latest $insertion_limit_ps]
} else {
  pass [format "insertion delay %.1f ps from u_pll/CLK_CORE, limit %.0f ps" $latest $insertion_limit_ps]
}
if { $skew > $skew_limit_ps } {
  fail [format "skew %.1f ps is over %.0f ps" $skew $skew_limit_ps]
} else {
  pass [format "skew %.1f ps, limit %.0f ps" $skew $skew_limit_ps]
}

# FORWARDED CLOCKS
# Only reported: the specification gives them no budget, and they should
# reach their ports near the mean arrival of the core tree.
foreach port { fwd_clk_pcs fwd_clk_ana } {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    set time [sta::time_sta_ui [$path arrival]]
    if { $arrival == "" || $time > $arrival } {
      set arrival $time
    }
  }
  $paths finish
  if { $arrival == "" } {
    fail "no forwarded clock arrives at $port"
    continue
  }
  set offset [get_property [get_pins u_pll/CLK_FWD] arrival_max_rise]
  puts [format "%s: %.1f ps after the CLK_CORE edge (%.1f ps after CLK_FWD), %+.1f ps from the core mean arrival" \
    $port $arrival [expr { $arrival - $offset }] [expr { $arrival - $mean }]]
}

# CLOCK TREE PINS
# The tree is walked from each clock source through buffers, inverters, gates
# and muxes down to the register and memory clock pins.
set tree_pins {}
set tree_cells {}
foreach clock [all_clocks] {
  set pending {}
  foreach source [get_property $clock sources] {
    if { [get_property $source is_port] } {
      set net [[$block findBTerm [get_full_name $source]] getNet]
    } else {
      set net [[$block findITerm [get_full_name $source]] getNet]
    }
    if { $net != "NULL" } {
      lappend pending $net
    }
  }
  set seen {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set name [$iterm getName]
      set pin [get_pins -quiet $name]
      if { $pin == "" || ![sta::is_clock $pin] } {
        continue
      }
      dict set tree_pins $name [get_name $clock]
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst getMaster] != "NULL" && [[$inst getMaster] isBlock] } {
        continue
      }
      set cell [[$inst getMaster] getName]
      if { [get_property $pin is_register_clock] && ![string match ICG* $cell] } {
        continue
      }
      dict set tree_cells [$inst getName] $cell
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set buffers 0
foreach {name cell} $tree_cells {
  if { [regexp {^(BUF|INV)} $cell] } {
    incr buffers
  }
}
puts "clock tree: [dict size $tree_cells] cells, $buffers of them buffers or inverters, [dict size $tree_pins] pins"

set worst_slew 0.0
set worst_pin ""
set over 0
dict for {name clock_name} $tree_pins {
  set slew [get_property [get_pins $name] slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin $name
  }
  if { [dict exists $clock_slew_limits $clock_name] && $slew > [dict get $clock_slew_limits $clock_name] } {
    incr over
    if { $over <= 10 } {
      fail [format "slew %.1f ps at %s is over the clock-path limit %s ps of %s" \
        $slew $name [dict get $clock_slew_limits $clock_name] $clock_name]
    }
  }
}
if { [dict size $clock_slew_limits] == 0 } {
  note [format "the SDC sets no clock-path max transition, worst clock tree slew %.1f ps at %s" $worst_slew $worst_pin]
} elseif { $over == 0 } {
  pass [format "clock tree slew within the clock-path limits, worst %.1f ps at %s" $worst_slew $worst_pin]
} elseif { $over > 10 } {
  fail "[expr { $over - 10 }] more clock tree pins over the clock-path limit"
}

# THRESHOLD VOLTAGE MIX
set cells 0
set slvt 0
set slvt_tree 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} $name] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
    if { [dict exists $tree_cells [$inst getName]] } {
      incr slvt_tree
    }
  }
}
if { $cells == 0 } {
  error "no standard cells in $::env(CHECK_ODB)"
}
set share [expr { 100.0 * $slvt / $cells }]
set summary [format "SLVT %d of %d standard cells (%.1f%%), %d of them in the clock tree" $slvt $cells $share $slvt_tree]
if { $share > $slvt_limit_pct } {
  fail "$summary, over $slvt_limit_pct%"
} else {
  pass "$summary, limit $slvt_limit_pct%"
}

} message] } {
  puts "FAIL: check_clock could not finish: $message"
  exit 2
}

if { [llength $failures] } {
  puts "check_clock: [llength $failures] failures at the $corner corner"
  exit 1
}
puts "check_clock: passed at the $corner corner"
exit 0
