// stands in for the kit's latch table, which the proof cannot read: transparent
// while clk is high, with the notifier of the timing checks left unread
module ihp_latch (q, v, clk, d);
  output reg q;
  input v, clk, d;

  always @*
    if (clk)
      q = d;

endmodule
