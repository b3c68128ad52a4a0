source $::env(FXI_ROOT)/constraints/func.sdc

# SCAN ENABLE
# scan_en is held by case analysis in every sign-off mode, and a held net is
# neither given a port buffer nor repaired, which would leave its 11,000 scan
# enable pins on one wire. The flow sets it free so that the repair builds
# its buffer tree, and keeps it out of timing repair, as it is static in
# both modes.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# SCAN INPUTS
# func holds scan_in by case analysis as well, which would leave the ports
# without a buffer and the first hop of each chain without hold repair. The
# flow times them against the core clock with the shift mode's minimum input
# delay, 0 at the mean register arrival. The maximum is 0 as well, because
# the 10 ns shift setup is judged at sign-off and needs no repair.
unset_case_analysis [get_ports {scan_in[*]}]
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
