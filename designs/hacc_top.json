{
  "top": "hacc_top",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hacc_top_tb",
    "files": ["tb/hacc_tb_pkg.sv", "tb/hacc_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=backpressure", "+test=core_reset+core_reset_short+stale_ack", "+test=ahb_reset+long_hresetn",
                 "+test=shift_table+frame_advance+stale_table", "+test=clear_window+echo", "+test=cadence+report_reset",
                 "+test=ahb", "+test=decay+confidence", "+test=confidence_window", "+test=reset_edges+start_reset_edge",
                 "+test=late_table+switch_edges+table_after_reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hacc_model.py",
  "macros": ["hacc_slice", "zone_readout", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": null},
  "goal": {"figure": "bench_merge_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
