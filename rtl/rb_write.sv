module rb_write
  import brg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clr,
  input  logic         scan_en,

  // from pkt_parse
  input  logic         pix_valid,
  input  logic [63:0]  pix_data,
  input  logic [3:0]   pix_bytes,
  input  logic [2:0]   pix_start,
  input  logic [3:0]   pix_stop,
  input  logic         line_begin,
  input  logic         line_end,
  input  logic [1:0]   ev_vss,
  input  logic [1:0]   ev_hss,

  // rate buffer port a
  output logic         a_en,
  output logic [8:0]   a_addr,
  output logic [127:0] a_din,

  // pointers, gray coded
  output logic [9:0]   wr_ptr_gray,
  input  logic [9:0]   rel_ptr_gray,

  // line records
  output logic         rec_push,
  output line_rec_t    rec_data,
  input  logic         rec_full,

  output logic         ev_overflow,

  // memory test: request from the link side and the answers {quiet, refusal, hold}
  input  logic         bist_req,
  input  logic         dsi_quiet,
  output logic         bist_hold,
  output logic [2:0]   bist_answer,
  output logic         buffer_clr
);

  // memory test hold: one answer per request, kept until the request falls;
  // a hold empties this side of the buffer as a reset does
  logic bist_req_seen;
  logic answered;
  logic held;
  logic refused;
  logic buf_clr;
  logic quiet_now;

  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_bist_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clr   (clr),
    .d     (bist_req),
    .q     (bist_req_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answered <= 1'b0;
      held <= 1'b0;
      refused <= 1'b0;
      bist_answer <= '0;
    end else if (clr) begin
      answered <= 1'b0;
      held <= 1'b0;
      refused <= 1'b0;
      bist_answer <= '0;
    end else begin
      if (!bist_req_seen) begin
        answered <= 1'b0;
        held <= 1'b0;
        refused <= 1'b0;
      end else if (!answered) begin
        answered <= 1'b1;
        held <= quiet_now;
        refused <= !quiet_now;
      end
      // the hold answer leaves one clock after port a's enable is low
      bist_answer <= {quiet_now, refused, held && !a_en};
    end
  end

  assign buf_clr = clr | held;
  assign bist_hold = held;
  assign buffer_clr = buf_clr;

  // frame and line numbers
  logic        synced;
  logic        frame;
  logic [10:0] line;
  logic        frame_mid;
  logic [10:0] line_mid;
  logic        frame_next;
  logic [10:0] line_next;

  // line assembly
  logic         line_open;
  logic         line_drop;
  logic [2:0]   rotation;
  logic [3:0]   fill;
  logic [127:0] acc;
  logic [9:0]   alloc;
  logic         flush_pending;
  logic [8:0]   flush_addr;

  assign quiet_now = dsi_quiet & ~line_open & ~flush_pending;

  // release pointer from the link side
  logic [9:0]  rel_gray_sync;
  logic [9:0]  rel_bin_next;
  logic [9:0]  rel_bin;
  logic [9:0]  used;
  logic        room_one;
  logic        room_two;

  cdc_sync #(
    .WIDTH  (10),
    .STAGES (2)
  ) u_rel_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clr   (buf_clr),
    .d     (rel_ptr_gray),
    .q     (rel_gray_sync)
  );

  for (genvar i = 0; i < 10; i++) begin : g_rel_bin
    assign rel_bin_next[i] = ^rel_gray_sync[9:i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_bin <= '0;
    end else if (buf_clr) begin
      rel_bin <= '0;
    end else begin
      rel_bin <= rel_bin_next;
    end
  end

  assign used = alloc - rel_bin;
  assign room_one = ~used[9];
  assign room_two = ~used[9] & (used != 10'd511);

  // byte rotation of the line, so line byte i lands in lane i mod 16
  logic [2:0]  turn;
  logic [63:0] rotated;

  assign turn = line_begin ? pix_start : rotation;

  for (genvar q = 0; q < 8; q++) begin : g_rotate
    assign rotated[8*q +: 8] = pix_data[8*((q + turn) % 8) +: 8];
  end

  // bytes of the open line
  // next to a line start the open line has at most byte 0 left, which bypasses the rotation
  logic         take_a;
  logic [4:0]   total;
  logic         complete;
  logic         end_open;
  logic [127:0] word_a;
  logic [127:0] remainder;

  assign take_a = pix_valid & line_open & ~line_drop;
  assign total = {1'b0, fill} + (take_a ? {1'b0, pix_bytes} : 5'd0);
  assign complete = take_a & total[4];
  assign end_open = line_end & line_open;

  logic [15:0] above_fill;

  assign above_fill = 16'hFFFF << fill;

  for (genvar l = 0; l < 16; l++) begin : g_lane
    logic [3:0] offset;
    logic       in_a;
    logic [7:0] byte_a;

    assign offset = 4'(l) - fill;
    assign in_a = take_a & ({1'b0, offset} < {1'b0, pix_bytes});
    assign byte_a = line_begin ? pix_data[7:0] : rotated[8*(l % 8) +: 8];
    assign word_a[8*l +: 8] = (in_a & above_fill[l]) ? byte_a : acc[8*l +: 8];
    assign remainder[8*l +: 8] = (in_a & ~above_fill[l]) ? byte_a : 8'h00;
  end

  // bytes of a line that starts in this word
  logic         begin_take;
  logic         begin_full;
  logic [3:0]   head_count;
  logic [127:0] head;

  assign begin_take = line_begin & synced & ~rec_full;
  assign begin_full = line_begin & synced & rec_full;
  assign head_count = pix_stop - {1'b0, pix_start};

  for (genvar l = 0; l < 16; l++) begin : g_head
    if (l < 8) begin : g_low
      assign head[8*l +: 8] = (4'(l) < head_count) ? rotated[8*l +: 8] : 8'h00;
    end else begin : g_high
      assign head[8*l +: 8] = 8'h00;
    end
  end

  // words to write: a full word, or the last word of a line padded with zeros
  logic want_a;
  logic want_flush;
  logic write_a;
  logic write_flush;
  logic lost_a;
  logic lost_flush;
  logic overflow;
  logic write;
  logic [9:0] alloc_next;

  assign want_a = complete | (end_open & ~line_drop & (total != 5'd0));
  assign want_flush = complete & end_open & (total[3:0] != 4'd0);
  assign write_a = want_a & room_one;
  assign write_flush = want_flush & room_two;
  assign lost_a = want_a & ~room_one;
  assign lost_flush = want_flush & ~room_two;
  assign overflow = ((lost_a | lost_flush) & ~line_drop) | begin_full;
  assign write = write_a | flush_pending;
  assign alloc_next = alloc + {9'd0, write_a} + {9'd0, write_flush};

  // sync events after the line start of the same word
  always_comb begin
    frame_mid = frame;
    line_mid = line;
    if (ev_vss[0]) begin
      frame_mid = ~frame;
      line_mid = '0;
    end else if (ev_hss[0]) begin
      line_mid = line + 11'd1;
    end
    frame_next = frame_mid;
    line_next = line_mid;
    if (ev_vss[1]) begin
      frame_next = ~frame_mid;
      line_next = '0;
    end else if (ev_hss[1]) begin
      line_next = line_mid + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      frame <= 1'b0;
      line <= '0;
    end else if (buf_clr) begin
      synced <= 1'b0;
    end else begin
      frame <= frame_next;
      line <= line_next;
      if (|ev_vss) begin
        synced <= 1'b1;
      end
    end
  end

  // line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      line_drop <= 1'b0;
      rotation <= '0;
      fill <= '0;
      alloc <= '0;
      flush_pending <= 1'b0;
      flush_addr <= '0;
    end else if (buf_clr) begin
      line_open <= 1'b0;
      line_drop <= 1'b0;
      rotation <= '0;
      fill <= '0;
      alloc <= '0;
      flush_pending <= 1'b0;
      flush_addr <= '0;
    end else begin
      alloc <= alloc_next;
      flush_pending <= write_flush;
      flush_addr <= alloc[8:0] + 9'd1;
      if (begin_take) begin
        line_open <= 1'b1;
        line_drop <= 1'b0;
        rotation <= pix_start;
        fill <= head_count;
      end else if (end_open | begin_full) begin
        line_open <= 1'b0;
        line_drop <= 1'b0;
        fill <= write_flush ? total[3:0] : 4'd0;
      end else if (flush_pending) begin
        fill <= 4'd0;
      end else begin
        if (lost_a) begin
          line_drop <= 1'b1;
        end
        if (take_a & ~lost_a) begin
          fill <= total[3:0];
        end
      end
    end
  end

  // accumulated bytes, lanes above the fill level stay zero
  logic         acc_load;
  logic [127:0] acc_next;
  logic         acc_gclk;

  always_comb begin
    if (buf_clr) begin
      acc_next = '0;
    end else if (begin_take) begin
      acc_next = head;
    end else if (lost_a | (complete & end_open & ~write_flush)) begin
      acc_next = '0;
    end else if (complete) begin
      acc_next = remainder;
    end else if (end_open | begin_full | flush_pending) begin
      acc_next = '0;
    end else begin
      acc_next = word_a;
    end
  end

  assign acc_load = buf_clr | begin_take | end_open | begin_full | flush_pending | take_a;

  icg u_acc_icg (
    .clk     (clk),
    .en      (acc_load),
    .test_en (scan_en),
    .gclk    (acc_gclk)
  );

  always_ff @(posedge acc_gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= acc_next;
    end
  end

  // port a, registered at the macro inputs
  logic din_gclk;

  icg u_din_icg (
    .clk     (clk),
    .en      (write),
    .test_en (scan_en),
    .gclk    (din_gclk)
  );

  always_ff @(posedge din_gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_din <= '0;
      a_addr <= '0;
    end else begin
      a_din <= flush_pending ? acc : word_a;
      a_addr <= flush_pending ? flush_addr : alloc[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_en <= 1'b0;
    end else begin
      a_en <= write & ~buf_clr;
    end
  end

  // written words, published one clock after the write
  logic [9:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      wr_ptr_gray <= '0;
    end else if (buf_clr) begin
      written <= '0;
      wr_ptr_gray <= '0;
    end else begin
      written <= written + {9'd0, a_en};
      wr_ptr_gray <= written ^ (written >> 1);
    end
  end

  // line record at the start of every line
  assign rec_push = begin_take & ~buf_clr;
  assign rec_data.frame = frame;
  assign rec_data.line = line;
  assign rec_data.addr = alloc_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overflow <= 1'b0;
    end else begin
      ev_overflow <= overflow & ~buf_clr;
    end
  end

endmodule
