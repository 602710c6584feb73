module lane_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // aligned lanes, lane k in [16k+15:16k]
  input  logic [63:0] lane_data,
  input  logic [3:0]  lane_valid,
  input  logic [3:0]  lane_started,
  input  logic [3:0]  lane_done,
  input  logic [3:0]  lane_overrun,
  output logic [3:0]  lane_pop,
  output logic        lane_flush,

  // burst bytes, byte 0 first
  output logic        mrg_valid,
  output logic [63:0] mrg_data,
  output logic [3:0]  mrg_bytes,
  output logic        mrg_end
);

  localparam logic [2:0] SKEW_LIMIT = 3'd7;

  logic       all_started;
  logic       any_started;
  logic [3:0] drained;
  logic       take;
  logic       burst_over;
  logic       skew_fail;
  logic       abort;
  logic [2:0] skew_count;
  logic [3:0] lead_bytes;
  logic [63:0] word;

  assign all_started = &lane_started;
  assign any_started = |lane_started;
  assign drained = lane_done & ~lane_valid;

  // a word is taken once every lane holds one or has ended its burst
  assign take = all_started & (&(lane_valid | drained)) & (|lane_valid);
  assign burst_over = all_started & (&drained);

  // a lane that has not started within the buffer depth is taken as missing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_count <= '0;
    end else if (lane_flush | ~any_started | all_started) begin
      skew_count <= '0;
    end else begin
      skew_count <= skew_count + 3'd1;
    end
  end

  assign skew_fail = any_started & ~all_started & (skew_count == SKEW_LIMIT);
  assign abort = (|lane_overrun) | skew_fail;
  assign lane_flush = burst_over | abort;
  assign lane_pop = {4{take & ~abort}} & lane_valid;

  // valid bytes: the leading lanes that still deliver, two bytes each once all four do
  always_comb begin
    if (lane_valid == 4'b1111) begin
      lead_bytes = 4'd8;
    end else if (lane_valid[2:0] == 3'b111) begin
      lead_bytes = 4'd3;
    end else if (lane_valid[1:0] == 2'b11) begin
      lead_bytes = 4'd2;
    end else if (lane_valid[0]) begin
      lead_bytes = 4'd1;
    end else begin
      lead_bytes = 4'd0;
    end
  end

  // burst byte k is on lane k mod 4, the earlier byte of a lane in its low half
  for (genvar k = 0; k < 8; k++) begin : g_byte
    assign word[8*k +: 8] = lane_valid[k % 4] ? lane_data[16*(k % 4) + 8*(k / 4) +: 8] : 8'h00;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrg_valid <= 1'b0;
      mrg_end <= 1'b0;
    end else begin
      mrg_valid <= take & ~abort & (lead_bytes != 4'd0);
      mrg_end <= lane_flush & all_started;
    end
  end

  // a lane without a word loads zeros, so its bytes stop after one clock of zeros;
  // the byte count is zero without lane 0 and goes with lane 0. The gates also open
  // in reset, so that a simulation which starts with the reset already low loads
  // the reset values on a clock edge
  logic [3:0] lane_held;
  logic [3:0] lane_active;
  logic [3:0] lane_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_held <= '0;
    end else begin
      lane_held <= lane_valid;
    end
  end

  assign lane_active = lane_valid | lane_held | {4{!rst_n}};

  for (genvar l = 0; l < 4; l++) begin : g_lane
    icg u_lane_gate (
      .clk     (clk),
      .en      (lane_active[l]),
      .test_en (scan_en),
      .gclk    (lane_clk[l])
    );

    logic [7:0] early_byte;
    logic [7:0] late_byte;

    always_ff @(posedge lane_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        early_byte <= '0;
        late_byte <= '0;
      end else begin
        early_byte <= word[8*l +: 8];
        late_byte <= word[8*l+32 +: 8];
      end
    end

    assign mrg_data[8*l +: 8] = early_byte;
    assign mrg_data[8*l+32 +: 8] = late_byte;
  end

  always_ff @(posedge lane_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      mrg_bytes <= '0;
    end else begin
      mrg_bytes <= lead_bytes;
    end
  end

endmodule
