module pkt_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // bytes 0 to 7 of the word and the first two of the next
  input  logic [79:0] data,

  // payload of the packet that runs through the crc loop
  input  logic        loop_valid,
  input  logic        loop_cont,
  input  logic [2:0]  loop_lo,
  input  logic [2:0]  loop_hi,
  input  logic        loop_keep,
  input  logic        loop_check,
  input  logic        seed_last,

  // checks against a fixed value, the checksum follows byte end
  input  logic        fix0_valid,
  input  logic [2:0]  fix0_end,
  input  logic        fix1_valid,
  input  logic [2:0]  fix1_end,
  input  logic        fix1_last,

  output logic [1:0]  ev_crc_error
);

  localparam logic [15:0] SEED = 16'hFFFF;

  function automatic logic [15:0] crc_byte(input logic [15:0] state, input logic [7:0] value);
    logic [15:0] next;
    logic        feedback;
    next = state;
    for (int i = 0; i < 8; i++) begin
      feedback = next[0] ^ value[i];
      next = {1'b0, next[15:1]} ^ (feedback ? 16'h8408 : 16'h0000);
    end
    return next;
  endfunction

  function automatic logic [15:0] crc_zeros(input logic [15:0] state, input int count);
    logic [15:0] next;
    next = state;
    for (int i = 0; i < count; i++) begin
      next = crc_byte(next, 8'h00);
    end
    return next;
  endfunction

  // state that turns into the seed after count zero bytes
  function automatic logic [15:0] crc_back(input logic [15:0] state, input int count);
    logic [15:0] prev;
    logic        feedback;
    prev = state;
    for (int i = 0; i < 8 * count; i++) begin
      feedback = prev[15];
      prev = {prev[14:0] ^ (feedback ? 15'h0408 : 15'h0000), feedback};
    end
    return prev;
  endfunction

  function automatic logic [15:0] crc_word(input logic [15:0] state, input logic [63:0] value);
    logic [15:0] next;
    next = state;
    for (int i = 0; i < 8; i++) begin
      next = crc_byte(next, value[8*i +: 8]);
    end
    return next;
  endfunction

  function automatic logic [15:0] received(input logic [79:0] bytes, input logic [2:0] last);
    return bytes[8*last + 8 +: 16];
  endfunction

  logic [15:0] crc_run;
  logic [15:0] start_state;
  logic [15:0] state_in;
  logic [63:0] mask;
  logic [15:0] result;
  logic [15:0] last_byte_crc;
  logic [15:0] loop_rx;
  logic [15:0] loop_expect;
  logic [15:0] fix0_rx;
  logic [15:0] fix1_rx;
  logic [15:0] fix1_expect;
  logic        run_load;
  logic        run_gclk;
  logic        check_gclk;

  logic        loop_check_q;
  logic [15:0] result_q;
  logic [15:0] loop_expect_q;
  logic        fix0_error_q;
  logic        fix1_error_q;
  logic        loop_error;
  logic [1:0]  errors;

  // payload bytes of this word, others count as zeros
  logic [7:0] byte_mask;

  assign byte_mask = (8'hFF << loop_lo) & (8'hFF >> (3'd7 - loop_hi));

  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign mask[8*i +: 8] = {8{byte_mask[i]}};
  end

  // a payload that starts at byte lo begins from a state that the zero bytes ahead of it turn into the seed
  always_comb begin
    case (loop_lo)
      3'd0: start_state = SEED;
      3'd1: start_state = crc_back(SEED, 1);
      3'd2: start_state = crc_back(SEED, 2);
      3'd3: start_state = crc_back(SEED, 3);
      3'd4: start_state = crc_back(SEED, 4);
      3'd5: start_state = crc_back(SEED, 5);
      3'd6: start_state = crc_back(SEED, 6);
      default: start_state = crc_back(SEED, 7);
    endcase
  end

  assign state_in = loop_cont ? crc_run : start_state;
  assign result = crc_word(state_in, data[63:0] & mask);
  assign last_byte_crc = crc_byte(SEED, data[63:56]);

  // the loop ran on zeros after the last payload byte, so the received value gets the same zero bytes
  assign loop_rx = received(data, loop_hi);

  always_comb begin
    case (loop_hi)
      3'd0: loop_expect = crc_zeros(loop_rx, 7);
      3'd1: loop_expect = crc_zeros(loop_rx, 6);
      3'd2: loop_expect = crc_zeros(loop_rx, 5);
      3'd3: loop_expect = crc_zeros(loop_rx, 4);
      3'd4: loop_expect = crc_zeros(loop_rx, 3);
      3'd5: loop_expect = crc_zeros(loop_rx, 2);
      3'd6: loop_expect = crc_zeros(loop_rx, 1);
      default: loop_expect = loop_rx;
    endcase
  end

  assign fix0_rx = received(data, fix0_end);
  assign fix1_rx = received(data, fix1_end);
  assign fix1_expect = fix1_last ? last_byte_crc : SEED;

  // running state
  assign run_load = (loop_valid & loop_keep) | seed_last;

  icg u_run_icg (
    .clk     (clk),
    .en      (run_load),
    .test_en (scan_en),
    .gclk    (run_gclk)
  );

  always_ff @(posedge run_gclk or negedge rst_n) begin
    if (!rst_n) begin
      crc_run <= SEED;
    end else begin
      crc_run <= seed_last ? last_byte_crc : result;
    end
  end

  // compare stage
  icg u_check_icg (
    .clk     (clk),
    .en      (loop_valid & loop_check),
    .test_en (scan_en),
    .gclk    (check_gclk)
  );

  always_ff @(posedge check_gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
      loop_expect_q <= '0;
    end else begin
      result_q <= result;
      loop_expect_q <= loop_expect;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_check_q <= 1'b0;
      fix0_error_q <= 1'b0;
      fix1_error_q <= 1'b0;
    end else begin
      loop_check_q <= loop_valid & loop_check;
      fix0_error_q <= fix0_valid & (fix0_rx != SEED);
      fix1_error_q <= fix1_valid & (fix1_rx != fix1_expect);
    end
  end

  assign loop_error = loop_check_q & (result_q != loop_expect_q);

  // a packet with a checksum spans at least 6 bytes, so at most two checksums end in a word
  always_comb begin
    case ({loop_error, fix0_error_q, fix1_error_q})
      3'b000: errors = 2'd0;
      3'b001: errors = 2'd1;
      3'b010: errors = 2'd1;
      3'b100: errors = 2'd1;
      default: errors = 2'd2;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_crc_error <= '0;
    end else begin
      ev_crc_error <= errors;
    end
  end

endmodule
