source $::env(FXI_ROOT)/scripts/check_common.tcl

if { [catch {

# INPUTS
require_settings { CHECK_ODB FXI_FUNC_SDC PLATFORM_DIR }
set spef ""
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
  set spef $::env(CHECK_SPEF)
}
set library_files [corner_library_files slow]
require_files [concat $library_files [list $::env(CHECK_ODB) $::env(FXI_FUNC_SDC)] $spef]

foreach library $library_files {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(FXI_FUNC_SDC)
set unannotated [read_parasitics $spef]
if { $unannotated > 0 } {
  error "$unannotated drivers with loads have no parasitics in $spef"
}

# ENGINE STAGES
# Setup at SS into the apply, CRC and transmit registers of each member's
# corruption engine: the read registers through the fold, the CRC and its
# replacement, and the transmit register. The core reset reaches the same
# registers, so the worst path from the member's own registers is given too.
foreach member { 0 1 2 3 } {
  set member_clock_pins [get_pins -quiet u_member$member/*/CLK]
  if { [llength $member_clock_pins] == 0 } {
    error "no register clock pins match u_member$member/*/CLK"
  }
  foreach stage { apply_data crc_data tx_data } {
    set pins [get_pins -quiet u_member$member/u_corrupt/${stage}*/D]
    if { [llength $pins] == 0 } {
      error "no register pins match u_member$member/u_corrupt/${stage}*/D"
    }
    foreach from { any member } {
      if { $from == "any" } {
        set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
      } else {
        set paths [find_timing_paths -from $member_clock_pins -to $pins -path_delay max -group_path_count 1]
      }
      if { [llength $paths] != 1 } {
        error "no timed path into u_member$member/u_corrupt/${stage}* from $from register"
      }
      set path [lindex $paths 0]
      puts [format "member %d %-10s from %-6s worst setup slack %7.1f ps from %s" $member $stage $from \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }
}
report_checks -path_delay max -from [get_pins u_member*/*/CLK] -to [get_pins u_member*/u_corrupt/crc_data*/D] -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1

} message] } {
  puts "ERROR: $message"
  exit 1
}
exit 0
