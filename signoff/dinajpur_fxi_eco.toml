include = ["signoff/dinajpur_fxi.limits.toml", "signoff/dinajpur_fxi.power.toml", "signoff/dinajpur_fxi.common.toml"]
design = "build/eco/design.json"
patience = 4

# The metal-only ECO of the base release. The layout comes from the ECO's
# own flow variants, and the design file and netlist from flow/eco.mk, which
# applies any patch in eco/ to a copy of the RTL and the bench.
[files]
synth = "build/eco/synth.v"
odb = "build/flow/results/asap7/dinajpur_fxi/eco_metal_final/6_final.odb"
gds = "build/flow/results/asap7/dinajpur_fxi/eco_metal_final/6_final.gds"

# FROZEN
# The start is a copy of the base release's final database, so every cell,
# fill included, must keep its cell and place, and the pins and outline must
# not change.
[frozen]
start = "build/eco/start.odb"
keep = ["base_layers", "pins", "outline"]

# ECO TARGETS
# The trial asks the ECO stage for 10 ps of hold at FF, against +5.3 ps in
# func on the base release, so that the repair must act. The ECO trial on
# the release database of a301ffa reached its request in the resizer's
# estimate and lost 2 ps of it in routing, so func must show 8 ps.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008

# The ECO stage times the flow's SDC, which is the functional mode. The
# worst shift endpoints are receive inputs, which read about 4.5 ps less
# hold in shift than in func at FF (u_member2/u_framer/receive_data[67] on
# the base release: +7.7 ps in func, +3.3 ps in shift), so a 10 ps request
# gives them about 5.5 ps before routing. Shift must therefore not fall
# below the base release's +3.0 ps.
[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.003
