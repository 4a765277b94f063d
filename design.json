{
  "top": "tarazed_eoc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/eoc_unit.sv",
    "rtl/round_robin_4.sv",
    "rtl/eoc_arbiter.sv",
    "rtl/bin_sorter.sv",
    "rtl/eoc_partition.sv",
    "rtl/ts_counter.sv",
    "rtl/ts_sync.sv",
    "rtl/stream_rx.sv",
    "rtl/hit_merge.sv",
    "rtl/frame_packer.sv",
    "rtl/frame_fifo.sv",
    "rtl/rate_counters.sv",
    "rtl/axil_regs.sv",
    "rtl/tarazed_eoc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "ts_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tarazed_eoc_tb",
    "files": [
      "model/eoc_model_pkg.sv",
      "model/eoc_stream_model_pkg.sv",
      "tb/tarazed_eoc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=overload +seed=1",
      "+test=idle",
      "+test=resets,cases",
      "+test=config",
      "+test=backpressure",
      "+test=tot",
      "+test=bursts",
      "+test=regs",
      "+test=counters",
      "+test=review",
      "+test=stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eoc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "eoc_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tarazed_eoc/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
