{
  "top": "trk",
  "files": [
    "rtl/trk_sync.v",
    "rtl/trk_reset_sync.v",
    "rtl/trk_clock_gate.v",
    "rtl/trk_sram_512x16.v",
    "rtl/trk_sram_256x64.v",
    "rtl/trk_handshake_req.v",
    "rtl/trk_handshake_rsp.v",
    "rtl/trk_event_send.v",
    "rtl/trk_event_receive.v",
    "rtl/trk_delay_buffer.v",
    "rtl/trk_passthrough.v",
    "rtl/trk_tap_slice.v",
    "rtl/trk_equalizer.v",
    "rtl/trk_divider.v",
    "rtl/trk_correlator.v",
    "rtl/trk_coef_store.v",
    "rtl/trk_mbist.v",
    "rtl/trk_ahb_regs.v",
    "rtl/trk_sample_regs.v",
    "rtl/trk_tap.v",
    "rtl/trk.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "sample_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "sample_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "trk_tb",
    "files": ["model/trk_model.sv", "tb/trk_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=convergence", "+test=tags", "+test=ahb",
                 "+test=store", "+test=bist", "+test=busy", "+test=setchange", "+test=resets"]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model.sv",
  "macros": ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/trk_func.sdc"]},
  "goal": {"figure": "bench_throughput_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
