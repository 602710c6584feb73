module gate_pair #(
  parameter bit CLOCKED_RESET = 1'b0
) (
  input logic clk,
  input logic rst_n
);

  logic       differs;
  logic [1:0] step = 2'd0;

  // the other inputs of the miter stay open and take any value at every step
  gate_miter u_miter (
    .in_clk     (clk),
    .in_rst_n   (rst_n),
    .in_scan_en (1'b0),
    .trigger    (differs)
  );

  always @($global_clock) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  // reset first, then rst_n is free, so a later reset is covered too. A unit with
  // flops outside the reset takes a rising clock edge in its first reset, because
  // the two forms start with those flops free and each its own until that edge.
  always @* begin
    if (step == 2'd0) begin
      assume (!rst_n);
    end
    if (CLOCKED_RESET && step == 2'd0) begin
      assume (!clk);
    end
    if (CLOCKED_RESET && step == 2'd1) begin
      assume (!rst_n && clk);
    end
    assert (!differs);
  end

endmodule
