{
  "top": "goshen_mtt",
  "files": [
    "rtl/mtt_pkg.sv",
    "rtl/mtt_slice_pkg.sv",
    "rtl/mtt_clock_gate.sv",
    "rtl/mtt_sram_256x128.sv",
    "rtl/mtt_sram_256x64.sv",
    "rtl/mtt_sram_64x256.sv",
    "rtl/mtt_slice_clear.sv",
    "rtl/mtt_slice_update.sv",
    "rtl/mtt_slice_issue.sv",
    "rtl/mtt_slice_context.sv",
    "rtl/mtt_slice_region.sv",
    "rtl/mtt_slice_level1.sv",
    "rtl/mtt_slice_run.sv",
    "rtl/mtt_slice_address.sv",
    "rtl/mtt_slice_validity.sv",
    "rtl/mtt_slice_splitter.sv",
    "rtl/mtt_slice_queue.sv",
    "rtl/mtt_slice_events.sv",
    "rtl/mtt_slice.sv",
    "rtl/mtt_sync.sv",
    "rtl/mtt_reset_sync.sv",
    "rtl/mtt_reset_state.sv",
    "rtl/mtt_port_flop.sv",
    "rtl/mtt_key_hash.sv",
    "rtl/mtt_round_robin.sv",
    "rtl/mtt_req_skid.sv",
    "rtl/mtt_req_arbiter.sv",
    "rtl/mtt_landing_fifo.sv",
    "rtl/mtt_bst_arbiter.sv",
    "rtl/mtt_bst_skid.sv",
    "rtl/mtt_upd_dist.sv",
    "rtl/mtt_event_counter.sv",
    "rtl/mtt_upd_track.sv",
    "rtl/mtt_core_regs.sv",
    "rtl/mtt_apb.sv",
    "rtl/mtt_reset_ctrl.sv",
    "rtl/goshen_mtt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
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
    "top": "goshen_mtt_tb",
    "files": [
      "model/mtt_model_pkg.sv",
      "tb/goshen_mtt_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=uniform",
      "+test=errors",
      "+test=split",
      "+test=updates",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=validity",
      "+test=powerup",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mtt_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "mtt_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/goshen_mtt.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bursts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
