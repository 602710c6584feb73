module evt_count #(
  parameter int N = 4,
  parameter bit WRAP_LAST = 1'b0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [N-1:0]   event_pulse,
  input  logic [N-1:0]   event_two,     // the pulse stands for two events
  input  logic [N-1:0]   clear,
  output logic [N*8-1:0] count,
  input  logic           take,
  output logic [N-1:0]   seen
);

  for (genvar i = 0; i < N; i++) begin : g_counter
    logic [7:0] value;
    logic [8:0] sum;
    logic [7:0] next;
    logic       active;
    logic       count_clk;

    assign sum = {1'b0, value} + {7'd0, event_two[i], !event_two[i]};

    // the last counter may wrap instead of saturating
    if (WRAP_LAST && i == N - 1) begin : g_wrap
      assign next = sum[7:0];
    end else begin : g_saturate
      assign next = sum[8] ? 8'hFF : sum[7:0];
    end

    // a counter moves only on its event or clear; the gate also opens in reset, so
    // that a simulation which starts with the reset already low loads zero on an edge
    assign active = event_pulse[i] | clear[i] | !rst_n;

    icg u_count_gate (
      .clk     (clk),
      .en      (active),
      .test_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear[i]) begin
        value <= {6'd0, event_pulse[i] & event_two[i], event_pulse[i] & !event_two[i]};
      end else if (event_pulse[i]) begin
        value <= next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seen[i] <= 1'b0;
      end else if (event_pulse[i]) begin
        seen[i] <= 1'b1;
      end else if (take) begin
        seen[i] <= 1'b0;
      end
    end

    assign count[8*i+7:8*i] = value;
  end

endmodule
