source $::env(FXI_ROOT)/constraints/func.sdc

# SCAN ENABLE
# scan_en is held by case analysis in every sign-off mode, and a held net is
# neither given a port buffer nor repaired, which would leave its 11,000 scan
# enable pins on one wire. The flow sets it free so that the repair builds
# its buffer tree, and keeps it out of timing repair, as it is static in
# both modes.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# FANOUT
# Two routed nets of about 100 loads came out more than the repair's 20%
# slew margin above their global route estimate: a 99-load net in member 1's
# framer (351 ps at FF) and a 101-load net in member 3's corruption engine
# (326.8 ps at FF with its RVT driver, trunk width run), against the 320 ps
# limit. The repair therefore also splits every net of more than 32 loads,
# which bounds the size of a net's wire.
set_max_fanout 32 [current_design]

# TEST MODE
# test_mode is held the same way, so its port wire ran unbuffered from the
# north edge to the clock mux selects in the south strip. With the spare
# cells in, the candidate run of 9e77487 missed the 320 ps slew limit there
# at SS (343 ps at u_mgmt_clk_mux/u_cell/B2). It is set free for the port
# buffer and the repair, and kept out of timing repair, as it is static in
# both modes.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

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

# SHIFT-MODE HOLD ON THE MANAGEMENT OUTPUTS
# The flow times function only. In shift, sign-off budgets every output from
# test_clk's mean register arrival, which the core tree sets, while the
# management tree that launches the register port's outputs (and a scan
# output whose chain ends on a management flop) is shorter. On the release
# run of f82de2e that gap was 91 ps at SS, 69 ps at TT and 56 ps at FF
# between the reference register's clock pin and that of
# u_reg_bridge/reg_rdata[30], and 10 reg_rdata outputs missed shift hold at
# FF by up to 5.2 ps. The flow therefore asks these outputs for 95 ps more
# hold than function needs, against the management reference, at both of
# its corners. Their setup budget leaves 2.2 ns of a 4 ns period to the
# block, so the added delay costs no setup.
set shift_hold_gap 95
set_output_delay {*}$mgmt_outside -min -$shift_hold_gap $reg_outputs
set_output_delay {*}$mgmt_outside -min -$shift_hold_gap -add_delay $scan_outputs

# MEMORY HOLD MARGIN
# Detailed routing took about 10 ps of hold from the global route's estimate
# on the memory write data inputs at FF, which were repaired to the flow's
# 10 ps margin and signed off at +0.25 ps (release run of 6a8b58f). A margin
# of 15 ps everywhere cost 1,460 more hold buffers at the tree stage, so the
# memory clock pins alone take 5 ps more hold uncertainty in the flow.
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_clock"]
set_clock_uncertainty -hold 13 $memory_clock_pins
