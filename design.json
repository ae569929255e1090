{
  "top": "dsv_guard",
  "files": [
    "rtl/allow_bank.v",
    "rtl/allow_list.v",
    "rtl/beat_pipe.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/cookie_hash.v",
    "rtl/dns_parser.v",
    "rtl/dsv_guard.v",
    "rtl/ingress.v",
    "rtl/mbist.v",
    "rtl/occ.v",
    "rtl/reg_block.v",
    "rtl/reg_ring.v",
    "rtl/reply_builder.v",
    "rtl/ring_node.v",
    "rtl/rst_sync.v",
    "rtl/siphash_stage.v",
    "rtl/sram_2p_64x64.v",
    "rtl/sram_sp_256x128.v",
    "rtl/sram_sp_64x256.v",
    "rtl/stream_buffer.v",
    "rtl/sync_2ff.v",
    "rtl/verdict_ctrl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsv_guard_tb",
    "files": [
      "tb/dsv_tb_pkg.sv",
      "tb/dsv_guard_tb.sv"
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
      "+test=workload",
      "+test=latency",
      "+test=forged",
      "+test=cases",
      "+test=resets",
      "+test=bist",
      "+test=bist_stuck +stuck_fakeram_256x128=77 +stuck_fakeregfile_64x64=13",
      "+test=bist_stuck +stuck_fakeram7_64x256=200",
      "+test=registers +refusal",
      "+test=allowlist",
      "+test=backpressure",
      "+test=frames"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsv_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hash_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
