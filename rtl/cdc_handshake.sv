module cdc_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_clr,
  input  logic             src_req,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_clr,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid,
  input  logic             test_en
);

  logic             accept;
  logic             req_toggle;
  logic             ack_seen;
  logic             ack_settled;
  logic [WIDTH-1:0] hold;
  logic             req_seen;
  logic             req_settled;
  logic             ack_toggle;
  logic             capture;

  // source: hold the word and flip the request
  assign src_busy = req_toggle ^ ack_settled;
  assign accept = src_req && !src_busy && !src_clr;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      req_toggle <= 1'b0;
    end else if (src_clr) begin
      req_toggle <= 1'b0;
    end else if (accept) begin
      req_toggle <= !req_toggle;
    end
  end

  // a toggle flipped by a reset of the far end can leave its synchronizer one
  // clock before the crossing clear rises, so each end acts on it one register
  // later and the clear always wins
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      ack_settled <= 1'b0;
    end else if (src_clr) begin
      ack_settled <= 1'b0;
    end else begin
      ack_settled <= ack_seen;
    end
  end

  cdc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .clr   (src_clr),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // destination: take the held word once the request has settled
  cdc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .clr   (dst_clr),
    .d     (req_toggle),
    .q     (req_seen)
  );

  assign capture = (req_settled ^ ack_toggle) && !dst_clr;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      req_settled <= 1'b0;
      ack_toggle <= 1'b0;
      dst_valid <= 1'b0;
    end else if (dst_clr) begin
      req_settled <= 1'b0;
      ack_toggle <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      req_settled <= req_seen;
      ack_toggle <= req_settled;
      dst_valid <= capture;
    end
  end

  // data registers, gated when wide; the held word has no reset, because a
  // source reset must not change a word that the destination may be taking
  if (WIDTH >= 16) begin : g_gated
    logic hold_clk;
    logic capture_clk;

    icg u_hold_gate (
      .clk     (src_clk),
      .en      (accept),
      .test_en (test_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= src_data;
    end

    icg u_capture_gate (
      .clk     (dst_clk),
      .en      (capture),
      .test_en (test_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge dst_rst_n) begin
      if (!dst_rst_n) begin
        dst_data <= '0;
      end else begin
        dst_data <= hold;
      end
    end
  end else begin : g_plain
    logic unused_test_en;

    assign unused_test_en = test_en;

    always_ff @(posedge src_clk) begin
      if (accept) begin
        hold <= src_data;
      end
    end

    always_ff @(posedge dst_clk or negedge dst_rst_n) begin
      if (!dst_rst_n) begin
        dst_data <= '0;
      end else if (capture) begin
        dst_data <= hold;
      end
    end
  end

  // sampling check: the held word stays still while a transfer is in flight, so
  // the destination never takes a mix of two words (simulation only)
  assert property (@(posedge src_clk) disable iff (!src_rst_n || src_clr) (src_busy && $past(src_busy)) |-> $stable(hold))
    else $error("cdc_handshake: held word changed during a transfer");

endmodule
