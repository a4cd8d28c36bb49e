{
  "top": "kdtree_builder",
  "files": [
    "rtl/kdt_pkg.sv",
    "rtl/kdt_bank.sv",
    "rtl/kdt_bucket_counters.sv",
    "rtl/kdt_cdc.sv",
    "rtl/kdt_clock_gate.sv",
    "rtl/kdt_conflict_queue.sv",
    "rtl/kdt_emitter.sv",
    "rtl/kdt_ingest.sv",
    "rtl/kdt_prefix_sum.sv",
    "rtl/kdt_regs.sv",
    "rtl/kdt_reset_sync.sv",
    "rtl/kdt_scatter.sv",
    "rtl/kdt_sram_256x64.sv",
    "rtl/kdt_sync.sv",
    "rtl/kdt_tile_ctrl.sv",
    "rtl/kdtree_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kdt_tb",
    "files": [
      "tb/kdt_tb_pkg.sv",
      "tb/kdt_tb_tiles_pkg.sv",
      "tb/kdt_tb_ahb_master.sv",
      "tb/kdt_tb_point_source.sv",
      "tb/kdt_tb_stream_sink.sv",
      "tb/kdt_tb_scoreboard.sv",
      "tb/kdt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=structured",
      "+test=backpressure",
      "+test=idle",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=joint_reset",
      "+test=ahb",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kdt_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
