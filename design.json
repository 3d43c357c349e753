{
  "top": "galago_ivtc",
  "files": [
    "rtl/galago_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/stream_in.sv",
    "rtl/line_store.sv",
    "rtl/comb_metric.sv",
    "rtl/mcd_accumulator.sv",
    "rtl/mcd_min_tree.sv",
    "rtl/mcd_search.sv",
    "rtl/region_stats.sv",
    "rtl/cadence_matcher.sv",
    "rtl/weave_map.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/ring_node.sv",
    "rtl/galago_ivtc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.35, "target_ns": 12.35},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "galago_tb",
    "files": ["tb/galago_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset +verilator+rand+reset+2",
      "+test=ring_reset +verilator+rand+reset+2",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=ring",
      "+test=backpressure",
      "+test=errors",
      "+test=status",
      "+test=drain",
      "+test=commits",
      "+test=narrow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/galago_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
