{
  "top": "fdb_cache",
  "files": [
    "rtl/fdb_pkg.sv",
    "rtl/fdb_clock_gate.sv",
    "rtl/fdb_reset_sync.sv",
    "rtl/fdb_sync_bit.sv",
    "rtl/fdb_ring_node.sv",
    "rtl/fdb_sram_64x256.sv",
    "rtl/fdb_cache.sv",
    "rtl/fdb_cache_counters.sv",
    "rtl/fdb_cache_install.sv",
    "rtl/fdb_cache_inval.sv",
    "rtl/fdb_cache_issue.sv",
    "rtl/fdb_cache_lane.sv",
    "rtl/fdb_cache_mcam.sv",
    "rtl/fdb_cache_queue.sv",
    "rtl/fdb_cache_table.sv"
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
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "fdb_tb",
    "files": [
      "rtl/fdb_home_pkg.sv",
      "rtl/fdb_sram_256x128.sv",
      "rtl/fdb_sram_256x64.sv",
      "rtl/fdb_home.sv",
      "rtl/fdb_home_counters.sv",
      "rtl/fdb_home_fifo.sv",
      "rtl/fdb_home_host.sv",
      "rtl/fdb_home_inv_queue.sv",
      "rtl/fdb_home_learn_age.sv",
      "rtl/fdb_home_notify_queue.sv",
      "rtl/fdb_home_secded_decode.sv",
      "rtl/fdb_home_secded_encode.sv",
      "rtl/fdb_home_shard.sv",
      "rtl/fdb_home_stream_in.sv",
      "rtl/fdb_home_stream_out.sv",
      "rtl/fdb_home_sweep.sv",
      "rtl/fdb_home_write_buffer.sv",
      "rtl/fdb_top.sv",
      "rtl/fdb_top_destination.sv",
      "rtl/fdb_top_fill_network.sv",
      "rtl/fdb_top_invalidate_network.sv",
      "rtl/fdb_top_request_network.sv",
      "rtl/fdb_top_round_robin.sv",
      "rtl/fdb_top_source.sv",
      "tb/fdb_model_pkg.sv",
      "tb/fdb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=learn",
      "+test=aging",
      "+test=host",
      "+test=ring",
      "+test=ecc",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flush_moves",
      "+test=aging_load_learns"
    ],
    "instance": "dut.u_cache0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/fdb_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fdb_cache.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
