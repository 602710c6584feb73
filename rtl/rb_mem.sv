module rb_mem (
  input  logic            a_clk,
  input  logic            a_en,
  input  logic [8:0]      a_addr,
  input  logic [127:0]    a_din,
  input  logic            b_clk,
  input  logic [3:0]      b_en,
  input  logic [3:0][8:0] b_addr,
  output logic [255:0]    b_dout,

  // memory test, on b_clk
  input  logic            rst_n,          // link reset, for the checks only
  input  logic            scan_en,
  input  logic            bist_en,
  input  logic            bist_a_men,
  input  logic            bist_a_wen,
  input  logic            bist_b_men,
  input  logic            bist_b_ren,
  input  logic [7:0]      bist_addr,
  input  logic [31:0]     bist_din
);

  logic [1:0]      a_sel;
  logic [1:0][3:0] b_sel;

  // bank select, only the addressed bank is enabled
  assign a_sel[0] = a_en & ~a_addr[8];
  assign a_sel[1] = a_en & a_addr[8];

  // each read column has its own address, so a read may start at any column
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      b_sel[0][j] = b_en[j] & ~b_addr[j][8];
      b_sel[1][j] = b_en[j] & b_addr[j][8];
    end
  end

  // enables at the macro pins, all held low in scan shift so that shifting never writes an array
  logic [1:0]      a_men;
  logic [1:0][3:0] b_men;
  logic            bist_en_pin;
  logic            bist_a_men_pin;
  logic            bist_b_men_pin;

  assign a_men = a_sel & {2{~scan_en}};
  assign b_men = b_sel & {8{~scan_en}};
  assign bist_en_pin = bist_en & ~scan_en;
  assign bist_a_men_pin = bist_a_men & ~scan_en;
  assign bist_b_men_pin = bist_b_men & ~scan_en;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_bank0_m0 (
    .A_CLK       (a_clk),
    .A_MEN       (a_men[0]),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr[7:0]),
    .A_DIN       (a_din[31:0]),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (b_clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_a_men_pin),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men[0][0]),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr[0][7:0]),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout[31:0]),
    .B_BM        (32'd0),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_b_men_pin),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_bank0_m1 (
    .A_CLK       (a_clk),
    .A_MEN       (a_men[0]),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr[7:0]),
    .A_DIN       (a_din[63:32]),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (b_clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_a_men_pin),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men[0][1]),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr[1][7:0]),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout[63:32]),
    .B_BM        (32'd0),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_b_men_pin),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_bank0_m2 (
    .A_CLK       (a_clk),
    .A_MEN       (a_men[0]),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr[7:0]),
    .A_DIN       (a_din[95:64]),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (b_clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_a_men_pin),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men[0][2]),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr[2][7:0]),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout[95:64]),
    .B_BM        (32'd0),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_b_men_pin),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_bank0_m3 (
    .A_CLK       (a_clk),
    .A_MEN       (a_men[0]),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr[7:0]),
    .A_DIN       (a_din[127:96]),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (b_clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_a_men_pin),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men[0][3]),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr[3][7:0]),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout[127:96]),
    .B_BM        (32'd0),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_b_men_pin),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_bank1_m0 (
    .A_CLK       (a_clk),
    .A_MEN       (a_men[1]),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr[7:0]),
    .A_DIN       (a_din[31:0]),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (b_clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_a_men_pin),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men[1][0]),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr[0][7:0]),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout[159:128]),
    .B_BM        (32'd0),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_b_men_pin),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_bank1_m1 (
    .A_CLK       (a_clk),
    .A_MEN       (a_men[1]),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr[7:0]),
    .A_DIN       (a_din[63:32]),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (b_clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_a_men_pin),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men[1][1]),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr[1][7:0]),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout[191:160]),
    .B_BM        (32'd0),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_b_men_pin),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_bank1_m2 (
    .A_CLK       (a_clk),
    .A_MEN       (a_men[1]),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr[7:0]),
    .A_DIN       (a_din[95:64]),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (b_clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_a_men_pin),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men[1][2]),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr[2][7:0]),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout[223:192]),
    .B_BM        (32'd0),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_b_men_pin),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_bank1_m3 (
    .A_CLK       (a_clk),
    .A_MEN       (a_men[1]),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr[7:0]),
    .A_DIN       (a_din[127:96]),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (b_clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_a_men_pin),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men[1][3]),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr[3][7:0]),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout[255:224]),
    .B_BM        (32'd0),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_b_men_pin),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // memory test checks, in simulation only (synthesis drops assertions)
  logic func_any;

  assign func_any = (a_men != '0) || (b_men != '0);

  // both ports take the one BIST address, so a shared word means both memory enables in one clock
  assert property (@(posedge b_clk) disable iff (!rst_n) !(bist_a_men_pin && bist_b_men_pin))
    else $error("rb_mem: both BIST ports access one word in one link clock");

  assert property (@(posedge b_clk) disable iff (!rst_n)
                   (bist_en_pin || $past(bist_en_pin) || $past(bist_en_pin, 2)) |-> !func_any)
    else $error("rb_mem: functional memory enable high beside a BIST enable");

  assert property (@(posedge b_clk) disable iff (!rst_n) $rose(bist_en_pin) |-> $past(!func_any))
    else $error("rb_mem: functional memory enable high in the link clock before a BIST enable rises");

endmodule
