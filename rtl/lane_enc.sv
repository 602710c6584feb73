module lane_enc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_en,
  input  logic [31:0] sym_data,
  input  logic [3:0]  sym_k,
  input  logic [3:0]  sym_scramble,
  input  logic [3:0]  sym_seed,
  input  logic        sym_invert,
  output logic [39:0] edp_sym,
  output logic        edp_en
);

  localparam logic [15:0] LFSR_SEED = 16'hFFFF;
  localparam logic [7:0]  D10_2 = 8'h4A;
  localparam logic [9:0]  D10_2_CODE = 10'h2AA;

  // eight steps of x^16 + x^5 + x^4 + x^3 + 1, returns {state after, scrambling bits}
  function automatic logic [23:0] lfsr_byte(input logic [15:0] state);
    logic [15:0] next;
    logic [7:0]  mask;
    next = state;
    for (int i = 0; i < 8; i++) begin
      mask[i] = next[15];
      next = {next[14:0], mask[i]} ^ {10'd0, {3{mask[i]}}, 3'd0};
    end
    return {next, mask};
  endfunction

  // 5b/6b in rd- form with its unbalanced flag, a in [5]
  function automatic logic [6:0] code6(input logic [4:0] x);
    logic [6:0] code;
    case (x)
      5'd0:   code = 7'b1_100111;
      5'd1:   code = 7'b1_011101;
      5'd2:   code = 7'b1_101101;
      5'd3:   code = 7'b0_110001;
      5'd4:   code = 7'b1_110101;
      5'd5:   code = 7'b0_101001;
      5'd6:   code = 7'b0_011001;
      5'd7:   code = 7'b0_111000;
      5'd8:   code = 7'b1_111001;
      5'd9:   code = 7'b0_100101;
      5'd10:  code = 7'b0_010101;
      5'd11:  code = 7'b0_110100;
      5'd12:  code = 7'b0_001101;
      5'd13:  code = 7'b0_101100;
      5'd14:  code = 7'b0_011100;
      5'd15:  code = 7'b1_010111;
      5'd16:  code = 7'b1_011011;
      5'd17:  code = 7'b0_100011;
      5'd18:  code = 7'b0_010011;
      5'd19:  code = 7'b0_110010;
      5'd20:  code = 7'b0_001011;
      5'd21:  code = 7'b0_101010;
      5'd22:  code = 7'b0_011010;
      5'd23:  code = 7'b1_111010;
      5'd24:  code = 7'b1_110011;
      5'd25:  code = 7'b0_100110;
      5'd26:  code = 7'b0_010110;
      5'd27:  code = 7'b1_110110;
      5'd28:  code = 7'b0_001110;
      5'd29:  code = 7'b1_101110;
      5'd30:  code = 7'b1_011110;
      default: code = 7'b1_101011;
    endcase
    return code;
  endfunction

  // 3b/4b in rd- form, f in [3]
  function automatic logic [3:0] code4(input logic [2:0] y, input logic k, input logic alternate);
    logic [3:0] code;
    case (y)
      3'd0: code = 4'b1011;
      3'd1: code = k ? 4'b0110 : 4'b1001;
      3'd2: code = k ? 4'b1010 : 4'b0101;
      3'd3: code = 4'b1100;
      3'd4: code = 4'b1101;
      3'd5: code = k ? 4'b0101 : 4'b1010;
      3'd6: code = k ? 4'b1001 : 4'b0110;
      default: code = alternate ? 4'b0111 : 4'b1110;
    endcase
    return code;
  endfunction

  // one symbol from a given running disparity, returns {rd after, symbol with a in [0]}
  function automatic logic [10:0] encode(input logic [7:0] data, input logic k, input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic       k28;
    logic [6:0] table6;
    logic [5:0] six;
    logic       unbalanced6;
    logic       rd6;
    logic       alternate;
    logic [3:0] four;
    logic       unbalanced4;
    logic [9:0] wire_order;
    x = data[4:0];
    y = data[7:5];
    k28 = k && x == 5'd28;
    table6 = k28 ? 7'b1_001111 : code6(x);
    six = table6[5:0];
    unbalanced6 = table6[6];
    if (rd && (unbalanced6 || x == 5'd7)) begin
      six = ~six;
    end
    rd6 = rd ^ unbalanced6;
    alternate = k || (rd6 ? (x == 5'd11 || x == 5'd13 || x == 5'd14) : (x == 5'd17 || x == 5'd18 || x == 5'd20));
    four = code4(y, k, alternate);
    unbalanced4 = y == 3'd0 || y == 3'd4 || y == 3'd7;
    if (rd6 && (unbalanced4 || y == 3'd3 || k)) begin
      four = ~four;
    end
    for (int i = 0; i < 6; i++) begin
      wire_order[i] = six[5-i];
    end
    for (int i = 0; i < 4; i++) begin
      wire_order[6+i] = four[3-i];
    end
    return {rd6 ^ unbalanced4, wire_order};
  endfunction

  // l6: scrambler, the lfsr steps 8 times per symbol
  logic [15:0]      lfsr;
  logic [4:0][15:0] lfsr_at;
  logic [31:0]      scrambled;

  assign lfsr_at[0] = lfsr;

  for (genvar j = 0; j < 4; j++) begin : g_scramble
    logic [23:0] stepped;

    assign stepped = lfsr_byte(lfsr_at[j]);
    assign scrambled[8*j+7:8*j] = sym_scramble[j] ? sym_data[8*j+7:8*j] ^ stepped[7:0] : sym_data[8*j+7:8*j];
    assign lfsr_at[j+1] = sym_seed[j] ? LFSR_SEED : stepped[23:8];
  end

  logic [31:0] l6_data;
  logic [3:0]  l6_k;
  logic        l6_en;
  logic        l6_invert;
  logic        l6_active;
  logic        l6_clk;

  // the lfsr runs on the free clock, because a lane that comes into use without
  // an SR sequence scrambles with the state that it reached while unused
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
    end else begin
      lfsr <= lfsr_at[4];
    end
  end

  // an unused lane holds D10.2 here, so its clock stops one clock after the lane ends;
  // the gates also open in reset, so that a simulation which starts with the reset
  // already low still loads the reset values on a clock edge
  assign l6_active = lane_en | l6_en | !rst_n;

  icg u_l6_gate (
    .clk     (clk),
    .en      (l6_active),
    .test_en (scan_en),
    .gclk    (l6_clk)
  );

  // the inversion holds in the clock that ends a lane, so that the idle D10.2
  // keeps the polarity of the last word in use
  always_ff @(posedge l6_clk or negedge rst_n) begin
    if (!rst_n) begin
      l6_data <= {4{D10_2}};
      l6_k <= '0;
      l6_en <= 1'b0;
      l6_invert <= 1'b0;
    end else begin
      l6_data <= lane_en ? scrambled : {4{D10_2}};
      l6_k <= lane_en ? sym_k : 4'd0;
      l6_en <= lane_en;
      l6_invert <= lane_en ? sym_invert : l6_invert;
    end
  end

  // l7: each symbol encoded from both disparities, then a select chain
  logic [3:0][10:0] from_negative;
  logic [3:0][10:0] from_positive;
  logic [4:0]       rd_at;
  logic [39:0]      encoded;
  logic             rd;

  for (genvar j = 0; j < 4; j++) begin : g_symbol
    assign from_negative[j] = encode(l6_data[8*j+7:8*j], l6_k[j], 1'b0);
    assign from_positive[j] = encode(l6_data[8*j+7:8*j], l6_k[j], 1'b1);
    assign encoded[10*j+9:10*j] = rd_at[j] ? from_positive[j][9:0] : from_negative[j][9:0];
    assign rd_at[j+1] = rd_at[j] ? from_positive[j][10] : from_negative[j][10];
  end

  assign rd_at[0] = rd;

  // D10.2 is balanced and codes alike from either disparity, so an idle lane
  // keeps its disparity and output word with this clock stopped
  logic l7_active;
  logic l7_clk;

  assign l7_active = l6_en | edp_en | !rst_n;

  icg u_l7_gate (
    .clk     (clk),
    .en      (l7_active),
    .test_en (scan_en),
    .gclk    (l7_clk)
  );

  always_ff @(posedge l7_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd <= 1'b0;
      edp_sym <= {4{D10_2_CODE}};
      edp_en <= 1'b0;
    end else begin
      rd <= rd_at[4];
      edp_sym <= encoded ^ {40{l6_invert}};
      edp_en <= l6_en;
    end
  end

endmodule
