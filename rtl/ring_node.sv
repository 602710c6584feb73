module ring_node
  import brg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // configuration handshakes
  output link_cfg_t   link_cfg,
  output logic        link_cfg_req,
  input  logic        link_cfg_busy,
  output dsi_cfg_t    dsi_cfg,
  output logic        dsi_cfg_req,
  input  logic        dsi_cfg_busy,

  // crossing clears at the ring ends
  input  logic        link_clr,
  input  logic        dsi_clr,

  // counter snapshots, counter i in [8i+7:8i]
  input  logic [31:0] dsi_snap_count,
  input  logic [3:0]  dsi_snap_seen,
  input  logic        dsi_snap_valid,
  input  logic [23:0] link_snap_count,
  input  logic [1:0]  link_snap_seen,
  input  logic        link_snap_valid,

  // counter clear handshakes
  output logic [3:0]  dsi_clear_mask,
  output logic        dsi_clear_req,
  input  logic        dsi_clear_busy,
  output logic [2:0]  link_clear_mask,
  output logic        link_clear_req,
  input  logic        link_clear_busy,

  // link levels, already synchronized
  input  logic        link_locked,
  input  logic        link_cfg_waiting,

  // memory test start and results
  output logic        mbist_start_req,
  output logic        mbist_start_tag,
  input  logic        mbist_start_busy,
  input  mbist_result_t mbist_result,
  input  logic        mbist_result_valid,

  // status
  output logic        sts_underflow,
  output logic        sts_overflow,
  output logic        sts_ecc_err,
  output logic        sts_crc_err,
  output logic        sts_irq
);

  localparam logic [6:0] NODE_ADDRESS = 7'h2A;
  localparam logic [7:0] BLOCK_ID = 8'hB6;
  localparam logic [7:0] MAP_VERSION = 8'h04;
  localparam logic [7:0] MISC0_RESET = 8'h20;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_VERSION = 8'h01;
  localparam logic [7:0] ADDR_CTRL = 8'h02;
  localparam logic [7:0] ADDR_APPLY = 8'h03;
  localparam logic [7:0] ADDR_DSI_VC = 8'h20;
  localparam logic [7:0] ADDR_LANE_POLARITY = 8'h21;
  localparam logic [7:0] ADDR_FIRST_COUNT = 8'h28;
  localparam logic [7:0] ADDR_STATUS = 8'h30;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h31;
  localparam logic [7:0] ADDR_STATE = 8'h32;
  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h33;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h34;
  localparam logic [7:0] ADDR_MBIST_REASON = 8'h35;
  localparam logic [7:0] ADDR_MBIST_FAIL = 8'h36;
  localparam logic [7:0] ADDR_MBIST_FIRST = 8'h37;
  localparam logic [7:0] ADDR_MBIST_ADDR = 8'h38;

  // frame position: command, address, data, status
  logic [1:0] position;
  logic       aligned;
  logic       hit;
  logic       write;
  logic [7:0] address;
  logic [7:0] read_data;
  logic       write_strobe;
  logic [7:0] write_data;

  // the valid history has no reset, so that the node knows whether a frame was
  // running when its reset ended and takes none of that frame's bytes for a command
  logic valid_last;
  logic aligned_now;

  always_ff @(posedge clk) begin
    valid_last <= ring_in_valid;
  end

  assign aligned_now = aligned || !valid_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      aligned <= 1'b0;
      hit <= 1'b0;
      write <= 1'b0;
      address <= '0;
    end else begin
      aligned <= aligned_now;
      if (!ring_in_valid) begin
        position <= '0;
      end else begin
        position <= position + 2'd1;
      end
      if (ring_in_valid && position == 2'd0) begin
        hit <= aligned_now && ring_in_data[6:0] == NODE_ADDRESS;
        write <= ring_in_data[7];
      end
      if (ring_in_valid && position == 2'd1) begin
        address <= ring_in_data;
      end
    end
  end

  // every byte leaves one clock later, data replaced on a read, status bit 0 set when served
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid && position == 2'd2 && hit && !write) begin
        ring_out_data <= read_data;
      end else if (ring_in_valid && position == 2'd3 && hit) begin
        ring_out_data <= ring_in_data | 8'h01;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // a write takes effect with the status byte, so a cut frame writes nothing
  assign write_strobe = ring_in_valid && position == 2'd3 && hit && write;
  assign write_data = ring_out_data;

  // configuration registers
  link_cfg_t  cfg;
  logic       dsi_enable;
  logic [1:0] dsi_vc;
  logic       settings_active;
  logic       settings_clk;

  // every gate of the node also opens in reset, so that a simulation which starts
  // with the reset already low loads the reset values on a clock edge
  assign settings_active = write_strobe || !rst_n;

  icg u_settings_gate (
    .clk     (clk),
    .en      (settings_active),
    .test_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= '0;
      cfg.misc0 <= MISC0_RESET;
      dsi_enable <= 1'b0;
      dsi_vc <= '0;
    end else if (write_strobe) begin
      case (address)
        ADDR_CTRL: begin
          cfg.link_enable <= write_data[0];
          cfg.lane_code <= write_data[2:1];
          cfg.pattern <= write_data[4:3];
          dsi_enable <= write_data[5];
        end
        8'h04: cfg.h_total[7:0] <= write_data;
        8'h05: cfg.h_total[15:8] <= write_data;
        8'h06: cfg.h_start[7:0] <= write_data;
        8'h07: cfg.h_start[15:8] <= write_data;
        8'h08: cfg.h_active[7:0] <= write_data;
        8'h09: cfg.h_active[15:8] <= write_data;
        8'h0A: cfg.h_sync[7:0] <= write_data;
        8'h0B: cfg.h_sync[15:8] <= write_data;
        8'h0C: cfg.v_total[7:0] <= write_data;
        8'h0D: cfg.v_total[15:8] <= write_data;
        8'h0E: cfg.v_start[7:0] <= write_data;
        8'h0F: cfg.v_start[15:8] <= write_data;
        8'h10: cfg.v_active[7:0] <= write_data;
        8'h11: cfg.v_active[15:8] <= write_data;
        8'h12: cfg.v_sync[7:0] <= write_data;
        8'h13: cfg.v_sync[15:8] <= write_data;
        8'h14: cfg.mvid[7:0] <= write_data;
        8'h15: cfg.mvid[15:8] <= write_data;
        8'h16: cfg.mvid[23:16] <= write_data;
        8'h17: cfg.nvid[7:0] <= write_data;
        8'h18: cfg.nvid[15:8] <= write_data;
        8'h19: cfg.nvid[23:16] <= write_data;
        8'h1A: cfg.watermark[7:0] <= write_data;
        8'h1B: cfg.watermark[12:8] <= write_data[4:0];
        8'h1C: cfg.tu_valid[7:0] <= write_data;
        8'h1D: cfg.tu_valid[15:8] <= write_data;
        8'h1E: cfg.misc0 <= write_data;
        8'h1F: cfg.misc1 <= write_data;
        ADDR_DSI_VC: dsi_vc <= write_data[1:0];
        ADDR_LANE_POLARITY: cfg.lane_polarity <= write_data[3:0];
        default: ;
      endcase
    end
  end

  // apply, one request per side, repeated after a reset of that side alone
  logic apply_write;
  logic applied;
  logic link_pending;
  logic dsi_pending;
  logic link_clr_last;
  logic dsi_clr_last;
  logic link_accept;
  logic dsi_accept;

  logic apply_hold;

  assign apply_write = write_strobe && address == ADDR_APPLY && write_data[0];
  assign link_accept = link_pending && !link_cfg_busy && !link_clr && !apply_hold;
  assign dsi_accept = dsi_pending && !dsi_cfg_busy && !dsi_clr && !apply_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied <= 1'b0;
      link_pending <= 1'b0;
      dsi_pending <= 1'b0;
      link_clr_last <= 1'b1;
      dsi_clr_last <= 1'b1;
    end else begin
      link_clr_last <= link_clr;
      dsi_clr_last <= dsi_clr;
      if (apply_write) begin
        applied <= 1'b1;
      end
      if (apply_write || (applied && link_clr_last && !link_clr)) begin
        link_pending <= 1'b1;
      end else if (link_accept) begin
        link_pending <= 1'b0;
      end
      if (apply_write || (applied && dsi_clr_last && !dsi_clr)) begin
        dsi_pending <= 1'b1;
      end else if (dsi_accept) begin
        dsi_pending <= 1'b0;
      end
    end
  end

  assign link_cfg = cfg;
  assign link_cfg_req = link_pending && !apply_hold;
  assign dsi_cfg.dsi_enable = dsi_enable;
  assign dsi_cfg.vc = dsi_vc;
  assign dsi_cfg_req = dsi_pending && !apply_hold;

  // counter clears: masks gather while one is in flight, and the copy of a
  // cleared counter skips snapshots until one taken after the clear arrives
  logic [6:0] count_write;
  logic [3:0] dsi_clear_pending;
  logic [3:0] dsi_clear_flight;
  logic [3:0] dsi_clear_settle;
  logic [2:0] link_clear_pending;
  logic [2:0] link_clear_flight;
  logic [2:0] link_clear_settle;
  logic       dsi_clear_accept;
  logic       link_clear_accept;

  for (genvar i = 0; i < 7; i++) begin : g_count_write
    assign count_write[i] = write_strobe && address == ADDR_FIRST_COUNT + 8'(i);
  end

  assign dsi_clear_accept = |dsi_clear_pending && !dsi_clear_busy && !dsi_clr;
  assign link_clear_accept = |link_clear_pending && !link_clear_busy && !link_clr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsi_clear_pending <= '0;
      dsi_clear_flight <= '0;
      dsi_clear_settle <= '0;
    end else begin
      dsi_clear_pending <= (dsi_clear_accept ? 4'd0 : dsi_clear_pending) | count_write[3:0];
      if (dsi_clear_accept) begin
        dsi_clear_flight <= dsi_clear_pending;
      end else if (!dsi_clear_busy) begin
        dsi_clear_flight <= '0;
      end
      dsi_clear_settle <= (dsi_snap_valid ? 4'd0 : dsi_clear_settle) | (dsi_clear_busy ? 4'd0 : dsi_clear_flight);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_clear_pending <= '0;
      link_clear_flight <= '0;
      link_clear_settle <= '0;
    end else begin
      link_clear_pending <= (link_clear_accept ? 3'd0 : link_clear_pending) | count_write[6:4];
      if (link_clear_accept) begin
        link_clear_flight <= link_clear_pending;
      end else if (!link_clear_busy) begin
        link_clear_flight <= '0;
      end
      link_clear_settle <= (link_snap_valid ? 3'd0 : link_clear_settle) | (link_clear_busy ? 3'd0 : link_clear_flight);
    end
  end

  assign dsi_clear_mask = dsi_clear_pending;
  assign dsi_clear_req = |dsi_clear_pending;
  assign link_clear_mask = link_clear_pending;
  assign link_clear_req = |link_clear_pending;

  // ring copies of the counters
  logic [6:0]      count_load;
  logic [6:0][7:0] count_copy;
  logic [6:0][7:0] snap_count;
  logic [6:0]      count_skip;

  assign snap_count = {link_snap_count, dsi_snap_count};
  assign count_skip = {link_clear_pending | link_clear_flight | link_clear_settle, dsi_clear_pending | dsi_clear_flight | dsi_clear_settle};
  assign count_load = {{3{link_snap_valid}}, {4{dsi_snap_valid}}} & ~count_skip;

  for (genvar i = 0; i < 7; i++) begin : g_count_copy
    logic copy_active;
    logic copy_clk;

    assign copy_active = count_write[i] | count_load[i] | !rst_n;

    icg u_copy_gate (
      .clk     (clk),
      .en      (copy_active),
      .test_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_copy[i] <= '0;
      end else if (count_write[i]) begin
        count_copy[i] <= '0;
      end else if (count_load[i]) begin
        count_copy[i] <= snap_count[i];
      end
    end
  end

  // memory test: a start is held until the link crossing is ready and the
  // applies in flight, the node's own repeat included, have completed
  logic          mbist_write;
  logic          mbist_tag;
  logic          mbist_pending;
  logic          mbist_waiting;
  logic          mbist_fresh;
  logic          mbist_lost;
  logic          mbist_reported;
  logic          mbist_busy;
  logic          mbist_send;
  logic          mbist_view_on;
  logic          apply_busy;
  logic          local_refused;
  logic [7:0]    local_reason;
  logic          local_only;
  mbist_result_t mbist_view;
  logic [7:0]    mbist_status;
  logic [7:0]    mbist_reason;
  logic          mbist_fail_seen;

  assign mbist_write = write_strobe && address == ADDR_MBIST_CTRL && write_data[0];
  assign apply_busy = link_pending || dsi_pending || link_cfg_busy || dsi_cfg_busy || link_cfg_waiting;
  assign mbist_send = mbist_pending && !link_clr && !link_clr_last && !apply_busy && !mbist_start_busy;

  // results show only from a transfer made after the last crossing clear, and
  // read 0 from the start write until the link side's answer to it has come back
  assign mbist_view_on = mbist_fresh && !mbist_waiting && !mbist_pending;
  assign mbist_view = mbist_view_on ? mbist_result : '0;
  assign mbist_busy = mbist_pending || mbist_waiting || mbist_view.busy;
  assign apply_hold = mbist_waiting || mbist_view.busy;

  // STATUS bit 6 is set once for each start, and not again after a ring reset
  assign mbist_fail_seen = !mbist_reported && (mbist_view.done || mbist_view.aborted) && (mbist_view.fail_map != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_pending <= 1'b0;
      mbist_waiting <= 1'b0;
      mbist_tag <= 1'b0;
      mbist_fresh <= 1'b0;
      mbist_lost <= 1'b0;
      mbist_reported <= 1'b1;
      local_refused <= 1'b0;
      local_reason <= '0;
      local_only <= 1'b0;
    end else begin
      if (link_clr) begin
        mbist_fresh <= 1'b0;
      end else if (mbist_result_valid) begin
        mbist_fresh <= 1'b1;
      end

      // a test, or a start in flight, that a link reset ends leaves no answer
      if (link_clr) begin
        mbist_waiting <= 1'b0;
        mbist_tag <= 1'b0;
        if (!link_clr_last && (mbist_waiting || mbist_view.busy)) begin
          mbist_lost <= 1'b1;
        end
      end else if (mbist_send) begin
        mbist_waiting <= 1'b1;
        mbist_tag <= !mbist_tag;
      end else if (mbist_waiting && mbist_fresh && mbist_result.tag == mbist_tag) begin
        mbist_waiting <= 1'b0;
      end

      if (mbist_write) begin
        if (mbist_busy) begin
          local_refused <= 1'b1;
          local_reason[3] <= 1'b1;
        end else if (!link_clr && apply_busy) begin
          local_refused <= 1'b1;
          local_reason <= 8'h04;
          local_only <= 1'b1;
        end else begin
          mbist_pending <= 1'b1;
          mbist_lost <= 1'b0;
          mbist_reported <= 1'b0;
          local_refused <= 1'b0;
          local_reason <= '0;
          local_only <= 1'b0;
        end
      end else if (mbist_send) begin
        mbist_pending <= 1'b0;
      end

      if (mbist_fail_seen) begin
        mbist_reported <= 1'b1;
      end
    end
  end

  // the start carries the tag that the link side returns with its answer
  assign mbist_start_req = mbist_send;
  assign mbist_start_tag = !mbist_tag;
  // a refusal on the ring side clears done, fail and aborted of the last test
  assign mbist_status = {2'd0, mbist_lost, (mbist_view.aborted || mbist_lost) && !local_only,
                         mbist_view.refused || local_refused, mbist_view.fail && !local_only,
                         mbist_view.done && !local_only, mbist_busy};
  assign mbist_reason = local_only ? local_reason : (mbist_view.reason | local_reason);

  // sticky flags and interrupt
  logic [6:0] status;
  logic [6:0] status_set;
  logic [6:0] status_clear;
  logic [6:0] status_next;
  logic [6:0] irq_enable;
  logic [6:0] irq_enable_next;

  assign status_set[0] = link_snap_valid && link_snap_seen[0];
  assign status_set[1] = dsi_snap_valid && dsi_snap_seen[3];
  assign status_set[2] = dsi_snap_valid && dsi_snap_seen[0];
  assign status_set[3] = dsi_snap_valid && dsi_snap_seen[1];
  assign status_set[4] = dsi_snap_valid && dsi_snap_seen[2];
  assign status_set[5] = link_snap_valid && link_snap_seen[1];
  assign status_set[6] = mbist_fail_seen;
  assign status_clear = (write_strobe && address == ADDR_STATUS) ? write_data[6:0] : 7'd0;
  assign status_next = (status & ~status_clear) | status_set;
  assign irq_enable_next = (write_strobe && address == ADDR_IRQ_ENABLE) ? write_data[6:0] : irq_enable;

  // the flags follow STATUS and IRQ_ENABLE, so all four hold unless a flag is
  // set or one of the two registers is written
  logic flag_active;
  logic flag_clk;

  assign flag_active = (|status_set) || (write_strobe && (address == ADDR_STATUS || address == ADDR_IRQ_ENABLE)) || !rst_n;

  icg u_flag_gate (
    .clk     (clk),
    .en      (flag_active),
    .test_en (scan_en),
    .gclk    (flag_clk)
  );

  // the flags leave on the clock edge that sets STATUS
  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      irq_enable <= '0;
      sts_ecc_err <= 1'b0;
      sts_irq <= 1'b0;
    end else begin
      status <= status_next;
      irq_enable <= irq_enable_next;
      sts_ecc_err <= status_next[2] || status_next[3];
      sts_irq <= |(status_next & irq_enable_next);
    end
  end

  assign sts_underflow = status[0];
  assign sts_overflow = status[1];
  assign sts_crc_err = status[4];

  // the ring ends of the crossing clears also stay high for about 34 clocks after
  // the node's own reset, so STATE masks them until then and shows the far sides only
  localparam logic [5:0] OWN_CLEAR_CLOCKS = 6'd40;

  logic [5:0] since_reset;
  logic       far_state_valid;
  logic       since_active;
  logic       since_clk;

  assign far_state_valid = since_reset == OWN_CLEAR_CLOCKS;
  assign since_active = !far_state_valid || !rst_n;

  icg u_since_gate (
    .clk     (clk),
    .en      (since_active),
    .test_en (scan_en),
    .gclk    (since_clk)
  );

  always_ff @(posedge since_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= '0;
    end else if (!far_state_valid) begin
      since_reset <= since_reset + 6'd1;
    end
  end

  // register read
  logic [7:0] apply_state;
  logic [7:0] block_state;

  assign apply_state = {6'd0, link_cfg_waiting, link_pending || dsi_pending || link_cfg_busy || dsi_cfg_busy};
  assign block_state = {5'd0, link_locked, dsi_clr && far_state_valid, link_clr && far_state_valid};

  always_comb begin
    case (address)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_VERSION: read_data = MAP_VERSION;
      ADDR_CTRL: read_data = {2'd0, dsi_enable, cfg.pattern, cfg.lane_code, cfg.link_enable};
      ADDR_APPLY: read_data = apply_state;
      8'h04: read_data = cfg.h_total[7:0];
      8'h05: read_data = cfg.h_total[15:8];
      8'h06: read_data = cfg.h_start[7:0];
      8'h07: read_data = cfg.h_start[15:8];
      8'h08: read_data = cfg.h_active[7:0];
      8'h09: read_data = cfg.h_active[15:8];
      8'h0A: read_data = cfg.h_sync[7:0];
      8'h0B: read_data = cfg.h_sync[15:8];
      8'h0C: read_data = cfg.v_total[7:0];
      8'h0D: read_data = cfg.v_total[15:8];
      8'h0E: read_data = cfg.v_start[7:0];
      8'h0F: read_data = cfg.v_start[15:8];
      8'h10: read_data = cfg.v_active[7:0];
      8'h11: read_data = cfg.v_active[15:8];
      8'h12: read_data = cfg.v_sync[7:0];
      8'h13: read_data = cfg.v_sync[15:8];
      8'h14: read_data = cfg.mvid[7:0];
      8'h15: read_data = cfg.mvid[15:8];
      8'h16: read_data = cfg.mvid[23:16];
      8'h17: read_data = cfg.nvid[7:0];
      8'h18: read_data = cfg.nvid[15:8];
      8'h19: read_data = cfg.nvid[23:16];
      8'h1A: read_data = cfg.watermark[7:0];
      8'h1B: read_data = {3'd0, cfg.watermark[12:8]};
      8'h1C: read_data = cfg.tu_valid[7:0];
      8'h1D: read_data = cfg.tu_valid[15:8];
      8'h1E: read_data = cfg.misc0;
      8'h1F: read_data = cfg.misc1;
      ADDR_DSI_VC: read_data = {6'd0, dsi_vc};
      ADDR_LANE_POLARITY: read_data = {4'd0, cfg.lane_polarity};
      8'h28: read_data = count_copy[0];
      8'h29: read_data = count_copy[1];
      8'h2A: read_data = count_copy[2];
      8'h2B: read_data = count_copy[3];
      8'h2C: read_data = count_copy[4];
      8'h2D: read_data = count_copy[5];
      8'h2E: read_data = count_copy[6];
      ADDR_STATUS: read_data = {1'b0, status};
      ADDR_IRQ_ENABLE: read_data = {1'b0, irq_enable};
      ADDR_MBIST_STATUS: read_data = mbist_status;
      ADDR_MBIST_REASON: read_data = mbist_reason;
      ADDR_MBIST_FAIL: read_data = mbist_view.fail_map;
      ADDR_MBIST_FIRST: read_data = {1'b0, mbist_view.first};
      ADDR_MBIST_ADDR: read_data = mbist_view.first_addr;
      8'h39: read_data = mbist_view.first_bits[7:0];
      8'h3A: read_data = mbist_view.first_bits[15:8];
      8'h3B: read_data = mbist_view.first_bits[23:16];
      8'h3C: read_data = mbist_view.first_bits[31:24];
      ADDR_STATE: read_data = block_state;
      default: read_data = 8'h00;
    endcase
  end

endmodule
