module pkt_parse
  import brg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  dsi_cfg_t    cfg,
  input  logic        bist_hold,      // memory test: no burst is taken

  // from lane_merge
  input  logic        mrg_valid,
  input  logic [63:0] mrg_data,
  input  logic [3:0]  mrg_bytes,
  input  logic        mrg_end,

  // pixel stream to rb_write
  output logic        pix_valid,
  output logic [63:0] pix_data,
  output logic [3:0]  pix_bytes,
  output logic [2:0]  pix_start,
  output logic [3:0]  pix_stop,
  output logic        line_begin,
  output logic        line_end,
  output logic [1:0]  ev_vss,
  output logic [1:0]  ev_hss,
  output logic        burst_abort,
  output logic        burst_open,     // a burst taken by the DSI enable is being parsed

  // error events
  output logic [1:0]  ev_ecc_single,   // corrected headers of the word, 0 to 2
  output logic        ev_ecc_double,
  output logic [1:0]  ev_crc_error     // payload checksum errors of the word, 0 to 2
);

  localparam logic [5:0] DT_VSS = 6'h01;
  localparam logic [5:0] DT_EOT = 6'h08;
  localparam logic [5:0] DT_HSS = 6'h21;
  localparam logic [5:0] DT_RGB888 = 6'h3E;

  // bytes of a run that ends at byte last, cut at byte 8 and at the bytes present
  function automatic logic [3:0] run_stop(input logic [17:0] last, input logic [3:0] present);
    logic [3:0] stop;
    stop = (last > 18'd7) ? 4'd8 : (4'(last) + 4'd1);
    return (stop > present) ? present : stop;
  endfunction

  // word hold, so that a header can be read across the word boundary
  logic        hold_full;
  logic [63:0] hold_data;
  logic [3:0]  hold_bytes;
  logic        hold_gclk;

  icg u_hold_icg (
    .clk     (clk),
    .en      (mrg_valid),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
      hold_bytes <= '0;
    end else begin
      hold_data <= mrg_data;
      hold_bytes <= mrg_bytes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else if (mrg_valid) begin
      hold_full <= 1'b1;
    end else if (mrg_end) begin
      hold_full <= 1'b0;
    end
  end

  // window: the held word and three bytes of the next
  logic        win_load;
  logic        win_gclk;
  logic        win_valid;
  logic        win_end;
  logic [87:0] win_data;
  logic [3:0]  win_bytes;
  logic [3:0]  win_avail;
  logic [3:0]  next_avail;

  assign win_load = hold_full & (mrg_valid | mrg_end);

  always_comb begin
    if (hold_bytes != 4'd8) begin
      next_avail = hold_bytes;
    end else if (!mrg_valid) begin
      next_avail = 4'd8;
    end else if (mrg_bytes > 4'd3) begin
      next_avail = 4'd11;
    end else begin
      next_avail = 4'd8 + mrg_bytes;
    end
  end

  icg u_win_icg (
    .clk     (clk),
    .en      (win_load),
    .test_en (scan_en),
    .gclk    (win_gclk)
  );

  always_ff @(posedge win_gclk or negedge rst_n) begin
    if (!rst_n) begin
      win_data <= '0;
      win_bytes <= '0;
      win_avail <= '0;
    end else begin
      win_data <= {mrg_data[23:0], hold_data};
      win_bytes <= hold_bytes;
      win_avail <= next_avail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_end <= 1'b0;
    end else begin
      win_valid <= win_load;
      win_end <= mrg_end;
    end
  end

  // header syndromes at every byte offset
  logic [7:0][5:0] syndrome;
  logic [7:0]      single;
  logic [7:0]      double;

  for (genvar o = 0; o < 8; o++) begin : g_offset
    pkt_ecc u_ecc (
      .header   (win_data[8*o +: 32]),
      .syndrome (syndrome[o]),
      .single   (single[o]),
      .double   (double[o])
    );
  end

  logic            dec_gclk;
  logic            dec_valid;
  logic            dec_end;
  logic [87:0]     dec_data;
  logic [3:0]      dec_bytes;
  logic [3:0]      dec_avail;
  logic [7:0][5:0] dec_syndrome;
  logic [7:0]      dec_single;
  logic [7:0]      dec_double;

  icg u_dec_icg (
    .clk     (clk),
    .en      (win_valid),
    .test_en (scan_en),
    .gclk    (dec_gclk)
  );

  always_ff @(posedge dec_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dec_data <= '0;
      dec_bytes <= '0;
      dec_avail <= '0;
      dec_syndrome <= '0;
      dec_single <= '0;
      dec_double <= '0;
    end else begin
      dec_data <= win_data;
      dec_bytes <= win_bytes;
      dec_avail <= win_avail;
      dec_syndrome <= syndrome;
      dec_single <= single;
      dec_double <= double;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_end <= 1'b0;
    end else begin
      dec_valid <= win_valid;
      dec_end <= win_end;
    end
  end

  // packet state at the start of the word
  logic [16:0] next_header;
  logic        cur_long;
  logic        cur_accept;
  logic        cur_pixel;
  logic        cur_pending;
  logic [1:0]  cur_start;
  logic        dropping;
  logic        in_burst;
  logic        run_enable;
  logic [1:0]  run_vc;
  logic        late_end;

  logic        enable_start;
  logic        enable_now;
  logic [1:0]  vc_now;
  logic        parse;
  logic        word;

  assign enable_start = cfg.dsi_enable & ~bist_hold;
  assign enable_now = in_burst ? run_enable : enable_start;
  assign vc_now = in_burst ? run_vc : cfg.vc;
  assign parse = enable_now & ~dropping;
  assign word = dec_valid & parse;

  // first header of the word
  logic [2:0]  pos0;
  logic        here0;
  logic [23:0] raw0;
  logic [23:0] fixed0;
  logic        avail0;
  logic        ok0;
  logic        long0;
  logic        accept0;
  logic        pixel0;
  logic [15:0] count0;
  logic [16:0] after0;
  logic [17:0] last0;
  logic        more0;

  assign pos0 = next_header[2:0];
  assign here0 = word & (next_header[16:3] == 14'd0);
  assign raw0 = dec_data[8*pos0 +: 24];
  assign avail0 = ({1'b0, pos0} + 4'd4) <= dec_avail;

  pkt_ecc_fix u_fix0 (
    .data     (raw0),
    .syndrome (dec_syndrome[pos0]),
    .fixed    (fixed0)
  );

  // long packets have data types x9 to xF
  assign ok0 = here0 & avail0 & ~dec_double[pos0];
  assign long0 = fixed0[3] & (fixed0[2:0] != 3'd0);
  assign accept0 = fixed0[7:6] == vc_now;
  assign count0 = fixed0[23:8];
  assign pixel0 = accept0 & (fixed0[5:0] == DT_RGB888) & (count0 >= 16'd3);
  assign after0 = {14'd0, pos0} + (long0 ? ({1'b0, count0} + 17'd6) : 17'd4);
  assign last0 = {15'd0, pos0} + 18'd3 + {2'd0, count0};

  // the burst is parsed up to its end of transmission packet
  logic eot0;
  logic eot1;

  assign eot0 = ok0 & (fixed0[5:0] == DT_EOT);

  // a second header fits only after a short packet at 0 to 3 or an almost empty long one
  always_comb begin
    if (eot0) begin
      more0 = 1'b0;
    end else if (!long0) begin
      more0 = ok0 & (pos0 <= 3'd3);
    end else if (count0 == 16'd0) begin
      more0 = ok0 & (pos0 <= 3'd1);
    end else if (count0 == 16'd1) begin
      more0 = ok0 & (pos0 == 3'd0);
    end else begin
      more0 = 1'b0;
    end
  end

  // second header of the word
  logic [2:0]  pos1;
  logic [23:0] raw1;
  logic [23:0] fixed1;
  logic        avail1;
  logic        ok1;
  logic        long1;
  logic        accept1;
  logic        pixel1;
  logic [15:0] count1;
  logic [16:0] after1;
  logic [17:0] last1;

  assign pos1 = long0 ? (pos0 + 3'd6 + {2'd0, count0[0]}) : (pos0 + 3'd4);
  assign raw1 = dec_data[8*pos1 +: 24];
  assign avail1 = ({1'b0, pos1} + 4'd4) <= dec_avail;

  pkt_ecc_fix u_fix1 (
    .data     (raw1),
    .syndrome (dec_syndrome[pos1]),
    .fixed    (fixed1)
  );

  assign ok1 = more0 & avail1 & ~dec_double[pos1];
  assign long1 = fixed1[3] & (fixed1[2:0] != 3'd0);
  assign accept1 = fixed1[7:6] == vc_now;
  assign count1 = fixed1[23:8];
  assign pixel1 = accept1 & (fixed1[5:0] == DT_RGB888) & (count1 >= 16'd3);
  assign after1 = {14'd0, pos1} + (long1 ? ({1'b0, count1} + 17'd6) : 17'd4);
  assign last1 = {15'd0, pos1} + 18'd3 + {2'd0, count1};
  assign eot1 = ok1 & (fixed1[5:0] == DT_EOT);

  // header errors
  logic [1:0] ecc_single_count;
  logic       ecc_double_now;

  assign ecc_single_count = {1'b0, here0 & avail0 & dec_single[pos0]} + {1'b0, more0 & avail1 & dec_single[pos1]};
  assign ecc_double_now = (here0 & avail0 & dec_double[pos0]) | (more0 & avail1 & dec_double[pos1]);

  // packet that runs into the word: last payload byte and first payload byte here
  logic signed [17:0] cur_last;
  logic [2:0]         cur_low;
  logic [2:0]         cur_high;
  logic               cur_in_word;
  logic               cur_ends;
  logic               cur_has_payload;

  assign cur_last = $signed({1'b0, next_header}) - 18'sd3;
  assign cur_low = cur_pending ? {1'b0, cur_start} : 3'd0;
  assign cur_in_word = (cur_last >= 18'sd0);
  assign cur_ends = cur_in_word & (cur_last <= 18'sd7);
  assign cur_high = (cur_last > 18'sd7) ? 3'd7 : cur_last[2:0];
  assign cur_has_payload = cur_long & (cur_last >= $signed({15'd0, cur_low}));

  // pixel groups
  logic        open_line;
  logic [3:0]  group_a;
  logic        end_a;
  logic        begin_cur;
  logic        begin_new;
  logic [2:0]  b_start;
  logic [17:0] b_last;
  logic [3:0]  b_stop;
  logic        begin_b;
  logic        late_end_next;

  assign open_line = parse & cur_pixel & ~cur_pending & cur_in_word;
  assign group_a = (open_line & dec_valid) ? run_stop(cur_last, dec_bytes) : 4'd0;
  assign end_a = open_line & ((dec_valid & (cur_last <= 18'sd7)) | dec_end);

  assign begin_cur = word & cur_pixel & cur_pending;
  assign begin_new = ok0 & pixel0 & (pos0 <= 3'd3);
  assign b_start = begin_cur ? {1'b0, cur_start} : (pos0 + 3'd4);
  assign b_last = begin_cur ? cur_last : last0;
  assign b_stop = run_stop(b_last, dec_bytes);
  assign begin_b = (begin_cur | begin_new) & (b_stop > {1'b0, b_start});
  assign late_end_next = begin_b & ((b_last <= 18'd7) | dec_end);

  // checksum control
  logic       loop_cur;
  logic       loop_new;
  logic       loop_valid;
  logic       loop_cont;
  logic [2:0] loop_lo;
  logic [2:0] loop_hi;
  logic       loop_keep;
  logic       loop_check;
  logic       seed_last;
  logic       fix0_valid;
  logic [2:0] fix0_end;
  logic       fix1_valid;
  logic [2:0] fix1_end;
  logic       fix1_last;
  logic       rx_cur;
  logic       rx0;
  logic       rx1;

  // the checksum must be in the window
  assign rx_cur = ({1'b0, cur_last[2:0]} + 4'd3) <= dec_avail;
  assign rx0 = ({1'b0, last0[2:0]} + 4'd3) <= dec_avail;
  assign rx1 = ({1'b0, last1[2:0]} + 4'd3) <= dec_avail;

  assign loop_cur = word & cur_accept & cur_has_payload;
  assign loop_new = ~loop_cur & ok0 & long0 & accept0 & (pos0 <= 3'd3) & (count0 != 16'd0);

  always_comb begin
    loop_valid = loop_cur | loop_new;
    if (loop_cur) begin
      loop_cont = ~cur_pending;
      loop_lo = cur_low;
      loop_hi = cur_high;
      loop_keep = ~cur_ends;
      loop_check = cur_ends & rx_cur;
    end else begin
      loop_cont = 1'b0;
      loop_lo = pos0 + 3'd4;
      loop_hi = (last0 > 18'd7) ? 3'd7 : last0[2:0];
      loop_keep = last0 > 18'd7;
      loop_check = (last0 <= 18'd7) & rx0;
    end
  end

  // a payload that starts at byte 7 of the word where the looped one ends
  assign seed_last = loop_cur & cur_ends & ok0 & long0 & accept0 & (pos0 == 3'd3) & (count0 >= 16'd2);

  assign fix0_valid = word & cur_long & cur_accept & ~cur_has_payload & cur_ends & rx_cur;
  assign fix0_end = cur_last[2:0];

  always_comb begin
    fix1_valid = 1'b0;
    fix1_end = 3'd7;
    fix1_last = 1'b0;
    if (ok0 & long0 & accept0 & (last0 <= 18'd7) & ~loop_new) begin
      fix1_valid = rx0;
      fix1_end = last0[2:0];
      fix1_last = count0 != 16'd0;
    end else if (ok1 & long1 & accept1 & (last1 <= 18'd7)) begin
      fix1_valid = rx1;
      fix1_end = last1[2:0];
    end
  end

  assign burst_open = in_burst & run_enable;

  // packet state for the next word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_header <= '0;
      cur_long <= 1'b0;
      cur_accept <= 1'b0;
      cur_pixel <= 1'b0;
      cur_pending <= 1'b0;
      cur_start <= '0;
      dropping <= 1'b0;
      in_burst <= 1'b0;
      run_enable <= 1'b0;
      run_vc <= '0;
    end else if (dec_end) begin
      next_header <= '0;
      cur_long <= 1'b0;
      cur_accept <= 1'b0;
      cur_pixel <= 1'b0;
      cur_pending <= 1'b0;
      cur_start <= '0;
      dropping <= 1'b0;
      in_burst <= 1'b0;
    end else if (dec_valid) begin
      in_burst <= 1'b1;
      if (!in_burst) begin
        run_enable <= enable_start;
        run_vc <= cfg.vc;
      end
      if (ecc_double_now | eot0 | eot1) begin
        dropping <= 1'b1;
      end
      if (ok1) begin
        next_header <= after1 - 17'd8;
        cur_long <= long1;
        cur_accept <= accept1;
        cur_pixel <= pixel1;
        cur_pending <= 1'b1;
        cur_start <= 2'(pos1 - 3'd4);
      end else if (ok0) begin
        next_header <= after0 - 17'd8;
        cur_long <= long0;
        cur_accept <= accept0;
        cur_pixel <= pixel0;
        cur_pending <= pos0[2];
        cur_start <= pos0[1:0];
      end else begin
        next_header <= next_header - 17'd8;
        cur_pending <= 1'b0;
      end
    end
  end

  // outputs to rb_write and the checksum stage
  logic        out_gclk;
  logic [79:0] out_data;
  logic        c_loop_valid;
  logic        c_loop_cont;
  logic [2:0]  c_loop_lo;
  logic [2:0]  c_loop_hi;
  logic        c_loop_keep;
  logic        c_loop_check;
  logic        c_seed_last;
  logic        c_fix0_valid;
  logic [2:0]  c_fix0_end;
  logic        c_fix1_valid;
  logic [2:0]  c_fix1_end;
  logic        c_fix1_last;

  icg u_out_icg (
    .clk     (clk),
    .en      (dec_valid),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= dec_data[79:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_bytes <= '0;
      pix_start <= '0;
      pix_stop <= '0;
      line_begin <= 1'b0;
      line_end <= 1'b0;
      late_end <= 1'b0;
      ev_vss <= '0;
      ev_hss <= '0;
      burst_abort <= 1'b0;
      ev_ecc_double <= 1'b0;
      c_loop_valid <= 1'b0;
      c_loop_cont <= 1'b0;
      c_loop_lo <= '0;
      c_loop_hi <= '0;
      c_loop_keep <= 1'b0;
      c_loop_check <= 1'b0;
      c_seed_last <= 1'b0;
      c_fix0_valid <= 1'b0;
      c_fix0_end <= '0;
      c_fix1_valid <= 1'b0;
      c_fix1_end <= '0;
      c_fix1_last <= 1'b0;
    end else begin
      pix_valid <= group_a != 4'd0;
      pix_bytes <= group_a;
      pix_start <= b_start;
      pix_stop <= b_stop;
      line_begin <= begin_b;
      line_end <= end_a | late_end;
      late_end <= late_end_next;
      ev_vss[0] <= ok0 & accept0 & (fixed0[5:0] == DT_VSS);
      ev_hss[0] <= ok0 & accept0 & (fixed0[5:0] == DT_HSS);
      ev_vss[1] <= ok1 & accept1 & (fixed1[5:0] == DT_VSS);
      ev_hss[1] <= ok1 & accept1 & (fixed1[5:0] == DT_HSS);
      burst_abort <= ecc_double_now;
      ev_ecc_double <= ecc_double_now;
      c_loop_valid <= loop_valid;
      c_loop_cont <= loop_cont;
      c_loop_lo <= loop_lo;
      c_loop_hi <= loop_hi;
      c_loop_keep <= loop_keep;
      c_loop_check <= loop_check;
      c_seed_last <= seed_last;
      c_fix0_valid <= fix0_valid;
      c_fix0_end <= fix0_end;
      c_fix1_valid <= fix1_valid;
      c_fix1_end <= fix1_end;
      c_fix1_last <= fix1_last;
    end
  end

  assign pix_data = out_data[63:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ecc_single <= '0;
    end else begin
      ev_ecc_single <= ecc_single_count;
    end
  end

  // payload checksum
  pkt_crc u_crc (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .data         (out_data),
    .loop_valid   (c_loop_valid),
    .loop_cont    (c_loop_cont),
    .loop_lo      (c_loop_lo),
    .loop_hi      (c_loop_hi),
    .loop_keep    (c_loop_keep),
    .loop_check   (c_loop_check),
    .seed_last    (c_seed_last),
    .fix0_valid   (c_fix0_valid),
    .fix0_end     (c_fix0_end),
    .fix1_valid   (c_fix1_valid),
    .fix1_end     (c_fix1_end),
    .fix1_last    (c_fix1_last),
    .ev_crc_error (ev_crc_error)
  );

endmodule
