{
  "top": "coronet_ce",
  "files": [
    "rtl/ce_pkg.sv",
    "rtl/ce_async_fifo.sv",
    "rtl/ce_commit.sv",
    "rtl/ce_config.sv",
    "rtl/ce_conn_table.sv",
    "rtl/ce_cp_bridge.sv",
    "rtl/ce_cpout_arbiter.sv",
    "rtl/ce_desc_fifo.sv",
    "rtl/ce_icg.sv",
    "rtl/ce_id_alloc.sv",
    "rtl/ce_issue.sv",
    "rtl/ce_path_select.sv",
    "rtl/ce_pending_table.sv",
    "rtl/ce_plru.sv",
    "rtl/ce_prefix_or.sv",
    "rtl/ce_request_input.sv",
    "rtl/ce_reset_sync.sv",
    "rtl/ce_revision.sv",
    "rtl/ce_route_cache.sv",
    "rtl/ce_seq_split.sv",
    "rtl/ce_sram_256x128.sv",
    "rtl/ce_sram_256x32.sv",
    "rtl/ce_sram_256x64.sv",
    "rtl/ce_sync.sv",
    "rtl/ce_update_engine.sv",
    "rtl/coronet_ce.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_cp",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coronet_ce_tb",
    "files": [
      "tb/ce_ref_model.sv",
      "tb/coronet_ce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=misses,give_up_race",
      "+test=races",
      "+test=wrap",
      "+test=backpressure",
      "+test=core_reset,core_reset_entry,cfg_data_reset",
      "+test=cp_reset,cp_reset_entry",
      "+test=both_resets,reset_crossings",
      "+test=config",
      "+test=ids",
      "+test=paths"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ce_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/coronet_ce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}