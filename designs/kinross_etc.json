{
  "top": "kinross_etc",
  "files": [
    "rtl/common/etc_pkg.sv",
    "rtl/common/etc_sync.sv",
    "rtl/common/etc_reset_sync.sv",
    "rtl/common/etc_clock_gate.sv",
    "rtl/channel/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk0", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk1", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk2", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk3", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "csr_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kinross_etc_tb",
    "files": [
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
  "macros": ["etc_channel", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/kinross_etc/setup.tcl",
    "sdc": ["constraints/kinross_etc.flow.sdc"]
  },
  "goal": {"figure": "bench_read_vectors_per_kcycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
