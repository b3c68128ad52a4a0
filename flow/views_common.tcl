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
