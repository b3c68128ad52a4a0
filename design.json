{
  "top": "dinajpur_fxi",
  "files": [
    "rtl/fxi_sync.sv",
    "rtl/fxi_reset_sync.sv",
    "rtl/fxi_clock_gate.sv",
    "rtl/fxi_clock_mux.sv",
    "rtl/fxi_core_reset.sv",
    "rtl/fxi_crc16.sv",
    "rtl/fxi_regfile_128x64.sv",
    "rtl/fxi_table_64x28.sv",
    "rtl/fxi_rule_bank.sv",
    "rtl/fxi_corrupt.sv",
    "rtl/fxi_framer.sv",
    "rtl/fxi_delay_line.sv",
    "rtl/fxi_member_regs.sv",
    "rtl/fxi_member.sv",
    "rtl/fxi_skew_monitor.sv",
    "rtl/fxi_mgmt_regs.sv",
    "rtl/fxi_reg_bridge.sv",
    "rtl/fxi_core_regs.sv",
    "rtl/dinajpur_fxi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 9.412,
      "target_ns": 9.412
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dinajpur_fxi_tb",
    "files": [
      "views/fxi_pll_sim_pkg.sv",
      "model/fxi_model_pkg.sv",
      "tb/fxi_tb_pkg.sv",
      "tb/fxi_bench_pkg.sv",
      "tb/fxi_tb_if.sv",
      "tb/dinajpur_fxi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lock",
      "+test=multiframe",
      "+test=rules",
      "+test=delay",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=lock_dip",
      "+test=registers",
      "+test=core_reset_phase",
      "+test=mgmt_reset_phase",
      "+test=low_divider"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fxi_model_pkg.sv",
  "macros": [
    "fxi_pll",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_delivered_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
