# design
set design brg_vcore
set site CoreSite
set site_width 0.48
set row_height 3.78
set clock_ports {lclk dsi_byteclk rclk}
# Liberty's fanout limit, which binds clock nets too
set max_fanout 8

# floorplan
set utilization 0.52
set aspect 1.6
set core_margin_x 10.08
set core_margin_y 11.34

set macro_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_count 8
# the channels and the column gap are sized from the nets that cross them in the router's guides
set macro_channel 116.0
set macro_bank_gap 20.0
set macro_column_gap 80.0
set macro_halo_x 4.8
# the channel keeps nine rows of cells in its middle; the rest leaves the SRAM pin edges and their
# pin access free of cell pins, and the tie cells beside them within tie_reach of their pins
set macro_halo_y 39.62
set tie_cells {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
# tied SRAM pins that share a tie cell lie within this span of the first, in um; the tie cell stands
# a halo away from the pins, so the span leaves the rest of tie_reach
set tie_span 20.0
# every load of a shared tie net lies within this distance of its tie cell once placed, in um
set tie_reach 60.0

set pin_layer_side Metal3
set pin_layer_north Metal2
# west and east at the pitch of the neighbouring PHY's pins
set pin_pitch_west 5.04
set pin_pitch_east 2.52
set pin_pitch_north 20.16

# routing layers; global routes start on Metal2, and Metal1 serves pin access
set signal_layer_bottom Metal1
set signal_layer_route_bottom Metal2
set signal_layer_top Metal5
set clock_trunk_bottom Metal4
set clock_trunk_top Metal5
set clock_trunk_rule clock_trunk

# power grid
set rail_width 0.44
set strap_m5_width 2.0
# a whole number of row pairs, so both nets' straps stay clear of the rails
set strap_m5_pitch 60.48
set strap_tm1_width 4.0
set strap_tm1_pitch 50.0
set macro_m5_width 2.0
set macro_m5_pitch 20.0

# scan
# chains in this order: scan_in[0..3] on lclk, [4..6] on dsi_byteclk, [7] on rclk
set scan_chains_plan {lclk 4 dsi_byteclk 3 rclk 1}
set scan_chain_limit 820
set scan_enable_port scan_en
set scan_out_buffer sg13g2_buf_2
# scan_en tree, leaf level first; the last entry serves the levels above. The top levels
# span the die, so they drive fewer loads to keep their wires short
set scan_enable_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_fanouts {8 8 8 4}
set scan_enable_root_buffer sg13g2_buf_16
set scan_enable_inverter sg13g2_inv_4
# widest leaf group, width plus height in um
set scan_enable_leaf_span 120

# placement
# At 0.6 the smaller netlist gathered round the middle of the array, and the routes from the
# channels to the bands above and below overflowed the column gap; at 0.5 the cells reach the corners again
set place_density 0.50
# the packer's last stage, placed below the east band and this far from the array's corner, in um
set sym_registers {u_tu_pack.sym_* u_tu_pack.tps_cnt u_tu_pack.bs_cnt u_tu_pack.lane_en}
set sym_region_keep_off 15.12
# the region also reaches this far up the east band, beside the array, in um
set sym_region_rise 80.0
set report_paths 10

# clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_gate_sinks 5
set clock_gate_buffer sg13g2_buf_4
# an SRAM clock pin takes a trunk buffer on the last trunk level and a leaf buffer at the pin
set macro_clock_buffers {sg13g2_buf_16 sg13g2_buf_8}
# grid of the search for the way around the macros, in um
set macro_clock_grid 10.0
# a tree cell whose way to its driver round the macros is this much longer than to another driver of
# its level changes driver, in um
set macro_clock_detour 100.0
set insertion_delay_max 2.7
set clock_slew_target 0.23
set hold_margin 0.1
# setup slack aimed at by the repairs, in ns
set setup_margin 0.6

# routing
set route_adjustment 0.3
# Metal4 and Metal5 hold no cell pins, so the router keeps less of them in hand for detailed routing
set route_adjustment_upper 0.15
# slew limit from global routing on, with the flow's nominal extraction; the slow corner's wider RC
# took detoured nets from 0.91 to 1.12 ns at sign-off
set data_slew_target 0.85
# percent of the slew and capacitance limits kept in hand at global route for the detailed routes
set repair_margin 20
# rounds in which cells leave the gcells that the last global route leaves over capacity
set congestion_rounds 3
# hold slack in ns on the extracted detailed routes. The sign-off's fast corner, on its own extraction
# at min RC, put the gated capture trees of the configuration crossing up to 0.12 ns later than the
# flow's nominal one, and six scan inputs missed hold by up to 22 ps at a margin of 0.08
set routed_hold_margin 0.15
# keep-out on the trunk layers along the long SRAM edges while routing, in um
set trunk_edge_keep_out 0.56
# a trunk's via stack stands this far outside an SRAM, in um, clear of that keep-out by the trunk spacing
set trunk_approach_stack 1.3
# trunk wire below Metal4 up to this length is a way into a pin, in um
set trunk_access_length 2.0
# keep-out around a tapered trunk piece while its net is routed again, in um, and the rounds of that repair
set trunk_taper_keep_out 0.5
set trunk_taper_rounds 6
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
