{
  "top": "rxe_cluster",
  "files": [
    "rtl/rxe_pkg.sv",
    "rtl/lib/rxe_clock_gate.sv",
    "rtl/lib/rxe_sram_256x32.sv",
    "rtl/lib/rxe_sram_256x64.sv",
    "rtl/lib/rxe_sram_64x256.sv",
    "rtl/engine/rxe_byte_select.sv",
    "rtl/engine/rxe_class_read.sv",
    "rtl/engine/rxe_context.sv",
    "rtl/engine/rxe_engine.sv",
    "rtl/engine/rxe_engine_config.sv",
    "rtl/engine/rxe_event_build.sv",
    "rtl/engine/rxe_head_step.sv",
    "rtl/engine/rxe_ingress_fifo.sv",
    "rtl/engine/rxe_result_fifo.sv",
    "rtl/engine/rxe_tail_array.sv",
    "rtl/lib/rxe_sync.sv",
    "rtl/lib/rxe_reset_sync.sv",
    "rtl/cluster/rxe_apb_bridge.sv",
    "rtl/cluster/rxe_cluster.sv",
    "rtl/cluster/rxe_config_bus.sv",
    "rtl/cluster/rxe_event_arbiter.sv",
    "rtl/cluster/rxe_event_slice.sv",
    "rtl/cluster/rxe_ingress.sv",
    "rtl/cluster/rxe_reset_control.sv",
    "rtl/cluster/rxe_spine_stage.sv",
    "rtl/cluster/rxe_stat_counter.sv",
    "rtl/cluster/rxe_statistics.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_cluster_tb",
    "files": [
      "tb/rxe_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=reset_core +reset_ingress",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=swap +evt_stall=50",
      "+test=halt",
      "+test=counters",
      "+test=backpressure +evt_stall=50",
      "+test=random +evt_stall=20 +blind=10",
      "+test=latency",
      "+test=backref"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxe_model.py",
  "macros": [
    "rxe_engine",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/rxe_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
