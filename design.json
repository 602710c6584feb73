{
  "top": "brg_vcore",
  "files": [
    "rtl/brg_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/rst_sync.sv",
    "rtl/xing_reset.sv",
    "rtl/icg.sv",
    "rtl/evt_count.sv",
    "rtl/lane_align.sv",
    "rtl/lane_merge.sv",
    "rtl/pkt_ecc.sv",
    "rtl/pkt_ecc_fix.sv",
    "rtl/pkt_crc.sv",
    "rtl/pkt_parse.sv",
    "rtl/rb_write.sv",
    "rtl/rec_fifo.sv",
    "rtl/rb_mem.sv",
    "rtl/rb_read.sv",
    "rtl/raster.sv",
    "rtl/tu_pack.sv",
    "rtl/lane_enc.sv",
    "rtl/ring_node.sv",
    "rtl/mbist.sv",
    "rtl/brg_vcore.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lclk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "dsi_byteclk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "rclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_link_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_dsi_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "brg_vcore_tb",
    "files": ["tb/edp_monitor.sv", "tb/window_checks.sv", "tb/brg_vcore_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 18,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=wuxga2", "+test=one_lane", "+test=errors", "+test=flow",
                 "+test=ppm +then=fill", "+test=linkup", "+test=rst_dsi", "+test=rst_link", "+test=rst_ring",
                 "+test=window +then=discard", "+test=polarity"]
  },
  "spec": "doc/interface.rst",
  "model": "model/brg_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/brg_vcore_func.sdc"]},
  "goal": {"figure": "bench_underflows", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
