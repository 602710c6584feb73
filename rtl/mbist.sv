module mbist
  import brg_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ring_clr,       // link end of the link and ring crossing clear
  input  logic          dsi_clr,        // link end of the link and DSI crossing clear

  // start from the ring side
  input  logic          start_valid,
  input  logic          start_tag,

  // loaded link enable
  input  logic          link_enable,

  // DSI side request and its answers {quiet, refusal, hold}
  output logic          request,
  input  logic [2:0]    answer_raw,

  // link side of the rate buffer
  output logic          port_off,       // port B functional reads forced off
  output logic          buffer_clr,     // read side emptied as after a reset
  output logic          capture_on,     // every capture gate of rb_read open

  // BIST pins, one set for all eight macros
  output logic          bist_en,
  output logic          a_men,
  output logic          a_wen,
  output logic          b_men,
  output logic          b_ren,
  output logic [7:0]    addr,
  output logic [31:0]   din,
  input  logic [255:0]  cap_data,

  // results to the ring side
  output mbist_result_t result,
  output logic          result_take,
  input  logic          result_busy
);

  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_ASK = 3'd1;
  localparam logic [2:0] ST_RISE = 3'd2;
  localparam logic [2:0] ST_MARCH = 3'd3;
  localparam logic [2:0] ST_DRAIN = 3'd4;
  localparam logic [2:0] ST_FALL = 3'd5;
  localparam logic [2:0] ST_RELEASE = 3'd6;

  localparam logic [9:0] WAIT_LAST = 10'd1023;

  // reason bits
  localparam int R_LINK = 0;
  localparam int R_DSI = 1;
  localparam int R_RUNNING = 3;
  localparam int R_NO_ANSWER = 4;
  localparam int R_LINK_LOAD = 5;
  localparam int R_DSI_RESET = 6;
  localparam int R_NO_RELEASE = 7;

  // answers from the DSI side
  logic [2:0] answer;
  logic       hold;
  logic       refuse;
  logic       quiet;

  cdc_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_answer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clr   (dsi_clr),
    .d     (answer_raw),
    .q     (answer)
  );

  assign hold = answer[0];
  assign refuse = answer[1];
  assign quiet = answer[2];

  // the unit is clocked only while a start arrives, a test runs or the ring crossing clears
  logic [2:0] state;
  logic       run_active;
  logic       run_clk;

  assign run_active = (state != ST_IDLE) || start_valid || ring_clr || !rst_n;

  icg u_run_gate (
    .clk     (clk),
    .en      (run_active),
    .test_en (scan_en),
    .gclk    (run_clk)
  );

  // march position
  logic [9:0] count;
  logic [2:0] element;
  logic       background;
  logic       turn;
  logic       hold_seen;

  // one operation a clock; elements 1 to 4 read word i in one clock and write it in the next
  logic       two_ops;
  logic       down;
  logic [7:0] word;
  logic       op_read;
  logic       op_write;
  logic       write_one;
  logic       step_last;
  logic       march_last;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign word = (two_ops ? count[8:1] : count[7:0]) ^ {8{down}};
  assign op_read = two_ops ? !count[0] : (element == 3'd5);
  assign op_write = !op_read;
  assign write_one = (element == 3'd1) || (element == 3'd3);
  assign step_last = two_ops ? (count[8:0] == 9'h1FF) : (count[7:0] == 8'hFF);
  assign march_last = step_last && (element == 3'd5) && background;

  // data of a word: solid 0, or the checkerboard 0x55555555 at even and 0xAAAAAAAA at odd words
  function automatic logic [1:0] pattern(input logic board, input logic odd, input logic value);
    pattern = {board & odd, board & ~odd} ^ {2{value}};
  endfunction

  logic [1:0] write_pattern;

  assign write_pattern = pattern(background, word[0], write_one);

  // read pipeline: issued, in the macros, in the capture flops
  logic        issue_valid;
  logic [11:0] issue_tag;
  logic        sample_valid;
  logic [11:0] sample_tag;
  logic [11:0] check_tag;

  // results
  mbist_result_t res;

  // write data: every even bit of the word carries din_pair[0] and every odd bit din_pair[1]
  logic [1:0] din_pair;

  // compare of the read in the capture flops. Each channel of the array keeps
  // the bits of its own first failing read in registers placed with its
  // capture flops, so that only its mismatch flags and one word leave it: the
  // upper channel holds macros 0, 1, 4 and 5, the lower one 2, 3, 6 and 7.
  // The channel that holds the lowest macro of the first failing read has
  // loaded its word in the same clock, so the result reads the first failing
  // bits from the channel of the macro in res.first. Each channel has its own
  // copy of the expected pattern and of the read strobe, registered with the
  // tag, and the mismatch flags are registered before they cross the array to
  // the results, which follow one clock later
  logic [1:0]  check_pattern [2];
  logic [1:0]  check_live;
  logic [7:0]  mismatch_q;
  logic [11:0] verdict_tag;
  logic [31:0] expected [2];
  logic [31:0] difference [8];
  logic [7:0]  mismatch;
  logic [1:0]  channel_seen;
  logic [31:0] channel_bits [2];
  logic [31:0] channel_pick [2];
  logic [2:0]  lowest;
  logic        results_clear;

  assign expected[0] = {16{check_pattern[0]}};
  assign expected[1] = {16{check_pattern[1]}};

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      difference[m] = cap_data[32*m +: 32] ^ expected[m[1]];
      mismatch[m] = check_live[m[1]] && (difference[m] != '0);
    end
    // lowest failing macro of a channel: macro 2c, 2c+1, 2c+4, then 2c+5
    for (int c = 0; c < 2; c++) begin
      if (mismatch[2*c]) begin
        channel_pick[c] = difference[2*c];
      end else if (mismatch[2*c+1]) begin
        channel_pick[c] = difference[2*c+1];
      end else if (mismatch[2*c+4]) begin
        channel_pick[c] = difference[2*c+4];
      end else begin
        channel_pick[c] = difference[2*c+5];
      end
    end
    lowest = '0;
    for (int m = 7; m >= 0; m--) begin
      if (mismatch_q[m]) begin
        lowest = 3'(m);
      end
    end
  end

  // first failing word of each channel, cleared with the results at a start
  assign results_clear = (state == ST_ASK) && !link_enable && !dsi_clr && request && hold;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_seen <= '0;
      channel_bits[0] <= '0;
      channel_bits[1] <= '0;
    end else if (results_clear) begin
      channel_seen <= '0;
      channel_bits[0] <= '0;
      channel_bits[1] <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (!channel_seen[c] && (mismatch[2*c +: 2] != '0 || mismatch[2*c+4 +: 2] != '0)) begin
          channel_seen[c] <= 1'b1;
          channel_bits[c] <= channel_pick[c];
        end
      end
    end
  end

  // sequencer
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      count <= '0;
      element <= '0;
      background <= 1'b0;
      turn <= 1'b0;
      hold_seen <= 1'b0;
      request <= 1'b0;
      bist_en <= 1'b0;
      a_men <= 1'b0;
      b_men <= 1'b0;
      addr <= '0;
      din_pair <= '0;
      issue_valid <= 1'b0;
      issue_tag <= '0;
      sample_valid <= 1'b0;
      sample_tag <= '0;
      check_tag <= '0;
      check_pattern[0] <= '0;
      check_pattern[1] <= '0;
      check_live <= '0;
      mismatch_q <= '0;
      verdict_tag <= '0;
      res <= '0;
    end else begin
      a_men <= 1'b0;
      b_men <= 1'b0;
      issue_valid <= 1'b0;
      sample_valid <= issue_valid;
      sample_tag <= issue_tag;
      check_tag <= sample_tag;
      for (int c = 0; c < 2; c++) begin
        check_pattern[c] <= pattern(sample_tag[8], sample_tag[0], (sample_tag[11:9] == 3'd2) || (sample_tag[11:9] == 3'd4));
      end
      check_live <= {2{sample_valid}};
      mismatch_q <= mismatch;
      verdict_tag <= check_tag;

      // first failing read, lowest macro of its clock
      if (mismatch_q != '0) begin
        res.fail_map <= res.fail_map | mismatch_q;
        if (res.fail_map == '0) begin
          res.first <= {verdict_tag[11:8], lowest};
          res.first_addr <= verdict_tag[7:0];
        end
      end

      // the ring crossing restarts from tag 0 at either end's reset
      if (ring_clr) begin
        res.tag <= 1'b0;
      end else if (start_valid) begin
        res.tag <= start_tag;
        if (state != ST_IDLE) begin
          res.refused <= 1'b1;
          res.reason <= 8'd1 << R_RUNNING;
        end else if (link_enable) begin
          res.refused <= 1'b1;
          res.done <= 1'b0;
          res.fail <= 1'b0;
          res.aborted <= 1'b0;
          res.reason <= {6'd0, !quiet, 1'b1};
        end else begin
          res.busy <= 1'b1;
          res.refused <= 1'b0;
          res.done <= 1'b0;
          res.fail <= 1'b0;
          res.aborted <= 1'b0;
          res.reason <= '0;
        end
      end

      case (state)
        ST_IDLE: begin
          if (start_valid && !ring_clr && !link_enable) begin
            state <= ST_ASK;
            count <= '0;
            hold_seen <= 1'b0;
          end
        end

        // the request waits for the DSI crossing, and then 1024 clocks for an answer
        ST_ASK: begin
          if (link_enable) begin
            res.refused <= 1'b1;
            res.reason[R_LINK] <= 1'b1;
            state <= ST_RELEASE;
            request <= 1'b0;
            count <= '0;
          end else if (dsi_clr) begin
            request <= 1'b0;
            count <= '0;
          end else if (request && hold) begin
            hold_seen <= 1'b1;
            res.fail_map <= '0;
            res.first <= '0;
            res.first_addr <= '0;
            state <= ST_RISE;
            bist_en <= 1'b1;
          end else if (request && refuse) begin
            res.refused <= 1'b1;
            res.reason[R_DSI] <= 1'b1;
            state <= ST_RELEASE;
            request <= 1'b0;
            count <= '0;
          end else if (count == WAIT_LAST) begin
            res.refused <= 1'b1;
            res.reason[R_NO_ANSWER] <= 1'b1;
            state <= ST_RELEASE;
            request <= 1'b0;
            count <= '0;
          end else begin
            request <= 1'b1;
            count <= count + 10'd1;
          end
        end

        // one idle clock with the BIST enables high, then the march
        ST_RISE, ST_MARCH: begin
          if (link_enable) begin
            if (state == ST_RISE) begin
              res.refused <= 1'b1;
              res.reason[R_LINK] <= 1'b1;
            end else begin
              res.aborted <= 1'b1;
              res.reason[R_LINK_LOAD] <= 1'b1;
            end
            state <= ST_DRAIN;
            count <= '0;
          end else if (!hold) begin
            res.aborted <= 1'b1;
            res.reason[R_DSI_RESET] <= 1'b1;
            state <= ST_DRAIN;
            count <= '0;
          end else if (state == ST_RISE) begin
            // the first write of element 0 leaves with the end of the idle clock
            state <= ST_MARCH;
            a_men <= 1'b1;
            addr <= '0;
            din_pair <= '0;
            count <= 10'd1;
            element <= '0;
            background <= 1'b0;
            turn <= 1'b0;
          end else if (turn) begin
            turn <= 1'b0;
          end else begin
            a_men <= op_write;
            b_men <= op_read;
            addr <= word;
            din_pair <= write_pattern;
            issue_valid <= op_read;
            issue_tag <= {element, background, word};
            if (march_last) begin
              state <= ST_DRAIN;
              count <= '0;
            end else if (step_last) begin
              turn <= 1'b1;
              count <= '0;
              if (element == 3'd5) begin
                element <= '0;
                background <= 1'b1;
              end else begin
                element <= element + 3'd1;
              end
            end else begin
              count <= count + 10'd1;
            end
          end
        end

        // the last access, then two idle clocks while the last read is compared; its
        // registered mismatch flags reach the results with the fall
        ST_DRAIN: begin
          count <= count + 10'd1;
          if (count == 10'd2) begin
            state <= ST_FALL;
            bist_en <= 1'b0;
          end
        end

        ST_FALL: begin
          if (!res.aborted && !res.refused) begin
            res.done <= 1'b1;
            res.fail <= (res.fail_map | mismatch_q) != '0;
          end
          state <= ST_RELEASE;
          request <= 1'b0;
          count <= '0;
        end

        // the request falls, and the DSI side drops its answer once it sees that
        ST_RELEASE: begin
          if (hold) begin
            hold_seen <= 1'b1;
          end
          if (!hold && !refuse) begin
            state <= ST_IDLE;
            res.busy <= 1'b0;
          end else if (count == WAIT_LAST) begin
            res.done <= 1'b0;
            res.fail <= 1'b0;
            res.aborted <= 1'b1;
            res.reason[R_NO_RELEASE] <= 1'b1;
            state <= ST_IDLE;
            res.busy <= 1'b0;
          end else begin
            count <= count + 10'd1;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign din = {16{din_pair}};
  assign a_wen = a_men;
  assign b_ren = b_men;
  assign port_off = state != ST_IDLE;
  assign buffer_clr = hold_seen && ((state == ST_FALL) || (state == ST_RELEASE));
  assign capture_on = sample_valid;

  // results go to the ring side whenever they may have changed since the last transfer
  logic dirty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 1'b1;
    end else begin
      dirty <= ring_clr || run_active || (dirty && !result_take);
    end
  end

  // the first failing bits come from the channel of the first failing macro
  always_comb begin
    result = res;
    result.first_bits = channel_bits[res.first[1]];
  end
  assign result_take = dirty && !result_busy && !ring_clr;

endmodule
