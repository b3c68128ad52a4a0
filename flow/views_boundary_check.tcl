source $::env(FXI_ROOT)/scripts/check_common.tcl

if { [catch {

# INPUTS
require_settings { VIEWS_LIB VIEWS_BOUNDARY VIEWS_WORK }
require_files [list $::env(VIEWS_LIB) $::env(VIEWS_BOUNDARY)]
file mkdir $::env(VIEWS_WORK)

# CORNER
# The model and the boundary SDC must come from the same corner.
proc first_line { path } {
  set file [open $path]
  gets $file line
  close $file
  return $line
}
if { ![regexp {^library \(\"?dinajpur_fxi_(\w+)\"?\)} [first_line $::env(VIEWS_LIB)] -> model_corner] } {
  error "$::env(VIEWS_LIB) does not begin with a dinajpur_fxi library"
}
if { ![regexp {at the (\w+) corner} [first_line $::env(VIEWS_BOUNDARY)] -> boundary_corner] } {
  error "$::env(VIEWS_BOUNDARY) does not name its corner on its first line"
}
if { $model_corner != $boundary_corner } {
  fail "the model is of the $model_corner corner and the boundary SDC of the $boundary_corner corner"
}

# BLOCK MODEL
read_liberty $::env(VIEWS_LIB)
set cell [sta::find_liberty_cell dinajpur_fxi]
if { $cell == "NULL" } {
  error "$::env(VIEWS_LIB) has no cell dinajpur_fxi"
}

# TOP
# One instance of the block, each signal pin on a top port of its own name.
set ports {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while { [$iterator has_next] } {
  set port [$iterator next]
  if { [$port is_pwr_gnd] } {
    continue
  }
  set name [$port name]
  set direction [get_property [lindex [get_lib_pins dinajpur_fxi/$name*] 0] direction]
  set range ""
  if { [$port is_bus] } {
    regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
  }
  lappend ports $name
  lappend declarations "  $direction $range $name;"
  lappend connections "    .$name\($name\)"
}
$iterator finish
set netlist [file join $::env(VIEWS_WORK) dinajpur_fxi_boundary.v]
set file [open $netlist w]
puts $file "module dinajpur_fxi_boundary ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  dinajpur_fxi u_fxi ("
puts $file "[join $connections ",\n"]);"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design dinajpur_fxi_boundary

# BOUNDARY CONSTRAINTS
# Every warning while the file is read is a fault of the file, such as a
# pin that the block does not have.
set ::fxi_instance u_fxi
sta::redirect_string_begin
set read_error [catch { read_sdc $::env(VIEWS_BOUNDARY) } message]
set read_log [sta::redirect_string_end]
puts -nonewline $read_log
if { $read_error } {
  fail "reading [file tail $::env(VIEWS_BOUNDARY)] stopped: $message"
}
foreach line [split $read_log "\n"] {
  if { [regexp -nocase {warning|error} $line] } {
    fail "reading [file tail $::env(VIEWS_BOUNDARY)]: [string trim $line]"
  }
}
set pcs_clock [get_clocks -quiet u_fxi/fwd_clk_pcs]
set ana_clock [get_clocks -quiet u_fxi/fwd_clk_ana]
if { [llength $pcs_clock] != 1 || [llength $ana_clock] != 1 } {
  error "[file tail $::env(VIEWS_BOUNDARY)] creates no forwarded clocks on u_fxi"
}

# IDEAL NEIGHBOURS
# Each neighbour launches and captures at the block pins with no delay of
# its own, so every slack below is what is left for the top's wires and the
# neighbour's own clock tree and registers.
set_input_delay 0 -clock $pcs_clock [get_ports {rx_data[*] rx_valid[*] core_rst_n}]
set_output_delay 0 -clock $ana_clock [get_ports {tx_data[*] tx_valid[*]}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# COVERAGE
# A pin without its window has no finite slack.
proc slack_of { pin side } {
  set slacks {}
  foreach transition { rise fall } {
    set value [get_property $pin slack_${side}_$transition]
    if { [string is double -strict $value] && abs($value) < 1e6 } {
      lappend slacks $value
    }
  }
  if { [llength $slacks] == 0 } {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc check_window { pins side label } {
  set worst ""
  set worst_pin ""
  set missing 0
  foreach pin $pins {
    set slack [slack_of $pin $side]
    if { $slack == "" } {
      fail "[get_full_name $pin] has no $label"
      incr missing
    } elseif { $worst == "" || $slack < $worst } {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if { $missing == 0 } {
    pass [format "%s on %d pins, least room %.1f ps at %s" $label [llength $pins] $worst $worst_pin]
    if { $worst < 0 } {
      note [format "the top must add %.1f ps to the data path against the neighbour's clock at %s" [expr { -$worst }] $worst_pin]
    }
  }
}

set rx_pins [get_pins {u_fxi/rx_data[*] u_fxi/rx_valid[*]}]
set tx_ports [get_ports {tx_data[*] tx_valid[*]}]
if { [llength $rx_pins] != 536 || [llength $tx_ports] != 536 } {
  error "the block model has [llength $rx_pins] receive and [llength $tx_ports] transmit pins, expected 536 each"
}
check_window $rx_pins max "setup window"
check_window $rx_pins min "hold window"
check_window $tx_ports max "latest valid time"
check_window $tx_ports min "earliest valid time"
check_window [get_pins u_fxi/core_rst_n] max "reset bound"

# REPORT
report_checks -to $rx_pins -path_delay max -format full -digits 1
report_checks -to $rx_pins -path_delay min -format full -digits 1
report_checks -to $tx_ports -path_delay max -format full -digits 1
report_checks -to $tx_ports -path_delay min -format full -digits 1
report_checks -to [get_pins u_fxi/core_rst_n] -path_delay max -format full -digits 1

} message] } {
  puts "ERROR: $message"
  exit 2
}

if { [llength $failures] } {
  puts "views-boundary: FAIL [file tail $::env(VIEWS_BOUNDARY)], [llength $failures] faults"
  exit 1
}
puts "views-boundary: [file tail $::env(VIEWS_BOUNDARY)] read with [file tail $::env(VIEWS_LIB)], every window in place"
