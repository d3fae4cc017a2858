{
  "top": "etc_channel",
  "files": [
    "rtl/common/etc_pkg.sv",
    "rtl/common/etc_sync.sv",
    "rtl/common/etc_reset_sync.sv",
    "rtl/common/etc_clock_gate.sv",
    "rtl/channel/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kinross_etc_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/kinross_etc_tb_pkg.sv",
      "tb/etc_tb_edram_channel.sv",
      "tb/etc_tb_axi_master.sv",
      "tb/kinross_etc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hsiao_columns.hex",
      "tests/cases/registers.hex",
      "tests/cases/ordering.hex",
      "tests/cases/ordering_expected.hex",
      "tests/cases/ecc.hex",
      "tests/cases/ecc_expected.hex"
    ],
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=wander +seed=2",
      "+test=order +seed=3",
      "+test=ecc +seed=4",
      "+test=backpressure +seed=5",
      "+test=sparse +seed=6",
      "+test=resets +seed=7",
      "+test=reset_all +seed=8 +verilator+rand+reset+2",
      "+test=refresh +seed=9",
      "+test=credits +seed=10",
      "+test=mixed +seed=11 +verilator+rand+reset+2",
      "+test=resets +seed=12 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/etc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/etc_channel/setup.tcl",
    "sdc": ["constraints/etc_channel.flow.sdc"]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
