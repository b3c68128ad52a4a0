# Bad input of make check-eco-slew-negative: a design-wide slew limit of
# 250 ps, below the 320 ps of the Liberty, which the layout's larger nets
# break by more than a Vt swap of their driver mends.
set_max_transition 250 [current_design]
