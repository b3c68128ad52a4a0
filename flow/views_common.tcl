# LIBRARIES
# One corner a session. The list must hold the kit cells and the PLL view of
# that corner and of no other, since a view written with several corners
# loaded takes the slow delays at the fast corner too.
proc read_corner_libraries { corner libraries } {
  set tag [string toupper $corner]
  set kit 0
  set pll 0
  foreach library $libraries {
    set name [file tail $library]
    if { [string match asap7sc7p5t_* $name] } {
      if { ![string match *_${tag}_* $name] } {
        error "$name is not a kit library of the $corner corner"
      }
      incr kit
    } elseif { [string match fxi_pll_* $name] } {
      if { $name != "fxi_pll_$corner.lib" } {
        error "$name is not the PLL view of the $corner corner"
      }
      incr pll
    }
    read_liberty $library
  }
  if { $kit == 0 || $pll != 1 } {
    error "the libraries of the $corner corner need the kit cells and one PLL view"
  }
}

# DESIGN
# The corner's libraries, the database and its parasitics. "placement"
# estimates the wires instead, for a trial on an unrouted database, and
# marks the written view as a trial.
proc read_corner_design { corner trial_note } {
  source $::env(PLATFORM_TCL)
  read_corner_libraries $corner $::env(VIEWS_LIBRARIES)
  read_db $::env(VIEWS_ODB)
  if { $::env(VIEWS_PARASITICS) == "placement" } {
    read_parasitics ""
    puts "note: $trial_note"
    return
  }
  set unannotated [read_parasitics $::env(VIEWS_PARASITICS)]
  if { $unannotated > 0 } {
    error "$unannotated loaded drivers have no parasitics in $::env(VIEWS_PARASITICS)"
  }
}
