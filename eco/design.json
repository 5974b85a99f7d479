{
  "top": "cep_top",
  "files": [
    "build/eco/sources/rtl/cep_clock_gate.v",
    "build/eco/sources/rtl/cep_clock_mux.v",
    "build/eco/sources/rtl/cep_revision_bit.v",
    "build/eco/sources/rtl/cep_sram_bank.v",
    "build/eco/sources/rtl/cep_compare_lane.v",
    "build/eco/sources/rtl/cep_bucket_state.v",
    "build/eco/sources/rtl/cep_purge.v",
    "build/eco/sources/rtl/cep_emit_queue.v",
    "build/eco/sources/rtl/cep_join_node.v",
    "build/eco/sources/rtl/cep_ingress.v",
    "build/eco/sources/rtl/cep_egress.v",
    "build/eco/sources/rtl/cep_cfg.v",
    "build/eco/sources/rtl/cep_stats.v",
    "build/eco/sources/rtl/cep_bist.v",
    "build/eco/sources/rtl/cep_top.v"
  ],
  "inc": [
    "build/eco/sources/rtl"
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
      "build/eco/sources/tb/cep_tb.sv"
    ],
    "inc": [
      "build/eco/sources/tb"
    ],
    "data": [
      "build/eco/sources/tests/cases"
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
  "model": "build/eco/sources/model/cep_model.py",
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
  }
}
