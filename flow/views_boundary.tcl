source $::env(FXI_ROOT)/scripts/check_common.tcl
source $::env(FXI_FLOW_DIR)/views_common.tcl
require_settings { VIEWS_CORNER VIEWS_LIBRARIES VIEWS_ODB VIEWS_PARASITICS VIEWS_SDC VIEWS_BOUNDARY PLATFORM_TCL }
set corner $::env(VIEWS_CORNER)

read_corner_design $corner "the windows are a trial only"

# CONSTRAINTS
# The functional SDC as signed off, driver and loads included. Its clock
# uncertainty is taken out, because the top sets its own on the forwarded
# clocks and would count the jitter twice. The derates stay in.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# The pin properties below read the last search, so a full one runs first.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set period [format %.2f [get_property [get_clocks core_clk_fwd] period]]
if { $period != [format %.2f [get_property [get_clocks core_clk] period]] } {
  error "core_clk and core_clk_fwd have different periods"
}

# PIN TIMES
# Every time is absolute, counted from the CLK_CORE edge at 0. A required
# time is the arrival plus the slack at the same pin, for each transition.
proc pin_value { name property } {
  set value [get_property [sta::find_pin $name] $property]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    error "$name has no $property"
  }
  return $value
}

proc setup_required { name } {
  set required {}
  foreach transition { rise fall } {
    lappend required [expr { [pin_value $name arrival_max_$transition] + [pin_value $name slack_max_$transition] }]
  }
  return [tcl::mathfunc::min {*}$required]
}

proc hold_required { name } {
  set required {}
  foreach transition { rise fall } {
    lappend required [expr { [pin_value $name arrival_min_$transition] - [pin_value $name slack_min_$transition] }]
  }
  return [tcl::mathfunc::max {*}$required]
}

proc latest_arrival { name } {
  return [tcl::mathfunc::max [pin_value $name arrival_max_rise] [pin_value $name arrival_max_fall]]
}

proc earliest_arrival { name } {
  return [tcl::mathfunc::min [pin_value $name arrival_min_rise] [pin_value $name arrival_min_fall]]
}

# Rounded to 0.1 ps in the direction that narrows the window.
proc up { value } { return [format %.1f [expr { ceil($value * 10.0 - 1e-6) / 10.0 }]] }
proc down { value } { return [format %.1f [expr { floor($value * 10.0 + 1e-6) / 10.0 }]] }

# FORWARDED CLOCKS
# The rising edge at each output pin, early and late.
foreach port { fwd_clk_pcs fwd_clk_ana } {
  set edge_early($port) [pin_value $port arrival_min_rise]
  set edge_late($port) [pin_value $port arrival_max_rise]
}
set core_mean [mean_clock_arrival core_clk]
foreach port { fwd_clk_pcs fwd_clk_ana } {
  set middle [expr { ($edge_early($port) + $edge_late($port)) / 2.0 }]
  puts [format "boundary: %s edge at the pin %.1f to %.1f ps after CLK_CORE, %+.1f ps from the core register mean of %.1f ps" \
    $port $edge_early($port) $edge_late($port) [expr { $middle - $core_mean }] $core_mean]
}
set pcs_offset [expr { ($edge_early(fwd_clk_pcs) + $edge_late(fwd_clk_pcs) - $edge_early(fwd_clk_ana) - $edge_late(fwd_clk_ana)) / 2.0 }]

proc member_of { name } {
  regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
  return [expr { [string match *_valid $bus] ? $bit / 2 : $bit / 132 }]
}

proc bit_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set rx_names [concat [bit_names {rx_valid[*]}] [bit_names {rx_data[*]}]]
set tx_names [concat [bit_names {tx_valid[*]}] [bit_names {tx_data[*]}]]
if { [llength $rx_names] != 536 || [llength $tx_names] != 536 } {
  error "expected 536 receive and 536 transmit ports, found [llength $rx_names] and [llength $tx_names]"
}

# RECEIVE WINDOW
# Data launched at a fwd_clk_pcs edge is captured by the core edge that
# follows it. The setup requirement counts back from the next fwd_clk_pcs
# edge at the pin, and the hold requirement forward from this one.
foreach name $rx_names {
  set setup($name) [up [expr { $period + $edge_late(fwd_clk_pcs) - [setup_required $name] }]]
  set hold($name) [up [expr { [hold_required $name] - $edge_early(fwd_clk_pcs) }]]
}

# TRANSMIT WINDOW
# Each output changes between these times after the fwd_clk_ana edge of the
# same cycle at the pin.
foreach name $tx_names {
  set valid_max($name) [up [expr { [latest_arrival $name] - $edge_early(fwd_clk_ana) }]]
  set valid_min($name) [down [expr { [earliest_arrival $name] - $edge_late(fwd_clk_ana) }]]
}

# RESET
# The block takes part of its own one-period bound on core_rst_n, and the
# top gets the rest from its source to the pin.
set reset_budget [down [setup_required core_rst_n]]

# SUMMARY
for { set member 0 } { $member < 4 } { incr member } {
  set setups {}
  set holds {}
  set maxima {}
  set minima {}
  foreach name $rx_names {
    if { [member_of $name] == $member } {
      lappend setups $setup($name)
      lappend holds $hold($name)
    }
  }
  foreach name $tx_names {
    if { [member_of $name] == $member } {
      lappend maxima $valid_max($name)
      lappend minima $valid_min($name)
    }
  }
  puts [format "boundary: member %d receive setup %.1f to %.1f ps, hold %.1f to %.1f ps; transmit valid from %.1f to %.1f ps" \
    $member [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::max {*}$setups] \
    [tcl::mathfunc::min {*}$holds] [tcl::mathfunc::max {*}$holds] \
    [tcl::mathfunc::min {*}$minima] [tcl::mathfunc::max {*}$maxima]]
}
puts "boundary: core_rst_n budget $reset_budget ps to the pin"

# BOUNDARY SDC
# A bit name is quoted with its brackets escaped, so that the SDC reads it
# as a name and not as a command.
proc pin_text { name } {
  return "\[get_pins \"\$fxi/[string map {\[ \\\[ \] \\\]} $name]\"\]"
}

set sdc [open $::env(VIEWS_BOUNDARY) w]
puts $sdc "# Written by flow/views_boundary.tcl at the $corner corner from [file tail $::env(VIEWS_ODB)] and [file tail $::env(VIEWS_PARASITICS)]."
puts $sdc "# Read at the top with ::fxi_instance set to the path of one dinajpur_fxi instance."
puts $sdc "# Times in ps, relative to the rising edge of each forwarded clock at its own pin."
puts $sdc ""
puts $sdc "if { !\[info exists ::fxi_instance\] } {"
puts $sdc "  error \"set ::fxi_instance to the dinajpur_fxi instance before reading this file\""
puts $sdc "}"
puts $sdc "set fxi \$::fxi_instance"
puts $sdc ""
puts $sdc "# FORWARDED CLOCKS"
puts $sdc "# Each clock starts at its own pin. fwd_clk_pcs is placed after fwd_clk_ana by"
puts $sdc "# their mean distance in the block, so that the two keep their phase."
set pcs_edge [format %.1f $pcs_offset]
set half [format %.2f [expr { $period / 2.0 }]]
puts $sdc "create_clock -name \$fxi/fwd_clk_ana -period $period -waveform {0 $half} \[get_pins \$fxi/fwd_clk_ana\]"
puts $sdc "create_clock -name \$fxi/fwd_clk_pcs -period $period -waveform {$pcs_edge [format %.2f [expr { $pcs_edge + $half }]]} \[get_pins \$fxi/fwd_clk_pcs\]"
puts $sdc ""
puts $sdc "# RECEIVE, fwd_clk_pcs"
puts $sdc "# Each rx pin is an endpoint: -max is the setup and -min the negated hold"
puts $sdc "# requirement against the fwd_clk_pcs edge at the block pin."
foreach name $rx_names {
  set pin [pin_text $name]
  puts $sdc "set_output_delay -clock \$fxi/fwd_clk_pcs -max $setup($name) $pin"
  puts $sdc "set_output_delay -clock \$fxi/fwd_clk_pcs -min [format %.1f [expr { -$hold($name) }]] $pin"
}
puts $sdc ""
puts $sdc "# TRANSMIT, fwd_clk_ana"
puts $sdc "# Each tx pin is a start point that changes between -min and -max after the"
puts $sdc "# fwd_clk_ana edge at the block pin."
foreach name $tx_names {
  set pin [pin_text $name]
  puts $sdc "set_input_delay -clock \$fxi/fwd_clk_ana -max $valid_max($name) $pin"
  puts $sdc "set_input_delay -clock \$fxi/fwd_clk_ana -min $valid_min($name) $pin"
}
puts $sdc ""
puts $sdc "# RESET"
puts $sdc "# core_rst_n is asynchronous and enters a synchronizer. The output delay only"
puts $sdc "# makes the pin an endpoint, since OpenSTA warns on an exception to a pin"
puts $sdc "# without a check. The bound then replaces its clock check, and an"
puts $sdc "# asynchronous edge has no hold check."
puts $sdc "set_output_delay 0 -clock \$fxi/fwd_clk_pcs \[get_pins \$fxi/core_rst_n\]"
puts $sdc "set_max_delay -ignore_clock_latency $reset_budget -through \[get_pins \$fxi/core_rst_n\]"
puts $sdc "set_false_path -hold -through \[get_pins \$fxi/core_rst_n\]"
close $sdc
puts "boundary: wrote $::env(VIEWS_BOUNDARY)"
