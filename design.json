{
  "top": "skinkor_oam",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/timestamp_unit.sv",
    "rtl/rx_extractor.sv",
    "rtl/event_queue.sv",
    "rtl/context_bank.sv",
    "rtl/tx_scheduler.sv",
    "rtl/insert_buffer.sv",
    "rtl/tx_inserter.sv",
    "rtl/result_path.sv",
    "rtl/ring_node.sv",
    "rtl/skinkor_oam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "half_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "tod_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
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
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tod_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skinkor_oam_tb",
    "files": [
      "tb/skinkor_oam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/stats_case.txt",
      "tests/cases/count_case.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=queue",
      "+test=results",
      "+test=reset_core",
      "+test=reset_half",
      "+test=reset_tod",
      "+test=reset_ring",
      "+test=tod",
      "+test=review_a",
      "+test=review_b",
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/skinkor_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/skinkor_oam.sdc"
    ]
  },
  "goal": {
    "figure": "updates_per_bank_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
