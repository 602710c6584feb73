module brg_vcore #(
  parameter int STAGE_BYTES = 24
) (
  // clocks and resets
  input  logic        lclk,
  input  logic        dsi_byteclk,
  input  logic        rclk,
  input  logic        rst_link_n,
  input  logic        rst_dsi_n,
  input  logic        rst_ring_n,

  // dsi ppi, lane order
  input  logic [15:0] ppi_data_l0,
  input  logic        ppi_valid_l0,
  input  logic        ppi_active_l0,
  input  logic        ppi_sync_l0,
  input  logic [15:0] ppi_data_l1,
  input  logic        ppi_valid_l1,
  input  logic        ppi_active_l1,
  input  logic        ppi_sync_l1,
  input  logic [15:0] ppi_data_l2,
  input  logic        ppi_valid_l2,
  input  logic        ppi_active_l2,
  input  logic        ppi_sync_l2,
  input  logic [15:0] ppi_data_l3,
  input  logic        ppi_valid_l3,
  input  logic        ppi_active_l3,
  input  logic        ppi_sync_l3,

  // edp lanes, lane order
  output logic [39:0] edp_sym_l0,
  output logic        edp_en_l0,
  output logic [39:0] edp_sym_l1,
  output logic        edp_en_l1,
  output logic [39:0] edp_sym_l2,
  output logic        edp_en_l2,
  output logic [39:0] edp_sym_l3,
  output logic        edp_en_l3,

  // register ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // status
  output logic        sts_underflow,
  output logic        sts_overflow,
  output logic        sts_ecc_err,
  output logic        sts_crc_err,
  output logic        sts_irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import brg_pkg::*;

  // reset synchronizers
  logic rst_link_sync_n;
  logic rst_dsi_sync_n;
  logic rst_ring_sync_n;

  rst_sync u_rst_sync_link (
    .clk        (lclk),
    .rst_n      (rst_link_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_link_sync_n)
  );

  rst_sync u_rst_sync_dsi (
    .clk        (dsi_byteclk),
    .rst_n      (rst_dsi_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_dsi_sync_n)
  );

  rst_sync u_rst_sync_ring (
    .clk        (rclk),
    .rst_n      (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_ring_sync_n)
  );

  // crossing clears, one per end of each domain pair
  logic link_dsi_clr_at_link;
  logic link_dsi_clr_at_dsi;
  logic link_ring_clr_at_link;
  logic link_ring_clr_at_ring;
  logic dsi_ring_clr_at_dsi;
  logic dsi_ring_clr_at_ring;

  xing_reset u_xing_link_dsi_at_link (
    .clk       (lclk),
    .rst_n     (rst_link_sync_n),
    .own_raw_n (rst_link_n),
    .far_raw_n (rst_dsi_n),
    .test_mode (test_mode),
    .clr       (link_dsi_clr_at_link)
  );

  xing_reset u_xing_link_dsi_at_dsi (
    .clk       (dsi_byteclk),
    .rst_n     (rst_dsi_sync_n),
    .own_raw_n (rst_dsi_n),
    .far_raw_n (rst_link_n),
    .test_mode (test_mode),
    .clr       (link_dsi_clr_at_dsi)
  );

  xing_reset u_xing_link_ring_at_link (
    .clk       (lclk),
    .rst_n     (rst_link_sync_n),
    .own_raw_n (rst_link_n),
    .far_raw_n (rst_ring_n),
    .test_mode (test_mode),
    .clr       (link_ring_clr_at_link)
  );

  xing_reset u_xing_link_ring_at_ring (
    .clk       (rclk),
    .rst_n     (rst_ring_sync_n),
    .own_raw_n (rst_ring_n),
    .far_raw_n (rst_link_n),
    .test_mode (test_mode),
    .clr       (link_ring_clr_at_ring)
  );

  xing_reset u_xing_dsi_ring_at_dsi (
    .clk       (dsi_byteclk),
    .rst_n     (rst_dsi_sync_n),
    .own_raw_n (rst_dsi_n),
    .far_raw_n (rst_ring_n),
    .test_mode (test_mode),
    .clr       (dsi_ring_clr_at_dsi)
  );

  xing_reset u_xing_dsi_ring_at_ring (
    .clk       (rclk),
    .rst_n     (rst_ring_sync_n),
    .own_raw_n (rst_ring_n),
    .far_raw_n (rst_dsi_n),
    .test_mode (test_mode),
    .clr       (dsi_ring_clr_at_ring)
  );

  // dsi lanes
  logic [63:0] lane_data;
  logic [3:0]  lane_valid;
  logic [3:0]  lane_started;
  logic [3:0]  lane_done;
  logic [3:0]  lane_overrun;
  logic [3:0]  lane_pop;
  logic        lane_flush;

  lane_align u_lane_align0 (
    .clk        (dsi_byteclk),
    .rst_n      (rst_dsi_sync_n),
    .scan_en    (scan_en),
    .ppi_data   (ppi_data_l0),
    .ppi_valid  (ppi_valid_l0),
    .ppi_active (ppi_active_l0),
    .ppi_sync   (ppi_sync_l0),
    .pop        (lane_pop[0]),
    .flush      (lane_flush),
    .head_data  (lane_data[15:0]),
    .head_valid (lane_valid[0]),
    .started    (lane_started[0]),
    .done       (lane_done[0]),
    .overrun    (lane_overrun[0])
  );

  lane_align u_lane_align1 (
    .clk        (dsi_byteclk),
    .rst_n      (rst_dsi_sync_n),
    .scan_en    (scan_en),
    .ppi_data   (ppi_data_l1),
    .ppi_valid  (ppi_valid_l1),
    .ppi_active (ppi_active_l1),
    .ppi_sync   (ppi_sync_l1),
    .pop        (lane_pop[1]),
    .flush      (lane_flush),
    .head_data  (lane_data[31:16]),
    .head_valid (lane_valid[1]),
    .started    (lane_started[1]),
    .done       (lane_done[1]),
    .overrun    (lane_overrun[1])
  );

  lane_align u_lane_align2 (
    .clk        (dsi_byteclk),
    .rst_n      (rst_dsi_sync_n),
    .scan_en    (scan_en),
    .ppi_data   (ppi_data_l2),
    .ppi_valid  (ppi_valid_l2),
    .ppi_active (ppi_active_l2),
    .ppi_sync   (ppi_sync_l2),
    .pop        (lane_pop[2]),
    .flush      (lane_flush),
    .head_data  (lane_data[47:32]),
    .head_valid (lane_valid[2]),
    .started    (lane_started[2]),
    .done       (lane_done[2]),
    .overrun    (lane_overrun[2])
  );

  lane_align u_lane_align3 (
    .clk        (dsi_byteclk),
    .rst_n      (rst_dsi_sync_n),
    .scan_en    (scan_en),
    .ppi_data   (ppi_data_l3),
    .ppi_valid  (ppi_valid_l3),
    .ppi_active (ppi_active_l3),
    .ppi_sync   (ppi_sync_l3),
    .pop        (lane_pop[3]),
    .flush      (lane_flush),
    .head_data  (lane_data[63:48]),
    .head_valid (lane_valid[3]),
    .started    (lane_started[3]),
    .done       (lane_done[3]),
    .overrun    (lane_overrun[3])
  );

  logic        mrg_valid;
  logic [63:0] mrg_data;
  logic [3:0]  mrg_bytes;
  logic        mrg_end;

  lane_merge u_lane_merge (
    .clk          (dsi_byteclk),
    .rst_n        (rst_dsi_sync_n),
    .scan_en      (scan_en),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .lane_started (lane_started),
    .lane_done    (lane_done),
    .lane_overrun (lane_overrun),
    .lane_pop     (lane_pop),
    .lane_flush   (lane_flush),
    .mrg_valid    (mrg_valid),
    .mrg_data     (mrg_data),
    .mrg_bytes    (mrg_bytes),
    .mrg_end      (mrg_end)
  );

  // packets
  dsi_cfg_t    dsi_cfg;
  logic        pix_valid;
  logic [63:0] pix_data;
  logic [3:0]  pix_bytes;
  logic [2:0]  pix_start;
  logic [3:0]  pix_stop;
  logic        line_begin;
  logic        line_end;
  logic [1:0]  ev_vss;
  logic [1:0]  ev_hss;
  logic        burst_abort;
  logic        burst_open;
  logic        dsi_bist_hold;
  logic [1:0]  ev_ecc_single;
  logic        ev_ecc_double;
  logic [1:0]  ev_crc_error;

  pkt_parse u_pkt_parse (
    .clk           (dsi_byteclk),
    .rst_n         (rst_dsi_sync_n),
    .scan_en       (scan_en),
    .cfg           (dsi_cfg),
    .bist_hold     (dsi_bist_hold),
    .mrg_valid     (mrg_valid),
    .mrg_data      (mrg_data),
    .mrg_bytes     (mrg_bytes),
    .mrg_end       (mrg_end),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_bytes     (pix_bytes),
    .pix_start     (pix_start),
    .pix_stop      (pix_stop),
    .line_begin    (line_begin),
    .line_end      (line_end),
    .ev_vss        (ev_vss),
    .ev_hss        (ev_hss),
    .burst_abort   (burst_abort),
    .burst_open    (burst_open),
    .ev_ecc_single (ev_ecc_single),
    .ev_ecc_double (ev_ecc_double),
    .ev_crc_error  (ev_crc_error)
  );

  // rate buffer write side
  logic         a_en;
  logic [8:0]   a_addr;
  logic [127:0] a_din;
  logic [9:0]   wr_ptr_gray;
  logic [9:0]   rel_ptr_gray;
  logic         rec_push;
  line_rec_t    rec_wdata;
  logic         rec_full;
  logic         ev_overflow;
  logic         mbist_request;
  logic [2:0]   dsi_bist_answer;
  logic         dsi_buffer_clr;

  rb_write u_rb_write (
    .clk          (dsi_byteclk),
    .rst_n        (rst_dsi_sync_n),
    .clr          (link_dsi_clr_at_dsi),
    .scan_en      (scan_en),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_bytes    (pix_bytes),
    .pix_start    (pix_start),
    .pix_stop     (pix_stop),
    .line_begin   (line_begin),
    .line_end     (line_end),
    .ev_vss       (ev_vss),
    .ev_hss       (ev_hss),
    .a_en         (a_en),
    .a_addr       (a_addr),
    .a_din        (a_din),
    .wr_ptr_gray  (wr_ptr_gray),
    .rel_ptr_gray (rel_ptr_gray),
    .rec_push     (rec_push),
    .rec_data     (rec_wdata),
    .rec_full     (rec_full),
    .ev_overflow  (ev_overflow),
    .bist_req     (mbist_request),
    .dsi_quiet    (!dsi_cfg.dsi_enable && !burst_open),
    .bist_hold    (dsi_bist_hold),
    .bist_answer  (dsi_bist_answer),
    .buffer_clr   (dsi_buffer_clr)
  );

  logic      rec_pop;
  line_rec_t rec_rdata;
  logic      rec_empty;

  // the link side empties its side of the buffer at a DSI reset and after a memory test
  logic      mbist_buffer_clr;
  logic      link_buffer_clr;

  assign link_buffer_clr = link_dsi_clr_at_link | mbist_buffer_clr;

  rec_fifo u_rec_fifo (
    .wclk   (dsi_byteclk),
    .wrst_n (rst_dsi_sync_n),
    .wclr   (dsi_buffer_clr),
    .push   (rec_push),
    .wdata  (rec_wdata),
    .full   (rec_full),
    .rclk   (lclk),
    .rrst_n (rst_link_sync_n),
    .rclr   (link_buffer_clr),
    .pop    (rec_pop),
    .rdata  (rec_rdata),
    .empty  (rec_empty)
  );

  logic [3:0]      b_en;
  logic [3:0][8:0] b_addr;
  logic [255:0]    b_dout;
  logic            bist_en;
  logic            bist_a_men;
  logic            bist_a_wen;
  logic            bist_b_men;
  logic            bist_b_ren;
  logic [7:0]      bist_addr;
  logic [31:0]     bist_din;

  rb_mem u_rb_mem (
    .a_clk      (dsi_byteclk),
    .a_en       (a_en),
    .a_addr     (a_addr),
    .a_din      (a_din),
    .b_clk      (lclk),
    .b_en       (b_en),
    .b_addr     (b_addr),
    .b_dout     (b_dout),
    .rst_n      (rst_link_sync_n),
    .scan_en    (scan_en),
    .bist_en    (bist_en),
    .bist_a_men (bist_a_men),
    .bist_a_wen (bist_a_wen),
    .bist_b_men (bist_b_men),
    .bist_b_ren (bist_b_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din)
  );

  // rate buffer read side
  logic         rec_head_valid;
  line_rec_t    rec_head;
  logic [9:0]   rec_head_fill;
  logic         rec_drop;
  logic         rec_use;
  logic [13:0]  line_words;
  logic         line_start;
  logic         line_use;
  logic [2:0]   read_columns;
  logic [2:0]   skip_columns;
  logic [2:0]   ready_columns;
  logic         ready_end;
  logic         line_done;
  logic [255:0] cap_data;
  logic [3:0]   cap_bank;
  logic [1:0]   cap_first;
  logic         mbist_port_off;
  logic         mbist_capture_on;

  rb_read u_rb_read (
    .clk            (lclk),
    .rst_n          (rst_link_sync_n),
    .clr            (link_buffer_clr),
    .scan_en        (scan_en),
    .port_off       (mbist_port_off),
    .capture_on     (mbist_capture_on),
    .wr_ptr_gray    (wr_ptr_gray),
    .rel_ptr_gray   (rel_ptr_gray),
    .b_en           (b_en),
    .b_addr         (b_addr),
    .b_dout         (b_dout),
    .rec_rdata      (rec_rdata),
    .rec_empty      (rec_empty),
    .rec_pop        (rec_pop),
    .rec_head_valid (rec_head_valid),
    .rec_head       (rec_head),
    .rec_head_fill  (rec_head_fill),
    .rec_drop       (rec_drop),
    .rec_use        (rec_use),
    .line_words     (line_words),
    .line_start     (line_start),
    .line_use       (line_use),
    .read_columns   (read_columns),
    .skip_columns   (skip_columns),
    .ready_columns  (ready_columns),
    .ready_end      (ready_end),
    .line_done      (line_done),
    .cap_data       (cap_data),
    .cap_bank       (cap_bank),
    .cap_first      (cap_first)
  );

  // raster and packer
  link_cfg_t   link_cfg_data;
  logic        link_cfg_valid;
  logic        link_cfg_waiting;
  link_cfg_t   link_cfg;
  logic        link_locked;
  link_cmd_t   link_cmd;
  logic [17:0] line_syms;
  logic        link_underflow;
  logic        ev_underflow;
  logic        ev_missing;
  logic        ev_frame;

  raster u_raster (
    .clk            (lclk),
    .rst_n          (rst_link_sync_n),
    .clr            (link_buffer_clr),
    .scan_en        (scan_en),
    .cfg_data       (link_cfg_data),
    .cfg_valid      (link_cfg_valid),
    .cfg_waiting    (link_cfg_waiting),
    .cfg            (link_cfg),
    .locked         (link_locked),
    .rec_head_valid (rec_head_valid),
    .rec_head       (rec_head),
    .rec_head_fill  (rec_head_fill),
    .rec_drop       (rec_drop),
    .rec_use        (rec_use),
    .line_words     (line_words),
    .cmd            (link_cmd),
    .line_syms      (line_syms),
    .underflow      (link_underflow),
    .ev_underflow   (ev_underflow),
    .ev_missing     (ev_missing),
    .ev_frame       (ev_frame)
  );

  logic [3:0][31:0] sym_data;
  logic [3:0][3:0]  sym_k;
  logic [3:0][3:0]  sym_scramble;
  logic [3:0][3:0]  sym_seed;
  logic [3:0]       sym_invert;
  logic [3:0]       lane_en;

  tu_pack #(
    .STAGE_BYTES (STAGE_BYTES)
  ) u_tu_pack (
    .clk           (lclk),
    .rst_n         (rst_link_sync_n),
    .scan_en       (scan_en),
    .cfg           (link_cfg),
    .cmd           (link_cmd),
    .line_syms     (line_syms),
    .underflow     (link_underflow),
    .line_start    (line_start),
    .line_use      (line_use),
    .read_columns  (read_columns),
    .skip_columns  (skip_columns),
    .ready_columns (ready_columns),
    .ready_end     (ready_end),
    .line_done     (line_done),
    .cap_data      (cap_data),
    .cap_bank      (cap_bank),
    .cap_first     (cap_first),
    .sym_data      (sym_data),
    .sym_k         (sym_k),
    .sym_scramble  (sym_scramble),
    .sym_seed      (sym_seed),
    .sym_invert    (sym_invert),
    .lane_en       (lane_en)
  );

  // lane encoders
  lane_enc u_lane_enc0 (
    .clk          (lclk),
    .rst_n        (rst_link_sync_n),
    .scan_en      (scan_en),
    .lane_en      (lane_en[0]),
    .sym_data     (sym_data[0]),
    .sym_k        (sym_k[0]),
    .sym_scramble (sym_scramble[0]),
    .sym_seed     (sym_seed[0]),
    .sym_invert   (sym_invert[0]),
    .edp_sym      (edp_sym_l0),
    .edp_en       (edp_en_l0)
  );

  lane_enc u_lane_enc1 (
    .clk          (lclk),
    .rst_n        (rst_link_sync_n),
    .scan_en      (scan_en),
    .lane_en      (lane_en[1]),
    .sym_data     (sym_data[1]),
    .sym_k        (sym_k[1]),
    .sym_scramble (sym_scramble[1]),
    .sym_seed     (sym_seed[1]),
    .sym_invert   (sym_invert[1]),
    .edp_sym      (edp_sym_l1),
    .edp_en       (edp_en_l1)
  );

  lane_enc u_lane_enc2 (
    .clk          (lclk),
    .rst_n        (rst_link_sync_n),
    .scan_en      (scan_en),
    .lane_en      (lane_en[2]),
    .sym_data     (sym_data[2]),
    .sym_k        (sym_k[2]),
    .sym_scramble (sym_scramble[2]),
    .sym_seed     (sym_seed[2]),
    .sym_invert   (sym_invert[2]),
    .edp_sym      (edp_sym_l2),
    .edp_en       (edp_en_l2)
  );

  lane_enc u_lane_enc3 (
    .clk          (lclk),
    .rst_n        (rst_link_sync_n),
    .scan_en      (scan_en),
    .lane_en      (lane_en[3]),
    .sym_data     (sym_data[3]),
    .sym_k        (sym_k[3]),
    .sym_scramble (sym_scramble[3]),
    .sym_seed     (sym_seed[3]),
    .sym_invert   (sym_invert[3]),
    .edp_sym      (edp_sym_l3),
    .edp_en       (edp_en_l3)
  );

  // event counters at their sources, snapshots taken whenever the previous one has returned
  logic [31:0] dsi_count;
  logic [3:0]  dsi_seen;
  logic [3:0]  dsi_clear;
  logic        dsi_snap_busy;
  logic        dsi_snap_take;
  logic [23:0] link_count;
  logic [2:0]  link_seen;
  logic [2:0]  link_clear;
  logic        link_snap_busy;
  logic        link_snap_take;

  evt_count #(
    .N         (4),
    .WRAP_LAST (1'b0)
  ) u_dsi_events (
    .clk         (dsi_byteclk),
    .rst_n       (rst_dsi_sync_n),
    .scan_en     (scan_en),
    .event_pulse ({ev_overflow, |ev_crc_error, ev_ecc_double, |ev_ecc_single}),
    .event_two   ({1'b0, ev_crc_error[1], 1'b0, ev_ecc_single[1]}),
    .clear       (dsi_clear),
    .count       (dsi_count),
    .take        (dsi_snap_take),
    .seen        (dsi_seen)
  );

  evt_count #(
    .N         (3),
    .WRAP_LAST (1'b1)
  ) u_link_events (
    .clk         (lclk),
    .rst_n       (rst_link_sync_n),
    .scan_en     (scan_en),
    .event_pulse ({ev_frame, ev_missing, ev_underflow}),
    .event_two   (3'b000),
    .clear       (link_clear),
    .count       (link_count),
    .take        (link_snap_take),
    .seen        (link_seen)
  );

  assign dsi_snap_take = !dsi_snap_busy && !dsi_ring_clr_at_dsi;
  assign link_snap_take = !link_snap_busy && !link_ring_clr_at_link;

  // crossings to and from the ring
  link_cfg_t   ring_link_cfg;
  logic        ring_link_cfg_req;
  logic        ring_link_cfg_busy;
  dsi_cfg_t    ring_dsi_cfg;
  logic        ring_dsi_cfg_req;
  logic        ring_dsi_cfg_busy;
  logic [31:0] ring_dsi_count;
  logic [3:0]  ring_dsi_seen;
  logic        ring_dsi_snap_valid;
  logic [23:0] ring_link_count;
  logic [1:0]  ring_link_seen;
  logic        ring_link_snap_valid;
  logic [3:0]  ring_dsi_clear_mask;
  logic        ring_dsi_clear_req;
  logic        ring_dsi_clear_busy;
  logic [2:0]  ring_link_clear_mask;
  logic        ring_link_clear_req;
  logic        ring_link_clear_busy;
  logic [3:0]  dsi_clear_mask;
  logic        dsi_clear_valid;
  logic [2:0]  link_clear_mask;
  logic        link_clear_valid;
  logic        unused_dsi_cfg_valid;

  cdc_handshake #(
    .WIDTH ($bits(link_cfg_t))
  ) u_link_cfg_xfer (
    .src_clk   (rclk),
    .src_rst_n (rst_ring_sync_n),
    .src_clr   (link_ring_clr_at_ring),
    .src_req   (ring_link_cfg_req),
    .src_data  (ring_link_cfg),
    .src_busy  (ring_link_cfg_busy),
    .dst_clk   (lclk),
    .dst_rst_n (rst_link_sync_n),
    .dst_clr   (link_ring_clr_at_link),
    .dst_data  (link_cfg_data),
    .dst_valid (link_cfg_valid),
    .test_en   (scan_en)
  );

  // the dsi side uses its capture register as its settings, which load at once
  cdc_handshake #(
    .WIDTH ($bits(dsi_cfg_t))
  ) u_dsi_cfg_xfer (
    .src_clk   (rclk),
    .src_rst_n (rst_ring_sync_n),
    .src_clr   (dsi_ring_clr_at_ring),
    .src_req   (ring_dsi_cfg_req),
    .src_data  (ring_dsi_cfg),
    .src_busy  (ring_dsi_cfg_busy),
    .dst_clk   (dsi_byteclk),
    .dst_rst_n (rst_dsi_sync_n),
    .dst_clr   (dsi_ring_clr_at_dsi),
    .dst_data  (dsi_cfg),
    .dst_valid (unused_dsi_cfg_valid),
    .test_en   (scan_en)
  );

  cdc_handshake #(
    .WIDTH (36)
  ) u_dsi_snap_xfer (
    .src_clk   (dsi_byteclk),
    .src_rst_n (rst_dsi_sync_n),
    .src_clr   (dsi_ring_clr_at_dsi),
    .src_req   (dsi_snap_take),
    .src_data  ({dsi_seen, dsi_count}),
    .src_busy  (dsi_snap_busy),
    .dst_clk   (rclk),
    .dst_rst_n (rst_ring_sync_n),
    .dst_clr   (dsi_ring_clr_at_ring),
    .dst_data  ({ring_dsi_seen, ring_dsi_count}),
    .dst_valid (ring_dsi_snap_valid),
    .test_en   (scan_en)
  );

  // the frames counter has no status flag, so its seen bit stays behind
  cdc_handshake #(
    .WIDTH (26)
  ) u_link_snap_xfer (
    .src_clk   (lclk),
    .src_rst_n (rst_link_sync_n),
    .src_clr   (link_ring_clr_at_link),
    .src_req   (link_snap_take),
    .src_data  ({link_seen[1:0], link_count}),
    .src_busy  (link_snap_busy),
    .dst_clk   (rclk),
    .dst_rst_n (rst_ring_sync_n),
    .dst_clr   (link_ring_clr_at_ring),
    .dst_data  ({ring_link_seen, ring_link_count}),
    .dst_valid (ring_link_snap_valid),
    .test_en   (scan_en)
  );

  cdc_handshake #(
    .WIDTH (4)
  ) u_dsi_clear_xfer (
    .src_clk   (rclk),
    .src_rst_n (rst_ring_sync_n),
    .src_clr   (dsi_ring_clr_at_ring),
    .src_req   (ring_dsi_clear_req),
    .src_data  (ring_dsi_clear_mask),
    .src_busy  (ring_dsi_clear_busy),
    .dst_clk   (dsi_byteclk),
    .dst_rst_n (rst_dsi_sync_n),
    .dst_clr   (dsi_ring_clr_at_dsi),
    .dst_data  (dsi_clear_mask),
    .dst_valid (dsi_clear_valid),
    .test_en   (scan_en)
  );

  cdc_handshake #(
    .WIDTH (3)
  ) u_link_clear_xfer (
    .src_clk   (rclk),
    .src_rst_n (rst_ring_sync_n),
    .src_clr   (link_ring_clr_at_ring),
    .src_req   (ring_link_clear_req),
    .src_data  (ring_link_clear_mask),
    .src_busy  (ring_link_clear_busy),
    .dst_clk   (lclk),
    .dst_rst_n (rst_link_sync_n),
    .dst_clr   (link_ring_clr_at_link),
    .dst_data  (link_clear_mask),
    .dst_valid (link_clear_valid),
    .test_en   (scan_en)
  );

  assign dsi_clear = dsi_clear_valid ? dsi_clear_mask : 4'd0;
  assign link_clear = link_clear_valid ? link_clear_mask : 3'd0;

  // link levels for STATE and APPLY
  logic ring_link_locked;
  logic ring_link_cfg_waiting;

  cdc_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_link_level_sync (
    .clk   (rclk),
    .rst_n (rst_ring_sync_n),
    .clr   (link_ring_clr_at_ring),
    .d     ({link_cfg_waiting, link_locked}),
    .q     ({ring_link_cfg_waiting, ring_link_locked})
  );

  // memory self-test
  logic          mbist_start_req;
  logic          mbist_start_tag;
  logic          mbist_start_busy;
  logic          mbist_start_valid;
  logic          mbist_start_tag_link;
  mbist_result_t mbist_result;
  logic          mbist_result_take;
  logic          mbist_result_busy;
  mbist_result_t ring_mbist_result;
  logic          ring_mbist_result_valid;

  cdc_handshake #(
    .WIDTH (1)
  ) u_mbist_start_xfer (
    .src_clk   (rclk),
    .src_rst_n (rst_ring_sync_n),
    .src_clr   (link_ring_clr_at_ring),
    .src_req   (mbist_start_req),
    .src_data  (mbist_start_tag),
    .src_busy  (mbist_start_busy),
    .dst_clk   (lclk),
    .dst_rst_n (rst_link_sync_n),
    .dst_clr   (link_ring_clr_at_link),
    .dst_data  (mbist_start_tag_link),
    .dst_valid (mbist_start_valid),
    .test_en   (scan_en)
  );

  mbist u_mbist (
    .clk         (lclk),
    .rst_n       (rst_link_sync_n),
    .scan_en     (scan_en),
    .ring_clr    (link_ring_clr_at_link),
    .dsi_clr     (link_dsi_clr_at_link),
    .start_valid (mbist_start_valid),
    .start_tag   (mbist_start_tag_link),
    .link_enable (link_cfg.link_enable),
    .request     (mbist_request),
    .answer_raw  (dsi_bist_answer),
    .port_off    (mbist_port_off),
    .buffer_clr  (mbist_buffer_clr),
    .capture_on  (mbist_capture_on),
    .bist_en     (bist_en),
    .a_men       (bist_a_men),
    .a_wen       (bist_a_wen),
    .b_men       (bist_b_men),
    .b_ren       (bist_b_ren),
    .addr        (bist_addr),
    .din         (bist_din),
    .cap_data    (cap_data),
    .result      (mbist_result),
    .result_take (mbist_result_take),
    .result_busy (mbist_result_busy)
  );

  cdc_handshake #(
    .WIDTH ($bits(mbist_result_t))
  ) u_mbist_result_xfer (
    .src_clk   (lclk),
    .src_rst_n (rst_link_sync_n),
    .src_clr   (link_ring_clr_at_link),
    .src_req   (mbist_result_take),
    .src_data  (mbist_result),
    .src_busy  (mbist_result_busy),
    .dst_clk   (rclk),
    .dst_rst_n (rst_ring_sync_n),
    .dst_clr   (link_ring_clr_at_ring),
    .dst_data  (ring_mbist_result),
    .dst_valid (ring_mbist_result_valid),
    .test_en   (scan_en)
  );

  // register ring
  ring_node u_ring_node (
    .clk                (rclk),
    .rst_n              (rst_ring_sync_n),
    .scan_en            (scan_en),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .link_cfg           (ring_link_cfg),
    .link_cfg_req       (ring_link_cfg_req),
    .link_cfg_busy      (ring_link_cfg_busy),
    .dsi_cfg            (ring_dsi_cfg),
    .dsi_cfg_req        (ring_dsi_cfg_req),
    .dsi_cfg_busy       (ring_dsi_cfg_busy),
    .link_clr           (link_ring_clr_at_ring),
    .dsi_clr            (dsi_ring_clr_at_ring),
    .dsi_snap_count     (ring_dsi_count),
    .dsi_snap_seen      (ring_dsi_seen),
    .dsi_snap_valid     (ring_dsi_snap_valid),
    .link_snap_count    (ring_link_count),
    .link_snap_seen     (ring_link_seen),
    .link_snap_valid    (ring_link_snap_valid),
    .dsi_clear_mask     (ring_dsi_clear_mask),
    .dsi_clear_req      (ring_dsi_clear_req),
    .dsi_clear_busy     (ring_dsi_clear_busy),
    .link_clear_mask    (ring_link_clear_mask),
    .link_clear_req     (ring_link_clear_req),
    .link_clear_busy    (ring_link_clear_busy),
    .link_locked        (ring_link_locked),
    .link_cfg_waiting   (ring_link_cfg_waiting),
    .mbist_start_req    (mbist_start_req),
    .mbist_start_tag    (mbist_start_tag),
    .mbist_start_busy   (mbist_start_busy),
    .mbist_result       (ring_mbist_result),
    .mbist_result_valid (ring_mbist_result_valid),
    .sts_underflow      (sts_underflow),
    .sts_overflow       (sts_overflow),
    .sts_ecc_err        (sts_ecc_err),
    .sts_crc_err        (sts_crc_err),
    .sts_irq            (sts_irq)
  );

  // scan chains are stitched after synthesis
  logic [7:0] unused_scan_in;
  logic       unused_burst_abort;
  logic       unused_frame_seen;

  assign unused_scan_in = scan_in;
  assign unused_burst_abort = burst_abort;
  assign unused_frame_seen = link_seen[2];
  assign scan_out = '0;

endmodule
