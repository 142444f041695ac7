{
  "top": "cache_slice",
  "files": [
    "rtl/masan_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/slice/bank_lookup.sv",
    "rtl/slice/bank_scheduler.sv",
    "rtl/slice/cache_bank.sv",
    "rtl/slice/cache_slice.sv",
    "rtl/slice/data_ram.sv",
    "rtl/slice/eviction_buffer.sv",
    "rtl/slice/fabric_request.sv",
    "rtl/slice/init_walker.sv",
    "rtl/slice/mshr_table.sv",
    "rtl/slice/recency_ram.sv",
    "rtl/slice/recency_unit.sv",
    "rtl/slice/request_queue.sv",
    "rtl/slice/response_queue.sv",
    "rtl/slice/stash_writer.sv",
    "rtl/slice/tag_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stash_cache_tb",
    "files": [
      "rtl/top/bank_arbiter.sv",
      "rtl/top/bank_request_stage.sv",
      "rtl/top/config_registers.sv",
      "rtl/top/config_sync.sv",
      "rtl/top/core_ingress.sv",
      "rtl/top/core_lane.sv",
      "rtl/top/duel_selector.sv",
      "rtl/top/fabric_chain_stage.sv",
      "rtl/top/fabric_egress.sv",
      "rtl/top/fabric_ingress.sv",
      "rtl/top/fill_stage.sv",
      "rtl/top/init_control.sv",
      "rtl/top/late_select.sv",
      "rtl/top/masked_any.sv",
      "rtl/top/one_hot_select.sv",
      "rtl/top/ordered_winner.sv",
      "rtl/top/request_lane.sv",
      "rtl/top/request_relay.sv",
      "rtl/top/response_arbiter.sv",
      "rtl/top/response_merge.sv",
      "rtl/top/response_send.sv",
      "rtl/top/ring_node.sv",
      "rtl/top/send_track.sv",
      "rtl/top/residue_slice.sv",
      "rtl/top/line_residues.sv",
      "rtl/top/slice_hash.sv",
      "rtl/top/stash_arbiter.sv",
      "rtl/top/stash_cache.sv",
      "rtl/top/stash_done_gather.sv",
      "rtl/top/stash_ingress.sv",
      "tb/stash_cache_model.sv",
      "tb/stash_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
  "model": "tb/stash_cache_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cache_slice/config.mk",
    "sdc": [
      "constraints/cache_slice_func.sdc",
      "constraints/cache_slice_shift.sdc"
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
