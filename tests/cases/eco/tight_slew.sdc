# Bad input of make check-eco-slew-negative: a design-wide slew limit of
# 225 ps, below the 320 ps of the Liberty, which the layout's larger nets
# break by more than a Vt swap of their driver mends. On the final database
# of 4586e1e's layout, with its SPEF, 106 pins are over 225 ps at SS or FF,
# and the 2 over 250 ps were both mended by their swaps.
set_max_transition 225 [current_design]
