{
  "top": "manor_tp",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/queue_sram.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sync_2ff_noreset.sv",
    "rtl/lib/trim_sram.sv",
    "rtl/tile/manor_tile.sv",
    "rtl/tile/tile_close.sv",
    "rtl/tile/tile_close_digit.sv",
    "rtl/tile/tile_cluster.sv",
    "rtl/tile/tile_cluster_adder.sv",
    "rtl/tile/tile_cluster_compress.sv",
    "rtl/tile/tile_cluster_queue.sv",
    "rtl/tile/tile_cluster_slot.sv",
    "rtl/tile/tile_cluster_sum.sv",
    "rtl/tile/tile_correct.sv",
    "rtl/tile/tile_front.sv",
    "rtl/tile/tile_reorder.sv",
    "rtl/tile/tile_status.sv",
    "rtl/tile/tile_status_counter.sv",
    "rtl/top/manor_tp.sv",
    "rtl/top/tp_ahb.sv",
    "rtl/top/tp_config.sv",
    "rtl/top/tp_mbist.sv",
    "rtl/top/tp_mbist_engine.sv",
    "rtl/top/tp_merge.sv",
    "rtl/top/tp_merge_compare.sv",
    "rtl/top/tp_merge_node.sv",
    "rtl/top/tp_queue.sv",
    "rtl/top/tp_region.sv",
    "rtl/top/tp_time.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "manor_tp_tb",
    "files": [
      "tb/manor_model.sv",
      "tb/manor_scoreboard.sv",
      "tb/manor_traffic.sv",
      "tb/ahb_master.sv",
      "tb/manor_tp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke,order",
      "+test=throughput",
      "+test=virus",
      "+test=bridges",
      "+test=backpressure",
      "+test=ahb,mbist",
      "+test=reset_core +seed=3",
      "+test=reset_fabric +seed=4",
      "+test=reset_both +seed=7",
      "+test=aging,queue_wait,reorder_room,lone_flush",
      "+test=reset_pending +seed=1",
      "+test=reset_pending +seed=20"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/manor_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "manor_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top/manor_tp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
