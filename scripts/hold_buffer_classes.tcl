source $::env(FXI_ROOT)/scripts/check_common.tcl

# INPUTS
require_settings { HOLD_ODB HOLD_SPEF HOLD_SDC HOLD_MARGIN HOLD_UNCERTAINTY HOLD_STAGES HOLD_REPORT }
set stage_files [dict create {*}$::env(HOLD_STAGES)]
require_files [concat [list $::env(HOLD_ODB) $::env(HOLD_SPEF) $::env(HOLD_SDC)] [dict values $stage_files] \
  [corner_library_files slow] [corner_library_files fast]]
set margin $::env(HOLD_MARGIN)
set uncertainty $::env(HOLD_UNCERTAINTY)
set corners { slow fast }

proc is_hold_name { name } {
  return [regexp {(^|/)hold[0-9]+$} $name]
}

# STAGES
# A hold buffer belongs to the first stage whose database holds its name.
set stage_of [dict create]
dict for {stage file} $stage_files {
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $file
  set added 0
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if { [is_hold_name $name] && ![dict exists $stage_of $name] } {
      dict set stage_of $name $stage
      incr added
    }
  }
  odb::dbDatabase_destroy $stage_db
  puts "stage $stage: $added hold buffers first seen in $file"
}

# DESIGN AND CONSTRAINTS
define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_library_files $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set unannotated [read_parasitics $::env(HOLD_SPEF)]
if { $unannotated > 0 } {
  error "$unannotated drivers with loads have no parasitics in $::env(HOLD_SPEF)"
}
set block [ord::get_db_block]

# CLOCK TREES
# Each sink gets its domain and its leaf, the clock buffer that drives its
# clock pin.
foreach { domain mux } { core u_core_clk_mux/u_cell mgmt u_mgmt_clk_mux/u_cell } {
  set mux_inst [$block findInst $mux]
  if { $mux_inst == "NULL" } {
    error "clock mux $mux is missing"
  }
  set nets [list [[$mux_inst findITerm Y] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      error "clock net [$net getName] has no driver"
    }
    set driver [$driver getInst]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^(BUF|INV)} $master] && $pin == "A" } {
        lappend nets [[$sink findITerm Y] getNet]
      } elseif { [string match ICG* $master] && $pin == "CLK" } {
        lappend nets [[$sink findITerm GCLK] getNet]
      } else {
        set domain_of([$sink getName]) $domain
        set leaf_of([$sink getName]) [$driver getName]
      }
    }
  }
}
puts "[array size domain_of] clock sinks on the two trees"

# ENDPOINTS
# Each hold buffer is followed forward, through further hold buffers and
# through logic, to the timing endpoints behind it: inputs of flops,
# latches, clock gates and memories, and output ports.
proc is_hold { inst } {
  return [is_hold_name [$inst getName]]
}
proc pin_kind { iterm } {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if { [$master isBlock] } {
    return memory
  } elseif { [string match SDF* $name] && $pin == "SI" } {
    return SI
  } elseif { [regexp {^(SDF|DFF|DLL|DHL)} $name] } {
    return [expr { $pin == "D" ? "D" : "other" }]
  } elseif { [string match ICG* $name] } {
    return gate
  }
  return ""
}

set hold_buffers {}
foreach inst [$block getInsts] {
  if { [is_hold $inst] } {
    lappend hold_buffers $inst
    if { ![dict exists $stage_of [$inst getName]] } {
      error "hold buffer [$inst getName] is in no stage database"
    }
  }
}
puts "[llength $hold_buffers] hold buffers in $::env(HOLD_ODB)"

set endpoints [dict create]
set reached [dict create]
set widest 0
foreach inst $hold_buffers {
  set nets [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  set found {}
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set kind [pin_kind $iterm]
      if { $kind != "" } {
        dict set endpoints [$iterm getName] [list $kind [$iterm getInst]]
        lappend found [$iterm getName]
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        dict set endpoints [string map {\\ ""} [$bterm getName]] [list port ""]
        lappend found [string map {\\ ""} [$bterm getName]]
      }
    }
  }
  if { ![llength $found] } {
    error "hold buffer [$inst getName] reaches no endpoint"
  }
  set widest [expr { max($widest, [llength $found]) }]
  dict set reached [$inst getName] $found
}
puts "[dict size $endpoints] endpoints behind hold buffers, at most $widest behind one buffer"

# TIMING
# The worst hold path to each endpoint at each corner, with the hold buffers
# on it, the delay that they and their input wires add, and the clock
# arrivals at both ends.
# Pins are named as in the database, and ports without escapes.
proc db_name { pin } {
  set name [get_full_name $pin]
  if { [string first / $name] < 0 } {
    return $name
  }
  return [[sta::sta_to_db_pin $pin] getName]
}
proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}
set pins {}
foreach name [dict keys $endpoints] {
  if { [lindex [dict get $endpoints $name] 0] == "port" } {
    lappend pins [get_ports [string map {[ \\[ ] \\]} $name]]
  } else {
    lappend pins [get_pins $name]
  }
}
set on_worst_path [dict create]
foreach corner $corners {
  set found 0
  foreach path_end [find_timing_paths -path_delay min -to $pins -endpoint_path_count 1 \
                      -group_path_count 1000000 -corner $corner] {
    set end_name [db_name [$path_end pin]]
    if { ![dict exists $endpoints $end_name] } {
      error "path to $end_name, which is behind no hold buffer"
    }
    set buffers {}
    set chain_delay 0.0
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set pin_name [get_full_name $pin]
      if { [file tail $pin_name] == "Y" && [is_hold_name [file dirname $pin_name]] } {
        set buffer [file dirname [db_name $pin]]
        lappend buffers $buffer
        set chain_delay [expr { $chain_delay + $arrival - $previous }]
        dict lappend on_worst_path $buffer $end_name
      }
      set previous $arrival
    }
    # The path end gives the capture clock and the skew less uncertainty and
    # pessimism removal. The removal follows from the required time, and
    # the launch clock from the skew.
    set capture [ps [$path_end target_clk_delay]]
    set crpr [expr { $capture + $uncertainty + [ps [$path_end margin]] - [ps [$path_end data_required_time]] }]
    set launch [expr { [ps [$path_end clk_skew]] + $capture + $uncertainty + $crpr }]
    set timing($end_name,$corner) [list [ps [$path_end slack]] $chain_delay \
      [db_name [get_property $path_end startpoint]] $launch $capture $buffers $crpr]
    incr found
  }
  puts "$corner: hold paths to $found endpoints"
}

# CLASSES
# The class comes from the endpoint pin and the start point of the worst
# path at the worse corner.
proc worst_corner { name } {
  global timing corners
  set worst ""
  foreach corner $corners {
    if { [info exists timing($name,$corner)] &&
         ($worst == "" || [lindex $timing($name,$corner) 0] < [lindex $timing($name,$worst) 0]) } {
      set worst $corner
    }
  }
  return $worst
}
proc instance_of_pin { name } {
  global block
  if { [string first / $name] < 0 } {
    return NULL
  }
  return [$block findInst [file dirname $name]]
}
proc class_of { name } {
  global endpoints timing domain_of
  lassign [dict get $endpoints $name] kind inst
  set worst [worst_corner $name]
  if { $worst == "" } {
    return "$kind pin without hold check"
  }
  set start_inst [instance_of_pin [lindex $timing($name,$worst) 2]]
  if { $start_inst == "NULL" } {
    return "input port to $kind pin"
  }
  set start_master [[$start_inst getMaster] getName]
  if { $kind == "SI" } {
    if { [string match DLL* $start_master] } {
      return "lockup latch to SI"
    } elseif { [string match SDF* $start_master] } {
      return "scan hop QN to SI"
    }
    return "other start to SI"
  }
  if { $kind == "port" } {
    return "output port"
  }
  set start_name [$start_inst getName]
  set end_name [$inst getName]
  if { [info exists domain_of($start_name)] && [info exists domain_of($end_name)] &&
       $domain_of($start_name) != $domain_of($end_name) } {
    return "$domain_of($start_name) to $domain_of($end_name) crossing"
  }
  if { [[$start_inst getMaster] isBlock] } {
    return "memory output to $kind pin"
  }
  if { $kind == "memory" } {
    return "flop to memory input"
  }
  return "flop to $kind pin"
}

# A buffer goes to the endpoints whose worst paths pass it, or else to every
# endpoint it reaches. Among several classes it takes the first in this
# order.
set class_order {
  "flop to memory input" "memory output to memory pin" "core to mgmt crossing" "mgmt to core crossing"
  "scan hop QN to SI" "lockup latch to SI" "input port to SI pin" "other start to SI"
  "flop to D pin" "flop to gate pin" "flop to other pin" "memory output to D pin" "memory output to gate pin"
  "memory output to other pin" "input port to D pin" "input port to memory pin" "input port to gate pin"
  "input port to other pin" "output port"
  "D pin without hold check" "SI pin without hold check" "memory pin without hold check"
  "gate pin without hold check" "other pin without hold check" "port pin without hold check"
}
set endpoint_class [dict create]
dict for {name record} $endpoints {
  set class [class_of $name]
  if { $class ni $class_order } {
    error "endpoint $name falls in class '$class', which has no place in the order"
  }
  dict set endpoint_class $name $class
}
set class_of_buffer [dict create]
set off_worst_paths 0
foreach inst $hold_buffers {
  set buffer [$inst getName]
  if { [dict exists $on_worst_path $buffer] } {
    set names [dict get $on_worst_path $buffer]
  } else {
    set names [dict get $reached $buffer]
    incr off_worst_paths
  }
  set best ""
  foreach name $names {
    set class [dict get $endpoint_class $name]
    if { $best == "" || [lsearch $class_order $class] < [lsearch $class_order $best] } {
      set best $class
    }
  }
  dict set class_of_buffer $buffer $best
}
puts "$off_worst_paths hold buffers lie on no worst hold path"

# LEAVES
# Launch and capture leaves of an endpoint, and whether they are one buffer.
proc leaves_of { name } {
  global endpoints timing leaf_of
  lassign [dict get $endpoints $name] kind inst
  set worst [worst_corner $name]
  if { $worst == "" || $inst == "" } {
    return [list - - -]
  }
  set start_inst [instance_of_pin [lindex $timing($name,$worst) 2]]
  if { $start_inst == "NULL" || ![info exists leaf_of([$start_inst getName])] ||
       ![info exists leaf_of([$inst getName])] } {
    return [list - - -]
  }
  set launch $leaf_of([$start_inst getName])
  set capture $leaf_of([$inst getName])
  return [list $launch $capture [expr { $launch == $capture ? "same" : "different" }]]
}

# ESTIMATES
# An endpoint whose worst path at a corner passes n hold buffers, which add
# c ps, would have slack s - c without them. At c / n ps a buffer it needs
# the buffers that bring that slack up to the margin, and it keeps the ones
# nearest to it. A buffer stays where an endpoint at either corner keeps it,
# and a buffer on no worst path stays. Removing buffers changes the loads,
# so these are estimates to within a buffer a chain.
proc kept_buffers { selected change } {
  global endpoints timing corners margin hold_buffers on_worst_path
  set kept [dict create]
  foreach inst $hold_buffers {
    if { ![dict exists $on_worst_path [$inst getName]] } {
      dict set kept [$inst getName] 1
    }
  }
  foreach name [dict keys $endpoints] {
    foreach corner $corners {
      if { ![info exists timing($name,$corner)] } {
        continue
      }
      lassign $timing($name,$corner) slack chain_delay start launch capture buffers crpr
      set count [llength $buffers]
      if { !$count } {
        continue
      }
      set keep $count
      if { [dict exists $selected $name] } {
        set bare [expr { $slack - $chain_delay + [apply $change $slack $launch $capture $crpr] }]
        set keep [expr { min($count, max(0, int(ceil(($margin - $bare) * $count / $chain_delay)))) }]
      }
      if { $keep > 0 } {
        foreach buffer [lrange $buffers end-[expr { $keep - 1 }] end] {
          dict set kept $buffer 1
        }
      }
    }
  }
  return [dict size $kept]
}
proc select_endpoints { test } {
  global endpoints endpoint_class
  set selected [dict create]
  dict for {name record} $endpoints {
    set class [dict get $endpoint_class $name]
    lassign [leaves_of $name] launch_leaf capture_leaf leaves
    if $test {
      dict set selected $name 1
    }
  }
  return $selected
}

set all [select_endpoints { 1 }]
set no_change { { slack launch capture crpr } { return 0 } }
set no_skew { { slack launch capture crpr } { expr { $capture - $crpr - $launch } } }
set scenarios [list \
  "as routed at a margin of $margin ps" $all $no_change \
  "margin 0 ps" $all [list { slack launch capture crpr } "return $margin"] \
  "scan hops across leaves at zero skew" \
    [select_endpoints { $class == "scan hop QN to SI" && $leaves == "different" }] $no_skew \
  "every scan hop at zero skew" [select_endpoints { $class == "scan hop QN to SI" }] $no_skew \
  "memory inputs at zero skew" [select_endpoints { $class == "flop to memory input" }] $no_skew \
  "flop to D pin at zero skew" [select_endpoints { $class == "flop to D pin" }] $no_skew \
  "every flop endpoint at zero skew" [select_endpoints { ![string match "input port*" $class] }] $no_skew]

# SCAN HOPS
# Every SI of the design that a scan flop drives, through hold buffers or
# directly, with the leaves of both flops.
array set hops { same 0 different 0 }
array set buffered_hops { same 0 different 0 }
array set hop_buffers { same 0 different 0 }
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set driver [$net getFirstOutput]
  while { $driver != "NULL" && [is_hold [$driver getInst]] } {
    incr buffers
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if { $driver == "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set source [[$driver getInst] getName]
  if { ![info exists leaf_of($source)] || ![info exists leaf_of([$inst getName])] } {
    error "scan hop from $source to [$inst getName] has a flop off both clock trees"
  }
  set key [expr { $leaf_of($source) == $leaf_of([$inst getName]) ? "same" : "different" }]
  incr hops($key)
  if { $buffers } {
    incr buffered_hops($key)
    incr hop_buffers($key) $buffers
  }
}

# REPORT
proc class_endpoints { class } {
  global endpoint_class
  return [lmap name [dict keys $endpoint_class] { expr { [dict get $endpoint_class $name] == $class ? $name : [continue] } }]
}
set report [open $::env(HOLD_REPORT) w]
puts $report "database  $::env(HOLD_ODB)"
puts $report "SDC       $::env(HOLD_SDC), margin $margin ps, corners $corners"
puts $report "buffers   [llength $hold_buffers] hold buffers, [dict size $endpoints] endpoints, $off_worst_paths buffers on no worst path"
puts $report ""

puts $report "CLASSES (hold buffers by the stage that inserted them)"
puts $report [format "%-32s %6s%s" class total [join [lmap stage [dict keys $stage_files] { format %9s $stage }] ""]]
set total 0
foreach class $class_order {
  set counts [dict create]
  foreach stage [dict keys $stage_files] {
    dict set counts $stage 0
  }
  dict for {buffer buffer_class} $class_of_buffer {
    if { $buffer_class == $class } {
      dict incr counts [dict get $stage_of $buffer]
    }
  }
  set sum [tcl::mathop::+ {*}[dict values $counts]]
  if { $sum } {
    incr total $sum
    puts $report [format "%-32s %6d%s" $class $sum [join [lmap count [dict values $counts] { format %9d $count }] ""]]
  }
}
puts $report [format "%-32s %6d" total $total]
puts $report ""

puts $report "ENDPOINTS (at the worse corner; skew is capture minus launch clock arrival)"
puts $report [format "%-32s %9s %9s %11s %11s %9s %9s" class endpoints buffers "mean slack" "mean skew" "same leaf" "diff leaf"]
foreach class $class_order {
  set names [class_endpoints $class]
  if { ![llength $names] } {
    continue
  }
  set buffer_sum 0
  set slack_sum 0.0
  set skew_sum 0.0
  set timed 0
  array set leaf_count { same 0 different 0 - 0 }
  foreach name $names {
    incr leaf_count([lindex [leaves_of $name] 2])
    set worst [worst_corner $name]
    if { $worst != "" } {
      lassign $timing($name,$worst) slack chain_delay start launch capture buffers
      incr buffer_sum [llength $buffers]
      set slack_sum [expr { $slack_sum + $slack }]
      set skew_sum [expr { $skew_sum + $capture - $launch }]
      incr timed
    }
  }
  puts $report [format "%-32s %9d %9d %11s %11s %9d %9d" $class [llength $names] $buffer_sum \
    [expr { $timed ? [format %.1f [expr { $slack_sum / $timed }]] : "-" }] \
    [expr { $timed ? [format %+.1f [expr { $skew_sum / $timed }]] : "-" }] \
    $leaf_count(same) $leaf_count(different)]
}
puts $report ""

puts $report "SAMPLES (the endpoint of each class with the most hold buffers on its worst path)"
foreach class $class_order {
  set best ""
  set most -1
  foreach name [class_endpoints $class] {
    set worst [worst_corner $name]
    set count [expr { $worst == "" ? 0 : [llength [lindex $timing($name,$worst) 5]] }]
    if { $count > $most } {
      set best $name
      set most $count
    }
  }
  if { $best == "" } {
    continue
  }
  puts $report "$class"
  puts $report "  end      $best"
  set worst [worst_corner $best]
  if { $worst == "" } {
    continue
  }
  lassign $timing($best,$worst) slack chain_delay start launch capture buffers
  lassign [leaves_of $best] launch_leaf capture_leaf leaves
  puts $report "  start    $start"
  puts $report [format "  %s: %d hold buffers adding %.1f ps, slack %.1f ps, launch clock %.1f ps, capture clock %.1f ps, skew %+.1f ps" \
    $worst [llength $buffers] $chain_delay $slack $launch $capture [expr { $capture - $launch }]]
  puts $report "  leaves   $launch_leaf -> $capture_leaf ($leaves)"
}
puts $report ""

puts $report "SCAN HOPS (every flop to flop SI connection)"
puts $report [format "%-10s %8s %14s %13s" leaves hops "buffered hops" "hold buffers"]
foreach key { same different } {
  puts $report [format "%-10s %8d %14d %13d" $key $hops($key) $buffered_hops($key) $hop_buffers($key)]
}
puts $report [format "%-10s %8d %14d %13d" total [expr { $hops(same) + $hops(different) }] \
  [expr { $buffered_hops(same) + $buffered_hops(different) }] [expr { $hop_buffers(same) + $hop_buffers(different) }]]
puts $report ""

puts $report "ESTIMATES (hold buffers that would remain of [llength $hold_buffers])"
foreach {scenario selected change} $scenarios {
  set kept [kept_buffers $selected $change]
  puts $report [format "%-40s %6d kept %6d removed" $scenario $kept [expr { [llength $hold_buffers] - $kept }]]
}
close $report

# ENDPOINT LIST
set listing [open [file rootname $::env(HOLD_REPORT)].tsv w]
puts $listing [join { endpoint kind class corner buffers chain_ps slack_ps start launch_ps capture_ps launch_leaf capture_leaf } "\t"]
dict for {name record} $endpoints {
  set worst [worst_corner $name]
  set row [list $name [lindex $record 0] [dict get $endpoint_class $name] $worst]
  if { $worst != "" } {
    lassign $timing($name,$worst) slack chain_delay start launch capture buffers
    lappend row [llength $buffers] [format %.1f $chain_delay] [format %.1f $slack] $start \
      [format %.1f $launch] [format %.1f $capture]
  } else {
    lappend row - - - - - -
  }
  puts $listing [join [concat $row [lrange [leaves_of $name] 0 1]] "\t"]
}
close $listing
set report [open $::env(HOLD_REPORT)]
puts [read $report]
close $report
