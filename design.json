{
  "top": "cep_top",
  "files": [
    "rtl/cep_clock_gate.v",
    "rtl/cep_clock_mux.v",
    "rtl/cep_revision_bit.v",
    "rtl/cep_sram_bank.v",
    "rtl/cep_compare_lane.v",
    "rtl/cep_bucket_state.v",
    "rtl/cep_purge.v",
    "rtl/cep_emit_queue.v",
    "rtl/cep_join_node.v",
    "rtl/cep_ingress.v",
    "rtl/cep_egress.v",
    "rtl/cep_cfg.v",
    "rtl/cep_stats.v",
    "rtl/cep_bist.v",
    "rtl/cep_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cep_tb",
    "files": [
      "tb/cep_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=latency",
      "+test=core_reset",
      "+test=config_reset",
      "+test=backpressure",
      "+test=late_tick",
      "+test=time_wrap",
      "+test=bist",
      "+test=registers",
      "+test=patterns"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cep_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cep_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "CEP_REVISION": "8'h07"
  }
}
