# the shift mode sets scan_shift before it reads this file
if {![info exists scan_shift]} {
  set scan_shift 0
}

# clocks
if {$scan_shift} {
  set period {lclk 50.0 dsi_byteclk 50.0 rclk 50.0}
} else {
  set period {lclk 7.407 dsi_byteclk 13.333 rclk 40.0}
}
create_clock -name lclk -period [dict get $period lclk] [get_ports lclk]
create_clock -name dsi_byteclk -period [dict get $period dsi_byteclk] [get_ports dsi_byteclk]
create_clock -name rclk -period [dict get $period rclk] [get_ports rclk]

set_clock_uncertainty -setup 0.22 [get_clocks lclk]
set_clock_uncertainty -setup 0.40 [get_clocks dsi_byteclk]
set_clock_uncertainty -setup 1.2 [get_clocks rclk]
set_clock_uncertainty -hold 0.05 [get_clocks {lclk dsi_byteclk rclk}]

# variation and aging
# late cells carry 5% OCV and 6% aging; early delays get no aging credit
set_timing_derate -late -cell_delay 1.113
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# electrical limits
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [get_clocks {lclk dsi_byteclk rclk}]
set_max_fanout 8 [current_design]

# port drivers and loads; the PHY edges have stronger drivers and lighter loads in functional mode only
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports *]
if {!$scan_shift} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports ppi_*]
  set_load 0.010 [get_ports {ppi_* edp_*}]
}

# budgets count from the mean clock arrival at the registers; synthesis, which has no tree, may not read the budget script
if {[catch {source /opt/signoff/sdc.tcl} message]} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    error $message
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
}
set link [at_mean_arrival lclk]
set dsi [at_mean_arrival dsi_byteclk]
set ring [at_mean_arrival rclk]

if {!$scan_shift} {
  # dsi ppi, west edge
  set_input_delay {*}$dsi -max 5.3 [get_ports ppi_*]
  set_input_delay {*}$dsi -min 0.0 [get_ports ppi_*]

  # edp lanes, east edge
  set_output_delay {*}$link -max 3.0 [get_ports edp_*]
  set_output_delay {*}$link -min 0.0 [get_ports edp_*]

  # register ring and status, north edge
  set_input_delay {*}$ring -max 20.0 [get_ports ring_in_*]
  set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
  set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_* sts_*}]
  set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_* sts_*}]
} else {
  # the functional inputs are not sampled while scan_en is high, so they are bounded like asynchronous inputs
  set_max_delay 7.4 -ignore_clock_latency -from [get_ports {ppi_* ring_in_*}]
  # no hold check on inputs that nothing samples in shift
  set_false_path -hold -from [get_ports {ppi_* ring_in_*}]
  # the functional outputs are not observed in shift, so only a bound is kept
  set_max_delay 7.4 -ignore_clock_latency -to [get_ports {edp_* ring_out_* sts_*}]
  # no hold check on outputs that nobody samples in shift
  set_false_path -hold -to [get_ports {edp_* ring_out_* sts_*}]
}

# scan access: 40% of the period outside, which is 20 ns in shift
# chains 0 to 3 shift on lclk, 4 to 6 on dsi_byteclk and 7 on rclk, as the layout's chain plan orders them
foreach {clock reference bits} [list lclk $link {0 1 2 3} dsi_byteclk $dsi {4 5 6} rclk $ring {7}] {
  set outside [expr {0.4 * [dict get $period $clock]}]
  set scan_inputs [get_ports [lmap bit $bits {format {scan_in[%d]} $bit}]]
  set scan_outputs [get_ports [lmap bit $bits {format {scan_out[%d]} $bit}]]
  set_input_delay {*}$reference -max $outside $scan_inputs
  set_input_delay {*}$reference -min 0.0 $scan_inputs
  set_output_delay {*}$reference -max $outside $scan_outputs
  set_output_delay {*}$reference -min 0.0 $scan_outputs
  set_input_delay {*}$reference -max $outside -add_delay [get_ports scan_en]
  set_input_delay {*}$reference -min 0.0 -add_delay [get_ports scan_en]
}

# resets
if {$scan_shift} {
  # test_mode bypasses the synchronizers, so the tester drives each reset like a scan input of its own clock
  set_input_delay {*}$link -max 20.0 [get_ports rst_link_n]
  set_input_delay {*}$link -min 0.0 [get_ports rst_link_n]
  set_input_delay {*}$dsi -max 20.0 [get_ports rst_dsi_n]
  set_input_delay {*}$dsi -min 0.0 [get_ports rst_dsi_n]
  set_input_delay {*}$ring -max 20.0 [get_ports rst_ring_n]
  set_input_delay {*}$ring -min 0.0 [get_ports rst_ring_n]
} else {
  # the reset ports are asynchronous and released through rst_sync and xing_reset; bound them to one link period
  set_max_delay 7.4 -ignore_clock_latency -from [get_ports {rst_link_n rst_dsi_n rst_ring_n}]
  # no hold check on an asynchronous reset input
  set_false_path -hold -from [get_ports {rst_link_n rst_dsi_n rst_ring_n}]
}

# rate buffer pointers between dsi_byteclk and lclk
# the write pointer is Gray coded and moves one word at a time into a two-stage synchronizer
set_max_delay 7.4 -ignore_clock_latency -from [get_cells u_rb_write.wr_ptr_gray*] -to [get_cells u_rb_read.u_wr_sync.stage*]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_cells u_rb_write.wr_ptr_gray*] -to [get_cells u_rb_read.u_wr_sync.stage*]
# the release pointer is Gray coded and moves one word at a time into a two-stage synchronizer
set_max_delay 7.4 -ignore_clock_latency -from [get_cells u_rb_read.rel_gray*] -to [get_cells u_rb_write.u_rel_sync.stage*]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_cells u_rb_read.rel_gray*] -to [get_cells u_rb_write.u_rel_sync.stage*]

# line record queue between dsi_byteclk and lclk
# queue write pointer, Gray coded
set_max_delay 7.4 -ignore_clock_latency -from [get_cells u_rec_fifo.wr_gray*] -to [get_cells u_rec_fifo.u_wr_sync.stage*]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_cells u_rec_fifo.wr_gray*] -to [get_cells u_rec_fifo.u_wr_sync.stage*]
# queue read pointer, Gray coded
set_max_delay 7.4 -ignore_clock_latency -from [get_cells u_rec_fifo.rd_gray*] -to [get_cells u_rec_fifo.u_rd_sync.stage*]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_cells u_rec_fifo.rd_gray*] -to [get_cells u_rec_fifo.u_rd_sync.stage*]
# entries are read only between the synchronized pointers, so they are stable when lclk uses them
set_max_delay 7.4 -ignore_clock_latency -from [get_cells u_rec_fifo.entry*] -to [get_clocks lclk]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_cells u_rec_fifo.entry*] -to [get_clocks lclk]

# handshakes between the ring and the other two domains
foreach xfer {u_link_cfg_xfer u_dsi_cfg_xfer u_dsi_snap_xfer u_link_snap_xfer u_dsi_clear_xfer u_link_clear_xfer
              u_mbist_start_xfer u_mbist_result_xfer} {
  # request toggle into its three-stage synchronizer
  set_max_delay 7.4 -ignore_clock_latency -from [get_cells $xfer.req_toggle*] -to [get_cells $xfer.u_req_sync.stage*]
  # no hold check across the asynchronous boundary
  set_false_path -hold -from [get_cells $xfer.req_toggle*] -to [get_cells $xfer.u_req_sync.stage*]
  # acknowledge toggle back into its three-stage synchronizer
  set_max_delay 7.4 -ignore_clock_latency -from [get_cells $xfer.ack_toggle*] -to [get_cells $xfer.u_ack_sync.stage*]
  # no hold check across the asynchronous boundary
  set_false_path -hold -from [get_cells $xfer.ack_toggle*] -to [get_cells $xfer.u_ack_sync.stage*]
  # the held word is stable from the request until the acknowledge, and is taken after the request has settled
  set_max_delay 7.4 -ignore_clock_latency -from [get_cells $xfer.hold*] -to [get_cells $xfer.dst_data*]
  # no hold check across the asynchronous boundary
  set_false_path -hold -from [get_cells $xfer.hold*] -to [get_cells $xfer.dst_data*]
}

# memory test request and answers between lclk and dsi_byteclk
# the request is a level held for the whole test, into a two-stage synchronizer
set_max_delay 7.4 -ignore_clock_latency -from [get_cells u_mbist.request*] -to [get_cells u_rb_write.u_bist_req_sync.stage*]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_cells u_mbist.request*] -to [get_cells u_rb_write.u_bist_req_sync.stage*]
# the answers are registered levels, each held until the request falls
set_max_delay 7.4 -ignore_clock_latency -from [get_cells u_rb_write.bist_answer*] -to [get_cells u_mbist.u_answer_sync.stage*]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_cells u_rb_write.bist_answer*] -to [get_cells u_mbist.u_answer_sync.stage*]

# link levels for the ring
# locked and waiting are slow levels from lclk into a two-stage synchronizer
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks lclk] -to [get_cells u_link_level_sync.stage*]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks lclk] -to [get_cells u_link_level_sync.stage*]
