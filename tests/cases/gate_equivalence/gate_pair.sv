module gate_pair (
  input logic clk,
  input logic rst_n
);

  logic differs;

  // the other inputs of the miter stay open and take any value at every step
  gate_miter u_miter (
    .in_clk     (clk),
    .in_rst_n   (rst_n),
    .in_scan_en (1'b0),
    .trigger    (differs)
  );

  // reset first, then rst_n is free, so a later reset is covered too
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
    assert (!differs);
  end

endmodule
