{
  "top": "cec_engine",
  "files": [
    "rtl/cec_clock_gate.sv",
    "rtl/cec_reset_sync.sv",
    "rtl/cec_sram.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/cec_registers.sv",
    "rtl/shot_intake.sv",
    "rtl/decay_table.sv",
    "rtl/grid_router.sv",
    "rtl/charge_bank.sv",
    "rtl/neighborhood_rotator.sv",
    "rtl/offset_predictor.sv",
    "rtl/shot_corrector.sv",
    "rtl/cec_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axi_aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cec_engine_tb",
    "files": [
      "tb/cec_model.sv",
      "tb/cec_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=edges",
      "+test=backpressure",
      "+test=registers",
      "+test=aliasing",
      "+test=decay",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/cec_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shot_interval_cycles",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
