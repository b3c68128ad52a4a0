# A 50 ps bound on a receive path whose input delay alone is 376 ps, which
# no buffer can meet.
set_max_delay 50 -to [get_pins {u_member2/u_framer/receive_data[67]$_SDFF_PP0_/D}]
