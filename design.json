{
  "top": "alrakis_tha",
  "files": [
    "rtl/tha_pkg.sv",
    "rtl/tha_clock_gate.sv",
    "rtl/tha_clock_mux.sv",
    "rtl/tha_sync.sv",
    "rtl/tha_reset_sync.sv",
    "rtl/tha_sram_512x32.sv",
    "rtl/tha_sram_256x32.sv",
    "rtl/tha_fifo_clear.sv",
    "rtl/tha_async_fifo.sv",
    "rtl/tha_context.sv",
    "rtl/tha_arbiter.sv",
    "rtl/tha_bank.sv",
    "rtl/tha_crossbar.sv",
    "rtl/tha_lane.sv",
    "rtl/tha_lane_pair.sv",
    "rtl/tha_config.sv",
    "rtl/tha_index.sv",
    "rtl/tha_link_head.sv",
    "rtl/tha_packer.sv",
    "rtl/tha_window.sv",
    "rtl/tha_ingest.sv",
    "rtl/tha_link_rx.sv",
    "rtl/tha_link_ingest.sv",
    "rtl/tha_lookup.sv",
    "rtl/tha_result_queue.sv",
    "rtl/tha_merge.sv",
    "rtl/tha_query_queue.sv",
    "rtl/tha_resolver.sv",
    "rtl/tha_result_fifos.sv",
    "rtl/tha_result_out.sv",
    "rtl/alrakis_tha.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.615, "target_ns": 9.615},
    {"port": "clk_fe", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_ro", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_scan", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fe_n", "active": "low", "sync": false},
    {"port": "rst_ro_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "alrakis_tha_tb",
    "files": ["tb/tha_model.sv", "tb/alrakis_tha_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=reset_fe", "+test=reset_core", "+test=reset_ro", "+test=links", "+test=ring", "+test=queue_full", "+test=wrap", "+test=ties", "+test=inclusive_cut", "+test=reset_overlap"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tha_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": null, "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_queries_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
