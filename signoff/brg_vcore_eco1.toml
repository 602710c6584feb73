include = ["signoff/brg_vcore.limits.toml", "signoff/brg_vcore.power.toml", "signoff/brg_vcore.common.toml"]
design = "$eco/design.json"

[vars]
build = "build/brg_vcore"
eco = "build/brg_vcore_eco1"

[files]
synth = "$eco/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# release 1.0's routed block is the start; the lane polarity cells go into free sites beside it
[frozen]
start = "$build/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the 48 registers of the change join existing leaves of their clocks
except = [
  "u_lane_enc0.l6_invert$_DFFE_PP0P_",
  "u_lane_enc1.l6_invert$_DFFE_PP0P_",
  "u_lane_enc2.l6_invert$_DFFE_PP0P_",
  "u_lane_enc3.l6_invert$_DFFE_PP0P_",
  "u_link_cfg_xfer.dst_data[226]$_DFF_PP0_",
  "u_link_cfg_xfer.dst_data[227]$_DFF_PP0_",
  "u_link_cfg_xfer.dst_data[228]$_DFF_PP0_",
  "u_link_cfg_xfer.dst_data[229]$_DFF_PP0_",
  "u_link_cfg_xfer.hold[226]$_DFF_P_",
  "u_link_cfg_xfer.hold[227]$_DFF_P_",
  "u_link_cfg_xfer.hold[228]$_DFF_P_",
  "u_link_cfg_xfer.hold[229]$_DFF_P_",
  "u_raster.cmd_q[14]$_DFF_PP0_",
  "u_raster.cmd_q[15]$_DFF_PP0_",
  "u_raster.cmd_q[16]$_DFF_PP0_",
  "u_raster.cmd_q[17]$_DFF_PP0_",
  "u_raster.cur[226]$_DFF_PP0_",
  "u_raster.cur[227]$_DFF_PP0_",
  "u_raster.cur[228]$_DFF_PP0_",
  "u_raster.cur[229]$_DFF_PP0_",
  "u_ring_node.cfg[226]$_DFFE_PP0P_",
  "u_ring_node.cfg[227]$_DFFE_PP0P_",
  "u_ring_node.cfg[228]$_DFFE_PP0P_",
  "u_ring_node.cfg[229]$_DFFE_PP0P_",
  "u_tu_pack.frame_l1[24]$_DFF_PP0_",
  "u_tu_pack.frame_l1[25]$_DFF_PP0_",
  "u_tu_pack.frame_l1[26]$_DFF_PP0_",
  "u_tu_pack.frame_l1[27]$_DFF_PP0_",
  "u_tu_pack.frame_l2[24]$_DFF_PP0_",
  "u_tu_pack.frame_l2[25]$_DFF_PP0_",
  "u_tu_pack.frame_l2[26]$_DFF_PP0_",
  "u_tu_pack.frame_l2[27]$_DFF_PP0_",
  "u_tu_pack.frame_l3[24]$_DFF_PP0_",
  "u_tu_pack.frame_l3[25]$_DFF_PP0_",
  "u_tu_pack.frame_l3[26]$_DFF_PP0_",
  "u_tu_pack.frame_l3[27]$_DFF_PP0_",
  "u_tu_pack.frame_l4[24]$_DFF_PP0_",
  "u_tu_pack.frame_l4[25]$_DFF_PP0_",
  "u_tu_pack.frame_l4[26]$_DFF_PP0_",
  "u_tu_pack.frame_l4[27]$_DFF_PP0_",
  "u_tu_pack.frame_l5[24]$_DFF_PP0_",
  "u_tu_pack.frame_l5[25]$_DFF_PP0_",
  "u_tu_pack.frame_l5[26]$_DFF_PP0_",
  "u_tu_pack.frame_l5[27]$_DFF_PP0_",
  "u_tu_pack.sym_invert[0]$_DFF_PP0_",
  "u_tu_pack.sym_invert[1]$_DFF_PP0_",
  "u_tu_pack.sym_invert[2]$_DFF_PP0_",
  "u_tu_pack.sym_invert[3]$_DFF_PP0_",
]
reason = "release 1.1 is an ECO on the routed release 1.0 block: ports, pins, outline and every released cell stay"

# the change: 48 registers, 160 inverting gates, the ring decode, and the buffers of the new and
# changed nets; at most 1% of the released cells, and 2.5% of its nets routed again
[[goal]]
figure = "cells_added"
max = 380

[[goal]]
figure = "nets_rerouted"
max = 1000
