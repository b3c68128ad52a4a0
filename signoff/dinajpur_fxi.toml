include = ["signoff/dinajpur_fxi.limits.toml", "signoff/dinajpur_fxi.power.toml", "signoff/dinajpur_fxi.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dinajpur_fxi/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dinajpur_fxi/final/6_final.odb"
gds = "build/flow/results/asap7/dinajpur_fxi/final/6_final.gds"

# EXTRA RUNS
# design.json holds the twelve runs that sign-off allows, so the run of SPACING writes in traffic
# counts here for coverage and mutants, and our own RTL build runs it with the memory clock check.
[[extra_bench]]
top = "dinajpur_fxi_tb"
files = ["views/fxi_pll_sim_pkg.sv", "model/fxi_model_pkg.sv", "tb/fxi_tb_pkg.sv", "tb/fxi_bench_pkg.sv",
         "tb/fxi_tb_if.sv", "tb/dinajpur_fxi_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=spacing_writes"]
