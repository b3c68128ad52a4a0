include = ["signoff/dinajpur_fxi.limits.toml", "signoff/dinajpur_fxi.power.toml", "signoff/dinajpur_fxi.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dinajpur_fxi/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dinajpur_fxi/final/6_final.odb"
gds = "build/flow/results/asap7/dinajpur_fxi/final/6_final.gds"
