module raster
  import brg_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clr,             // link end of the link and DSI crossing clear
  input  logic           scan_en,

  // configuration
  input  link_cfg_t      cfg_data,
  input  logic           cfg_valid,
  output logic           cfg_waiting,
  output link_cfg_t      cfg,             // active settings
  output logic           locked,

  // line records, from rb_read
  input  logic           rec_head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  line_rec_t      rec_head,        // the address goes to rb_read only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]     rec_head_fill,
  output logic           rec_drop,
  output logic           rec_use,
  output logic [13:0]    line_words,

  // symbol plan, to the packer
  output link_cmd_t      cmd,
  output logic [17:0]    line_syms,       // data symbols of one line on each lane
  input  logic           underflow,       // a zero word was sent inside a line

  // events
  output logic           ev_underflow,
  output logic           ev_missing,
  output logic           ev_frame
);

  localparam link_cfg_t CFG_RESET = '{misc0: 8'h20, default: '0};

  localparam logic [1:0] ST_WAIT = 2'd0;
  localparam logic [1:0] ST_HOLD = 2'd1;
  localparam logic [1:0] ST_RUN  = 2'd2;

  logic              cur_clk;
  link_cfg_t         cur;
  logic              hold_full;
  logic              load;
  logic              load_point;
  logic [1:0]        settle;

  logic [25:0]       nvid_x3;
  logic [26:0]       nvid_x5;
  logic [16:0]       h_bs;
  logic [15:0]       v_last;
  logic [15:0]       v_hold;
  logic [15:0]       v_end;
  logic [15:0]       h_lane;
  logic [17:0]       h_bytes;
  logic [9:0]        wm_words;
  logic [6:1][27:0]  step_const;
  logic [17:0]       line_syms_q;
  logic [13:0]       line_words_q;

  logic [23:0]       acc;
  logic [6:0][27:0]  acc_sum;
  logic [6:1]        acc_fits;
  logic [2:0]        adv;
  logic [2:0]        adv_q;
  logic [23:0]       acc_next;

  logic [16:0]       hpos;
  logic [15:0]       vline;
  logic [15:0]       vnext;
  logic [17:0]       hwrap;
  logic              line_end;
  logic              new_line_q;
  logic              be_done;
  logic              bs_done;
  logic              in_data;

  logic [1:0]        state;
  logic              video;
  logic              idle_mode;
  logic              first;
  logic              lock_bs;
  logic              lock_at_bs;
  logic              frame_q;
  logic              msa_due;
  logic              pace_on;
  logic              ev_ok;
  logic              row_active;
  logic              row_last;
  logic              row_hold;
  logic              at_be;
  logic              at_bs;
  logic              be_evt;
  logic              bs_evt;
  logic              bs_now;
  logic              bs_msa;
  logic              bs_vblank;
  logic              hold_start;
  logic              idle_on;
  logic              idle_bs;
  logic              wait_lock;
  logic [10:0]       idle_cnt;

  logic              tail_on;
  logic [3:0]        tail_step;
  logic              tail_msa;
  logic [3:0]        tail_last;
  logic              seq_vblank;
  logic              seq_no_video;

  logic [15:0]       head_line;
  logic              quiet;
  logic              head_ok;
  logic              head_late;
  logic              head_stale;
  logic              head_match;
  logic              lock_ok;
  logic              row_pending;
  logic              row_decide;
  logic              row_force;
  logic              row_take;
  logic              row_drop;
  logic              back_drop;
  logic              row_go;
  logic              row_go_q;
  logic              row_use_q;
  logic              drop_q;
  logic              use_q;
  logic              pop_d1;
  logic              uf_seen;
  link_cmd_t         cmd_d;
  link_cmd_t         cmd_q;

  // holding register
  // the handshake's capture register holds the applied word until the next
  // transfer, so only its pending bit is kept here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else if (cfg_valid) begin
      hold_full <= 1'b1;
    end else if (load) begin
      hold_full <= 1'b0;
    end
  end

  assign cfg_waiting = hold_full;

  // active register
  icg u_cur_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (cur_clk)
  );

  always_ff @(posedge cur_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur <= CFG_RESET;
    end else begin
      cur <= cfg_data;
    end
  end

  assign cfg = cur;
  assign video = cur.link_enable && (cur.pattern == 2'd0);
  assign idle_mode = cur.link_enable && (cur.pattern == 2'd3);

  // derived settings, two stages after a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nvid_x3 <= '0;
      nvid_x5 <= '0;
      h_bs <= '0;
      v_last <= '0;
      v_hold <= '0;
      v_end <= '0;
      h_lane <= '0;
      h_bytes <= '0;
      wm_words <= '0;
      step_const <= '0;
      line_syms_q <= '0;
      line_words_q <= '0;
      settle <= '0;
    end else begin
      nvid_x3 <= {2'b0, cur.nvid} + {1'b0, cur.nvid, 1'b0};
      nvid_x5 <= {3'b0, cur.nvid} + {1'b0, cur.nvid, 2'b0};
      h_bs <= {1'b0, cur.h_start} + {1'b0, cur.h_active};
      v_last <= cur.v_start + cur.v_active - 16'd1;
      v_hold <= (cur.v_start == '0) ? cur.v_total - 16'd1 : cur.v_start - 16'd1;
      v_end <= cur.v_total - 16'd1;
      case (cur.lane_code)
        2'd0:    h_lane <= cur.h_active;
        2'd1:    h_lane <= 16'({1'b0, cur.h_active} + 17'd1 >> 1);
        default: h_lane <= 16'({1'b0, cur.h_active} + 17'd3 >> 2);
      endcase
      h_bytes <= {2'b0, cur.h_active} + {1'b0, cur.h_active, 1'b0};
      wm_words <= 10'(({1'b0, cur.watermark} + 14'd15) >> 4);
      step_const[1] <= {2'b0, cur.mvid, 2'b0} - {4'b0, cur.nvid};
      step_const[2] <= {2'b0, cur.mvid, 2'b0} - {3'b0, cur.nvid, 1'b0};
      step_const[3] <= {2'b0, cur.mvid, 2'b0} - {2'b0, nvid_x3};
      step_const[4] <= {2'b0, cur.mvid, 2'b0} - {2'b0, cur.nvid, 2'b0};
      step_const[5] <= {2'b0, cur.mvid, 2'b0} - {1'b0, nvid_x5};
      step_const[6] <= {2'b0, cur.mvid, 2'b0} - {1'b0, nvid_x3, 1'b0};
      line_syms_q <= {2'b0, h_lane} + {1'b0, h_lane, 1'b0};
      line_words_q <= 14'((h_bytes + 18'd15) >> 4);
      if (load) begin
        settle <= 2'd3;
      end else begin
        settle <= settle >> 1;
      end
    end
  end

  assign line_syms = line_syms_q;
  assign line_words = line_words_q;

  // pixel pacing: advance by the whole Nvid in acc + 4 Mvid
  assign pace_on = video && ((state == ST_RUN) || (state == ST_HOLD)) && (settle == '0);

  always_comb begin
    acc_sum[0] = {4'b0, acc} + {2'b0, cur.mvid, 2'b0};
    for (int k = 1; k <= 6; k++) begin
      acc_sum[k] = {4'b0, acc} + step_const[k];
      acc_fits[k] = !acc_sum[k][27];
    end
  end

  always_comb begin
    adv = 3'd0;
    acc_next = acc_sum[0][23:0];
    for (int k = 1; k <= 6; k++) begin
      if (acc_fits[k]) begin
        adv = 3'(k);
        acc_next = acc_sum[k][23:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
      adv_q <= '0;
    end else if (!pace_on) begin
      acc <= '0;
      adv_q <= '0;
    end else begin
      acc <= acc_next;
      adv_q <= adv;
    end
  end

  // horizontal and vertical position
  assign hwrap = {1'b0, hpos} + {15'b0, adv_q} - {2'b0, cur.h_total};
  assign line_end = pace_on && !hwrap[17];
  assign vnext = (vline == v_end) ? 16'd0 : vline + 16'd1;
  assign row_active = (vline >= cur.v_start) && (vline <= v_last);
  assign row_last = (vline == v_last);
  assign row_hold = (vline == v_hold);
  assign at_be = (hpos >= {1'b0, cur.h_start});
  assign at_bs = (hpos >= h_bs);
  assign ev_ok = pace_on && !new_line_q;

  // line records
  assign head_line = {5'b0, rec_head.line};
  assign quiet = !drop_q && !use_q && !pop_d1;
  assign head_ok = rec_head_valid && quiet;
  assign head_late = (head_line >= cur.v_start);
  assign head_stale = (rec_head.frame == frame_q) && (head_line < vline);
  assign head_match = (rec_head.frame == frame_q) && (head_line == vline);
  assign lock_ok = head_ok && (first || (rec_head.frame != frame_q)) && head_late && ((head_line != cur.v_start) || (rec_head_fill >= wm_words));

  // symbol plan events
  assign be_evt = (state == ST_RUN) && ev_ok && row_active && !be_done && at_be;
  // no BS starts while the VB-ID or MSA of the BS before it is still owed
  assign bs_evt = ev_ok && !bs_done && at_bs && !be_evt && !tail_on;
  assign hold_start = video && (state == ST_HOLD) && msa_due && !tail_on && !bs_evt && !be_evt;
  assign idle_on = idle_mode || (video && (state == ST_WAIT));
  assign idle_bs = idle_on && (idle_cnt == '0) && !tail_on;
  assign bs_now = bs_evt || hold_start || idle_bs;
  assign bs_msa = ((state == ST_RUN) && row_last) || ((state == ST_HOLD) && msa_due);
  // the BS ahead of the first active line clears VB-ID bit 0, so the lock is
  // decided at the hold line's BS and kept until the line ends
  assign lock_at_bs = (state == ST_RUN) && row_hold && lock_ok && !clr;
  assign bs_vblank = video && !((state == ST_RUN) && row_active && !row_last) && !lock_bs && !lock_at_bs && (state != ST_WAIT);
  assign wait_lock = video && (state == ST_WAIT) && lock_ok && (settle == '0) && !tail_on && (idle_cnt != '0);

  always_comb begin
    case (cur.lane_code)
      2'd0:    tail_last = tail_msa ? 4'd12 : 4'd0;
      2'd1:    tail_last = tail_msa ? 4'd6 : 4'd0;
      default: tail_last = tail_msa ? 4'd3 : 4'd0;
    endcase
  end

  // load points
  assign load_point = !video || (state == ST_WAIT) || ((state == ST_HOLD) && !lock_ok) || ((state == ST_RUN) && bs_evt && row_last);
  assign load = hold_full && load_point;

  // row decision
  assign row_force = row_pending && be_evt;
  assign row_decide = row_pending && (row_force || (quiet && (!rec_head_valid || first || !head_stale)));
  assign row_take = row_decide && !row_force && !first && head_ok && head_match;
  assign row_drop = row_pending && !first && head_ok && head_stale;
  assign back_drop = !row_pending && head_ok && (((state == ST_RUN) && !first && head_stale) || ((state == ST_HOLD) && ((!first && (rec_head.frame == frame_q)) || !head_late)) || ((state == ST_WAIT) && video && !head_late));
  assign row_go = row_decide && !row_force;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
      use_q <= 1'b0;
      pop_d1 <= 1'b0;
      row_go_q <= 1'b0;
      row_use_q <= 1'b0;
    end else begin
      drop_q <= (row_drop || back_drop) && !clr;
      use_q <= row_take && !clr;
      pop_d1 <= drop_q || use_q;
      row_go_q <= row_go;
      row_use_q <= row_take && !clr;
    end
  end

  assign rec_drop = drop_q;
  assign rec_use = use_q;

  // raster state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_WAIT;
      first <= 1'b1;
      lock_bs <= 1'b0;
      frame_q <= 1'b0;
      msa_due <= 1'b0;
      hpos <= '0;
      vline <= '0;
      new_line_q <= 1'b0;
      be_done <= 1'b0;
      bs_done <= 1'b0;
      in_data <= 1'b0;
      row_pending <= 1'b0;
      idle_cnt <= '0;
      tail_on <= 1'b0;
      tail_step <= '0;
      tail_msa <= 1'b0;
      seq_vblank <= 1'b0;
      seq_no_video <= 1'b0;
      ev_frame <= 1'b0;
      ev_missing <= 1'b0;
    end else begin
      ev_frame <= 1'b0;
      ev_missing <= 1'b0;
      new_line_q <= 1'b0;

      // idle cadence; its first BS waits at a count of 0 for the tail before it
      if (idle_on && (idle_cnt != 11'd2047) && ((idle_cnt != '0) || idle_bs)) begin
        idle_cnt <= idle_cnt + 11'd1;
      end else if (!idle_on || (idle_cnt == 11'd2047)) begin
        idle_cnt <= '0;
      end

      // tail after each BS
      if (bs_now) begin
        tail_on <= 1'b1;
        tail_step <= '0;
        tail_msa <= bs_msa;
        seq_vblank <= bs_vblank;
        seq_no_video <= !video || (state == ST_WAIT);
      end else if (be_evt || (tail_on && (tail_step == tail_last))) begin
        tail_on <= 1'b0;
      end else if (tail_on) begin
        tail_step <= tail_step + 4'd1;
      end

      if (be_evt) begin
        be_done <= 1'b1;
        in_data <= 1'b1;
      end

      if (bs_evt) begin
        bs_done <= 1'b1;
      end

      if (bs_evt && lock_at_bs) begin
        lock_bs <= 1'b1;
      end

      if (bs_now) begin
        in_data <= 1'b0;
      end

      if (bs_now && msa_due) begin
        msa_due <= 1'b0;
      end

      // rows
      if (new_line_q && (state == ST_RUN) && row_active) begin
        row_pending <= 1'b1;
      end else if (row_decide) begin
        row_pending <= 1'b0;
      end

      if (row_decide && !row_take) begin
        ev_missing <= 1'b1;
      end

      if (clr) begin
        first <= 1'b1;
      end

      // frame lock and line stepping
      if (!video) begin
        state <= ST_WAIT;
        first <= 1'b1;
        lock_bs <= 1'b0;
        msa_due <= 1'b0;
        hpos <= '0;
        in_data <= 1'b0;
        row_pending <= 1'b0;
      end else if (state == ST_WAIT) begin
        hpos <= '0;
        if (wait_lock && !clr) begin
          state <= ST_HOLD;
          vline <= v_hold;
          msa_due <= 1'b1;
          first <= 1'b0;
          frame_q <= !rec_head.frame;
          tail_on <= 1'b0;
          new_line_q <= 1'b1;
          be_done <= 1'b0;
          bs_done <= 1'b0;
        end
      end else if (state == ST_HOLD) begin
        if (load) begin
          msa_due <= 1'b1;
        end
        if (lock_bs && line_end) begin
          state <= ST_RUN;
          vline <= cur.v_start;
          hpos <= hwrap[16:0];
          frame_q <= rec_head.frame;
          first <= 1'b0;
          lock_bs <= 1'b0;
          ev_frame <= 1'b1;
          new_line_q <= 1'b1;
          be_done <= 1'b0;
          bs_done <= 1'b0;
          in_data <= 1'b0;
        end else if (!lock_bs && lock_ok && !msa_due && !tail_on && !bs_now && !load && !clr && (settle == '0)) begin
          lock_bs <= 1'b1;
          hpos <= h_bs;
          bs_done <= 1'b0;
        end else if (line_end) begin
          hpos <= hwrap[16:0];
          new_line_q <= 1'b1;
          be_done <= 1'b0;
          bs_done <= 1'b0;
        end else if (pace_on) begin
          hpos <= hpos + {14'b0, adv_q};
        end
      end else begin
        if (line_end) begin
          hpos <= hwrap[16:0];
          new_line_q <= 1'b1;
          be_done <= 1'b0;
          bs_done <= 1'b0;
          in_data <= 1'b0;
          if (!row_hold) begin
            vline <= vnext;
          end else if (lock_bs) begin
            vline <= vnext;
            frame_q <= rec_head.frame;
            first <= 1'b0;
            lock_bs <= 1'b0;
            ev_frame <= 1'b1;
          end else begin
            state <= ST_HOLD;
          end
        end else if (pace_on) begin
          hpos <= hpos + {14'b0, adv_q};
        end
      end
    end
  end

  // registered, since it crosses into the ring domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else begin
      locked <= video && (state != ST_WAIT);
    end
  end

  // symbol plan
  always_comb begin
    cmd_d = '0;
    cmd_d.lane_polarity = cur.lane_polarity;
    cmd_d.lane_code = cur.lane_code;
    cmd_d.vblank = seq_vblank;
    cmd_d.no_video = seq_no_video;
    cmd_d.step = tail_step;
    cmd_d.msa = tail_msa;
    cmd_d.row_start = row_go_q || row_force;
    cmd_d.row_use = row_go_q && row_use_q;
    if (!cur.link_enable) begin
      cmd_d.kind = CMD_OFF;
    end else if (cur.pattern == 2'd1) begin
      cmd_d.kind = CMD_TPS1;
    end else if (cur.pattern == 2'd2) begin
      cmd_d.kind = CMD_TPS2;
    end else if (be_evt) begin
      cmd_d.kind = CMD_BE;
    end else if (bs_now) begin
      cmd_d.kind = CMD_BS;
      cmd_d.vblank = bs_vblank;
      cmd_d.no_video = !video || (state == ST_WAIT);
    end else if (tail_on) begin
      cmd_d.kind = CMD_TAIL;
    end else if (in_data) begin
      cmd_d.kind = CMD_DATA;
    end else begin
      cmd_d.kind = CMD_BLANK;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_q <= '0;
    end else begin
      cmd_q <= cmd_d;
    end
  end

  assign cmd = cmd_q;

  // underflow, once per row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uf_seen <= 1'b0;
      ev_underflow <= 1'b0;
    end else begin
      ev_underflow <= underflow && !uf_seen;
      if (cmd_q.row_start) begin
        uf_seen <= 1'b0;
      end else if (underflow) begin
        uf_seen <= 1'b1;
      end
    end
  end

endmodule
