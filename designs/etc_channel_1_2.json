{
  "top": "etc_channel",
  "files": [
    "build/eco2/src/tree/rtl/common/etc_pkg.sv",
    "build/eco2/src/tree/rtl/common/etc_sync.sv",
    "build/eco2/src/tree/rtl/common/etc_reset_sync.sv",
    "build/eco2/src/tree/rtl/channel/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kinross_etc_tb",
    "files": [
      "build/eco2/src/tree/rtl/top/*.sv",
      "build/eco2/src/tree/rtl/models/ICGx1_ASAP7_75t_R.sv",
      "build/eco2/src/tree/tb/kinross_etc_tb_pkg.sv",
      "build/eco2/src/tree/tb/etc_tb_edram_channel.sv",
      "build/eco2/src/tree/tb/etc_tb_axi_master.sv",
      "build/eco2/src/tree/tb/kinross_etc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tree/tests/cases/hsiao_columns.hex",
      "build/eco2/src/tree/tests/cases/registers.hex",
      "build/eco2/src/tree/tests/cases/ordering.hex",
      "build/eco2/src/tree/tests/cases/ordering_expected.hex",
      "build/eco2/src/tree/tests/cases/ecc.hex",
      "build/eco2/src/tree/tests/cases/ecc_expected.hex"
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
  "model": "build/eco2/src/tree/model/etc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/etc_channel/setup.tcl",
    "sdc": [
      "eco/constraints/etc_channel.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}