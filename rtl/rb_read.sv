module rb_read
  import brg_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clr,             // link end of the link and DSI crossing clear
  input  logic           scan_en,
  input  logic           port_off,        // memory test: no functional read
  input  logic           capture_on,      // memory test: every capture flop loads

  // rate buffer pointers
  input  logic [9:0]     wr_ptr_gray,     // from rb_write, dsi_byteclk
  output logic [9:0]     rel_ptr_gray,

  // rb_mem port B, one address per column
  output logic [3:0]      b_en,
  output logic [3:0][8:0] b_addr,
  input  logic [255:0]    b_dout,

  // rec_fifo read side
  input  line_rec_t      rec_rdata,
  input  logic           rec_empty,
  output logic           rec_pop,

  // record head, to the raster
  output logic           rec_head_valid,
  output line_rec_t      rec_head,
  output logic [9:0]     rec_head_fill,   // words written from the head record's address
  input  logic           rec_drop,        // pop the head
  input  logic           rec_use,         // pop the head and keep its address for the next row
  input  logic [13:0]    line_words,      // words of one line

  // reads of 4-byte columns, from the packer
  input  logic           line_start,
  input  logic           line_use,
  input  logic [2:0]     read_columns,    // read this many columns from the read address
  input  logic [2:0]     skip_columns,    // pass this many columns, they are sent as zeros
  output logic [2:0]     ready_columns,   // written columns of the line from the read address, at most 4
  output logic           ready_end,       // the ready columns end the line
  output logic           line_done,       // every word of the line is passed
  output logic [255:0]   cap_data,        // capture flops, bank 1 in [255:128]
  output logic [3:0]     cap_bank,        // bank of each column of the last read
  output logic [1:0]     cap_first        // column of the first bytes of the last read
);

  logic [9:0]   wr_gray_sync;
  logic [9:0]   wr_bin_d;
  logic [9:0]   wr_bin;
  logic [9:0]   rd_addr;
  logic [9:0]   rd_next;
  logic [1:0]   rd_column;
  logic [9:0]   line_addr;
  logic [13:0]  words_left;
  logic         ready_one_q;
  logic         ready_two_q;
  logic         done_q;
  logic [9:0]   rel_bin;
  logic [9:0]   rel_next;
  logic [9:0]   rel_gray;
  logic         rel_step;
  logic [9:0]   diff_hold;
  logic [9:0]   diff_line;
  logic [9:0]   ahead_hold;
  logic [9:0]   ahead_line;
  logic [9:0]   diff_rel_rd;
  logic [9:0]   diff_rel_wr;
  logic [2:0]   avail;
  logic [1:0]   avail_line;
  logic [2:0]   columns;
  logic         take;
  logic         carry;
  logic [2:0]   column_sum;
  logic [3:0][1:0] column_step;
  logic [3:0]   column_read;
  logic [3:0]   b_en_q;
  logic [3:0][8:0] b_addr_q;
  logic [1:0]   first_l1;
  logic [3:0]   read_d1;
  logic [3:0]   bank_d1;
  logic [1:0]   first_d1;
  logic [3:0]   cap_bank_q;
  logic [1:0]   cap_first_q;
  logic [1:0][3:0] cap_clk;
  line_rec_t    head_q;
  logic         head_valid_q;
  logic [9:0]   head_fill_q;
  logic         skip_on;

  // write pointer crossing
  cdc_sync #(
    .WIDTH  (10),
    .STAGES (2)
  ) u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clr   (clr),
    .d     (wr_ptr_gray),
    .q     (wr_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      wr_bin_d[i] = ^(wr_gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bin <= '0;
    end else if (clr) begin
      wr_bin <= '0;
    end else begin
      wr_bin <= wr_bin_d;
    end
  end

  // words available: a distance from 1 to 512 is ahead, a larger one is behind after skipped words
  assign diff_hold = wr_bin - rd_addr;
  assign diff_line = wr_bin - line_addr;
  assign ahead_hold = diff_hold - 10'd1;
  assign ahead_line = diff_line - 10'd1;
  assign avail[0] = !ahead_hold[9];
  assign avail[1] = !ahead_hold[9] && (ahead_hold[8:0] >= 9'd1);
  assign avail[2] = !ahead_hold[9] && (ahead_hold[8:0] >= 9'd2);
  assign avail_line[0] = !ahead_line[9];
  assign avail_line[1] = !ahead_line[9] && (ahead_line[8:0] >= 9'd1);

  // read position in columns, and the words of the line not yet passed
  assign columns = read_columns | skip_columns;
  assign take = (columns != '0) && !done_q;
  assign column_sum = {1'b0, rd_column} + columns;
  assign carry = column_sum[2];
  assign rd_next = rd_addr + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= '0;
      rd_column <= '0;
      words_left <= '0;
      ready_one_q <= 1'b0;
      ready_two_q <= 1'b0;
      done_q <= 1'b1;
    end else if (clr) begin
      rd_addr <= '0;
      rd_column <= '0;
      words_left <= '0;
      ready_one_q <= 1'b0;
      ready_two_q <= 1'b0;
      done_q <= 1'b1;
    end else if (line_start) begin
      rd_column <= '0;
      if (line_use) begin
        rd_addr <= line_addr;
        words_left <= line_words;
      end else begin
        words_left <= '0;
      end
      ready_one_q <= line_use && (line_words != '0) && avail_line[0];
      ready_two_q <= line_use && (line_words > 14'd1) && avail_line[1];
      done_q <= !line_use || (line_words == '0);
    end else if (skip_on) begin
      rd_addr <= line_addr;
      rd_column <= '0;
    end else if (take && carry) begin
      rd_addr <= rd_next;
      rd_column <= column_sum[1:0];
      words_left <= words_left - 14'd1;
      ready_one_q <= avail[1] && (words_left > 14'd1);
      ready_two_q <= avail[2] && (words_left > 14'd2);
      done_q <= (words_left == 14'd1);
    end else begin
      if (take) begin
        rd_column <= column_sum[1:0];
      end
      ready_one_q <= avail[0] && (words_left != '0);
      ready_two_q <= avail[1] && (words_left > 14'd1);
      done_q <= (words_left == '0);
    end
  end

  // a read that runs into the next word needs that word written and inside the line;
  // the flags of the clock before a clear would offer columns that port B does not read
  always_comb begin
    if (clr) begin
      ready_columns = '0;
    end else if (ready_two_q) begin
      ready_columns = 3'd4;
    end else if (ready_one_q) begin
      ready_columns = 3'd4 - {1'b0, rd_column};
    end else begin
      ready_columns = '0;
    end
  end

  assign ready_end = ready_one_q && (words_left == 14'd1) && !clr;
  assign line_done = done_q || clr;

  // release pointer, one word a clock and never past the written words
  assign diff_rel_rd = rd_addr - rel_bin;
  assign diff_rel_wr = wr_bin - rel_bin;
  assign rel_step = (diff_rel_rd[9] ? (diff_rel_rd[8:0] == '0) : (diff_rel_rd[8:0] != '0)) && (diff_rel_wr != '0);
  assign rel_next = rel_bin + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_bin <= '0;
      rel_gray <= '0;
    end else if (clr) begin
      rel_bin <= '0;
      rel_gray <= '0;
    end else if (rel_step) begin
      rel_bin <= rel_next;
      rel_gray <= rel_next ^ (rel_next >> 1);
    end
  end

  assign rel_ptr_gray = rel_gray;

  // columns of this read, from the read column on and wrapping into the next word
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      column_step[j] = 2'(j) - rd_column;
      column_read[j] = !done_q && ({1'b0, column_step[j]} < read_columns);
    end
  end

  // port B, L1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_en_q <= '0;
      b_addr_q <= '0;
      first_l1 <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        b_en_q[j] <= column_read[j] && !clr && !port_off;
        if (column_read[j]) begin
          b_addr_q[j] <= (2'(j) < rd_column) ? rd_next[8:0] : rd_addr[8:0];
        end
      end
      if (column_read != '0) begin
        first_l1 <= rd_column;
      end
    end
  end

  assign b_en = b_en_q;
  assign b_addr = b_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= '0;
      bank_d1 <= '0;
      first_d1 <= '0;
      cap_bank_q <= '0;
      cap_first_q <= '0;
    end else begin
      read_d1 <= b_en_q;
      first_d1 <= first_l1;
      for (int j = 0; j < 4; j++) begin
        bank_d1[j] <= b_addr_q[j][8];
        if (read_d1[j]) begin
          cap_bank_q[j] <= bank_d1[j];
        end
      end
      if (read_d1 != '0) begin
        cap_first_q <= first_d1;
      end
    end
  end

  // capture flops at the macro pins, L2, one group per macro
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar j = 0; j < 4; j++) begin : g_column
      icg u_cap_gate (
        .clk     (clk),
        .en      ((read_d1[j] && (bank_d1[j] == 1'(b))) || capture_on),
        .test_en (scan_en),
        .gclk    (cap_clk[b][j])
      );

      logic [31:0] capture;

      always_ff @(posedge cap_clk[b][j]) begin
        capture <= b_dout[128*b + 32*j +: 32];
      end

      assign cap_data[128*b + 32*j +: 32] = capture;
    end
  end

  assign cap_bank = cap_bank_q;
  assign cap_first = cap_first_q;

  // record head
  assign rec_pop = (rec_drop || rec_use) && !clr;

  // from a discard until the next use, the line address follows the first
  // record still queued and the read address follows it, so the words ahead
  // of that record are released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_on <= 1'b0;
    end else if (clr || rec_use) begin
      skip_on <= 1'b0;
    end else if (rec_drop) begin
      skip_on <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      head_valid_q <= 1'b0;
      head_fill_q <= '0;
      line_addr <= '0;
    end else if (clr) begin
      head_q <= '0;
      head_valid_q <= 1'b0;
      head_fill_q <= '0;
      line_addr <= '0;
    end else begin
      head_q <= rec_rdata;
      head_valid_q <= !rec_empty && !rec_pop;
      head_fill_q <= wr_bin - rec_rdata.addr;
      if (rec_use || rec_drop || (skip_on && head_valid_q)) begin
        line_addr <= head_q.addr;
      end
    end
  end

  // the head read before a clear is gone in its first clock
  assign rec_head_valid = head_valid_q && !clr;
  assign rec_head = head_q;
  assign rec_head_fill = head_fill_q;

endmodule
