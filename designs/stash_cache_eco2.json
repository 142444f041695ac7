{
  "top": "stash_cache",
  "files": [
    "build/eco2/tree/rtl/masan_pkg.sv",
    "build/eco2/tree/rtl/common/clock_gate.sv",
    "build/eco2/tree/rtl/common/reset_sync.sv",
    "build/eco2/tree/rtl/common/sync_cell.sv",
    "build/eco2/tree/rtl/slice/bank_lookup.sv",
    "build/eco2/tree/rtl/slice/bank_scheduler.sv",
    "build/eco2/tree/rtl/slice/cache_bank.sv",
    "build/eco2/tree/rtl/slice/cache_slice.sv",
    "build/eco2/tree/rtl/slice/data_ram.sv",
    "build/eco2/tree/rtl/slice/eviction_buffer.sv",
    "build/eco2/tree/rtl/slice/fabric_request.sv",
    "build/eco2/tree/rtl/slice/init_walker.sv",
    "build/eco2/tree/rtl/slice/mshr_table.sv",
    "build/eco2/tree/rtl/slice/recency_ram.sv",
    "build/eco2/tree/rtl/slice/recency_unit.sv",
    "build/eco2/tree/rtl/slice/request_queue.sv",
    "build/eco2/tree/rtl/slice/response_queue.sv",
    "build/eco2/tree/rtl/slice/stash_writer.sv",
    "build/eco2/tree/rtl/slice/tag_ram.sv",
    "build/eco2/tree/rtl/top/bank_arbiter.sv",
    "build/eco2/tree/rtl/top/config_registers.sv",
    "build/eco2/tree/rtl/top/config_sync.sv",
    "build/eco2/tree/rtl/top/core_ingress.sv",
    "build/eco2/tree/rtl/top/duel_selector.sv",
    "build/eco2/tree/rtl/top/fabric_chain_stage.sv",
    "build/eco2/tree/rtl/top/fabric_egress.sv",
    "build/eco2/tree/rtl/top/fabric_ingress.sv",
    "build/eco2/tree/rtl/top/fill_stage.sv",
    "build/eco2/tree/rtl/top/init_control.sv",
    "build/eco2/tree/rtl/top/late_select.sv",
    "build/eco2/tree/rtl/top/masked_any.sv",
    "build/eco2/tree/rtl/top/one_hot_select.sv",
    "build/eco2/tree/rtl/top/ordered_winner.sv",
    "build/eco2/tree/rtl/top/request_lane.sv",
    "build/eco2/tree/rtl/top/response_return.sv",
    "build/eco2/tree/rtl/top/ring_node.sv",
    "build/eco2/tree/rtl/top/send_track.sv",
    "build/eco2/tree/rtl/top/slice_hash.sv",
    "build/eco2/tree/rtl/top/stash_arbiter.sv",
    "build/eco2/tree/rtl/top/stash_cache.sv",
    "build/eco2/tree/rtl/top/stash_done_gather.sv",
    "build/eco2/tree/rtl/top/stash_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "stash_cache_tb",
    "files": [
      "build/eco2/tree/tb/stash_cache_model.sv",
      "build/eco2/tree/tb/stash_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=one_set +seed=1",
      "+test=collisions +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=review +seed=1",
      "+test=replacement +seed=1 +recency_fault=700,5000",
      "+test=protocol +seed=1",
      "+test=banks +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/tree/tb/stash_cache_model.sv",
  "macros": [
    "cache_slice",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stash_cache/config.mk",
    "sdc": [
      "constraints/stash_cache_func.sdc",
      "constraints/stash_cache_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
