{
  "top": "eoc_partition",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/eoc_unit.sv",
    "rtl/round_robin_4.sv",
    "rtl/eoc_arbiter.sv",
    "rtl/bin_sorter.sv",
    "rtl/eoc_partition.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 8.696, "target_ns": 8.696}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "eoc_partition_tb",
    "files": ["model/eoc_model_pkg.sv", "tb/eoc_partition_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=rate",
      "+test=latency",
      "+test=capacity",
      "+test=backpressure",
      "+test=bursts",
      "+test=sparse",
      "+test=tot",
      "+test=config",
      "+test=edges",
      "+test=reset",
      "+test=start_far",
      "+test=buffer"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eoc_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/eoc_partition/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
