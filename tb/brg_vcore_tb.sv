`timescale 1ns/1ps

module brg_vcore_tb;

  localparam int NODE = 7'h2A;
  localparam int CONFIG_BYTES = 128;
  localparam int CONFIGS = 18;

  // configuration records in tests/cases/configs.hex
  localparam int CFG_WORKLOAD = 0;
  localparam int CFG_WUXGA2 = 1;
  localparam int CFG_ONE_LANE = 2;
  localparam int CFG_TWO_LANE = 3;
  localparam int CFG_SHORT = 4;
  localparam int CFG_FOUR_ALT = 5;
  localparam int CFG_SLOW_RASTER = 6;
  localparam int CFG_FAST_READ = 7;
  localparam int CFG_SMALL_L2 = 9;
  localparam int CFG_SMALL_L4 = 10;
  localparam int CFG_FILL = 11;
  localparam int CFG_POLARITY = 12;
  localparam int CFG_TWO_LANE_CATCH = 13;
  localparam int CFG_LOST_VSS = 16;
  localparam int CFG_BACK_PORCH = 17;

  localparam int ROW_EXACT = 0;
  localparam int ROW_ZERO = 1;
  localparam int ROW_PREFIX = 2;
  localparam int ROW_ANY = 3;
  localparam int ROW_FLIP = 4;
  localparam int ROW_SOFT = 5;

  // line faults of the host
  localparam int FAULT_NONE = 0;
  localparam int FAULT_ECC_SINGLE = 1;
  localparam int FAULT_ECC_DOUBLE = 2;
  localparam int FAULT_CRC = 3;
  localparam int FAULT_PAYLOAD = 4;
  localparam int FAULT_CUT = 5;
  localparam int FAULT_OTHER_VC = 6;
  localparam int FAULT_SYNC_SINGLE = 7;
  localparam int FAULT_EXTRA_PACKETS = 8;
  localparam int FAULT_LAYOUT = 9;
  localparam int FAULT_ECC_TRIPLE = 10;

  // packets between the sync packet and the pixels, for FAULT_LAYOUT
  localparam int LAYOUT_TINY_LONG = 0;
  localparam int LAYOUT_FIXED_SECOND = 1;
  localparam int LAYOUT_AT_2 = 2;
  localparam int LAYOUT_SHORT_AT_7 = 3;
  localparam int LAYOUT_LONG_SIZES = 4;
  localparam int LAYOUT_SEED_AT_7 = 5;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_VERSION = 8'h01;
  localparam logic [7:0] REG_CTRL = 8'h02;
  localparam logic [7:0] REG_APPLY = 8'h03;
  localparam logic [7:0] REG_MISC0 = 8'h1E;
  localparam logic [7:0] REG_MISC1 = 8'h1F;
  localparam logic [7:0] REG_LANE_POLARITY = 8'h21;
  localparam logic [7:0] REG_ECC_SINGLE = 8'h28;
  localparam logic [7:0] REG_ECC_DOUBLE = 8'h29;
  localparam logic [7:0] REG_CRC_ERROR = 8'h2A;
  localparam logic [7:0] REG_OVERFLOW = 8'h2B;
  localparam logic [7:0] REG_UNDERFLOW = 8'h2C;
  localparam logic [7:0] REG_MISSING = 8'h2D;
  localparam logic [7:0] REG_FRAMES = 8'h2E;
  localparam logic [7:0] REG_STATUS = 8'h30;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h31;
  localparam logic [7:0] REG_STATE = 8'h32;

  string   test_name = "workload";
  string   then_name = "";
  int      seed = 1;
  real     lclk_period = 7.407;
  real     dsi_period = 13.333;
  real     rclk_period = 40.0;
  int      errors = 0;
  int      printed = 0;

  // clocks
  logic lclk = 1'b0;
  logic dsi_byteclk = 1'b0;
  logic rclk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", lclk_period));
  end

  // the link clock can be held low to keep a crossing's far end from answering
  bit lclk_stopped = 1'b0;

  initial begin
    #(1.3);
    forever begin
      #(lclk_period / 2.0);
      if (lclk || !lclk_stopped)
        lclk = ~lclk;
    end
  end

  // the byte clock can be held low, as a host in low power mode does
  bit dsi_stopped = 1'b0;

  initial begin
    #(2.9);
    forever begin
      #(dsi_period / 2.0);
      if (dsi_byteclk || !dsi_stopped)
        dsi_byteclk = ~dsi_byteclk;
    end
  end

  // one low phase of the ring clock can be stretched, to move its later edges
  realtime rclk_stretch = 0.0;

  initial begin
    #(5.1);
    forever begin
      #(rclk_period / 2.0);
      if (!rclk && rclk_stretch > 0.0) begin
        #(rclk_stretch);
        rclk_stretch = 0.0;
      end
      rclk = ~rclk;
    end
  end

  // resets, active low, asserted by an edge before the first clock
  logic rst_link_n = 1'b1;
  logic rst_dsi_n = 1'b1;
  logic rst_ring_n = 1'b1;

  initial begin
    #(0.5);
    rst_link_n = 1'b0;
    rst_dsi_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  // ports
  logic [15:0]  ppi_data [4];
  logic [3:0]   ppi_valid = '0;
  logic [3:0]   ppi_active = '0;
  logic [3:0]   ppi_sync = '0;
  logic [39:0]  edp_sym [4];
  logic [3:0]   edp_en;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         sts_underflow;
  logic         sts_overflow;
  logic         sts_ecc_err;
  logic         sts_crc_err;
  logic         sts_irq;
  logic [7:0]   scan_out;

  initial
    for (int lane = 0; lane < 4; lane++)
      ppi_data[lane] = 16'h0000;

  // the regression of the staging window builds the bench around a wrapper
`ifndef DUT_MODULE
`define DUT_MODULE brg_vcore
`endif
`ifndef PROBE_ROOT
`define PROBE_ROOT dut
`endif

  `DUT_MODULE dut (
    .lclk           (lclk),
    .dsi_byteclk    (dsi_byteclk),
    .rclk           (rclk),
    .rst_link_n     (rst_link_n),
    .rst_dsi_n      (rst_dsi_n),
    .rst_ring_n     (rst_ring_n),
    .ppi_data_l0    (ppi_data[0]),
    .ppi_valid_l0   (ppi_valid[0]),
    .ppi_active_l0  (ppi_active[0]),
    .ppi_sync_l0    (ppi_sync[0]),
    .ppi_data_l1    (ppi_data[1]),
    .ppi_valid_l1   (ppi_valid[1]),
    .ppi_active_l1  (ppi_active[1]),
    .ppi_sync_l1    (ppi_sync[1]),
    .ppi_data_l2    (ppi_data[2]),
    .ppi_valid_l2   (ppi_valid[2]),
    .ppi_active_l2  (ppi_active[2]),
    .ppi_sync_l2    (ppi_sync[2]),
    .ppi_data_l3    (ppi_data[3]),
    .ppi_valid_l3   (ppi_valid[3]),
    .ppi_active_l3  (ppi_active[3]),
    .ppi_sync_l3    (ppi_sync[3]),
    .edp_sym_l0     (edp_sym[0]),
    .edp_en_l0      (edp_en[0]),
    .edp_sym_l1     (edp_sym[1]),
    .edp_en_l1      (edp_en[1]),
    .edp_sym_l2     (edp_sym[2]),
    .edp_en_l2      (edp_en[2]),
    .edp_sym_l3     (edp_sym[3]),
    .edp_en_l3      (edp_en[3]),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .sts_underflow  (sts_underflow),
    .sts_overflow   (sts_overflow),
    .sts_ecc_err    (sts_ecc_err),
    .sts_crc_err    (sts_crc_err),
    .sts_irq        (sts_irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // link monitor and scoreboard
  edp_monitor monitor (
    .clk   (lclk),
    .rst_n (rst_link_n),
    .sym   ({edp_sym[3], edp_sym[2], edp_sym[1], edp_sym[0]}),
    .en    (edp_en)
  );

  // reporting
  function automatic void fail(string text);
    errors++;
    if (printed < 40)
      $display("BENCH CHECK FAILED t=%0t run=%s: %s", $realtime, test_name, text);
    printed++;
  endfunction

  // configuration records
  logic [7:0] configs [0:CONFIGS*CONFIG_BYTES-1];
  logic [31:0] image [0:11519];

  initial begin
    $readmemh("tests/cases/configs.hex", configs);
    $readmemh("tests/cases/image.hex", image);
  end

  function automatic int cfg_byte(int cfg, int address);
    return int'(configs[cfg * CONFIG_BYTES + address]);
  endfunction

  function automatic int cfg_word(int cfg, int address);
    return cfg_byte(cfg, address) | (cfg_byte(cfg, address + 1) << 8);
  endfunction

  function automatic logic [7:0] image_byte(int seq, int active_row, int index);
    int          source = (seq * 3 + active_row) % 8;
    logic [31:0] word = image[source * 1440 + index / 4];
    logic [7:0]  tag = 8'((seq * 16 + active_row) & 255);
    return word[8 * (index % 4) +: 8] ^ tag;
  endfunction

  // pseudo-random numbers of the bench
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state * 1664525 + 1013904223;
    return random_state >> 8;
  endfunction

  // dsi packet building
  logic [7:0] burst [0:16383];
  int         burst_length = 0;

  function automatic logic [5:0] header_ecc(logic [23:0] header);
    logic [23:0] masks [6] = '{24'hF12CB7, 24'hF2555B, 24'h749A6D, 24'hB8E38E, 24'hDF03F0, 24'hEFFC00};
    logic [5:0]  ecc;
    for (int bit_index = 0; bit_index < 6; bit_index++)
      ecc[bit_index] = ^(header & masks[bit_index]);
    return ecc;
  endfunction

  function automatic logic [15:0] crc_step(logic [15:0] crc, logic [7:0] data);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      logic feedback = crc[0] ^ data[bit_index];
      crc = crc >> 1;
      if (feedback)
        crc ^= 16'h8408;
    end
    return crc;
  endfunction

  function automatic void put_header(logic [7:0] data_type, int vc, int word_count, int flip_a, int flip_b);
    logic [23:0] header = {8'(word_count >> 8), 8'(word_count), 2'(vc), data_type[5:0]};
    logic [31:0] packet = {2'b00, header_ecc(header), header};
    if (flip_a >= 0)
      packet[flip_a] = ~packet[flip_a];
    if (flip_b >= 0)
      packet[flip_b] = ~packet[flip_b];
    for (int index = 0; index < 4; index++)
      burst[burst_length + index] = packet[8 * index +: 8];
    burst_length += 4;
  endfunction

  function automatic void put_short(logic [7:0] data_type, int vc);
    put_header(data_type, vc, data_type == 8'h08 ? 16'h0F0F : 0, -1, -1);
  endfunction

  function automatic void put_long_filler(logic [7:0] data_type, int vc, int count);
    logic [15:0] crc = 16'hFFFF;
    put_header(data_type, vc, count, -1, -1);
    for (int index = 0; index < count; index++) begin
      logic [7:0] value = 8'(next_random());
      burst[burst_length++] = value;
      crc = crc_step(crc, value);
    end
    burst[burst_length++] = crc[7:0];
    burst[burst_length++] = crc[15:8];
  endfunction

  // packets that put the pixel header at other byte offsets of a word, with
  // the sync packet in bytes 0 to 3; offsets are noted as word.byte
  function automatic void put_layout(int layout, int vc);
    int start;
    case (layout)
      LAYOUT_TINY_LONG: begin
        // a 2-byte long packet whose checksum ends in its own word, pixels at 3.0
        put_long_filler(8'h19, vc, 6);
        put_long_filler(8'h29, vc, 2);
      end
      LAYOUT_FIXED_SECOND: begin
        // second header of word 0 with a corrected error in word count bit 5, pixels at 4.2
        start = burst_length;
        put_long_filler(8'h19, vc, 24);
        burst[start + 1] ^= 8'h20;
      end
      LAYOUT_AT_2: put_long_filler(8'h19, vc, 24);
      LAYOUT_SHORT_AT_7: begin
        // a short packet across the word boundary at 1.7, then pixels at 2.3
        put_long_filler(8'h19, vc, 5);
        put_short(8'h03, vc);
      end
      LAYOUT_LONG_SIZES: begin
        // an empty long packet at 2.0 and a 256-byte one at 4.0
        put_long_filler(8'h19, vc, 6);
        put_long_filler(8'h19, vc, 0);
        put_long_filler(8'h19, vc, 4);
        put_long_filler(8'h29, vc, 256);
      end
      LAYOUT_SEED_AT_7: begin
        // a checked payload that ends at 2.0, then the pixel header at 2.3,
        // whose payload starts in the same word as the checksum before it
        put_long_filler(8'h19, vc, 9);
      end
      default: ;
    endcase
  endfunction

  // one line of pixels, with a fault where asked
  function automatic void put_pixels(int seq, int active_row, int pixels, int vc, int fault, int argument);
    logic [15:0] crc = 16'hFFFF;
    int          count = 3 * pixels;
    int          flip_a = -1;
    int          flip_b = -1;
    if (fault == FAULT_ECC_SINGLE)
      flip_a = 13;
    if (fault == FAULT_ECC_DOUBLE) begin
      flip_a = 2;
      flip_b = 20;
    end
    put_header(8'h3E, fault == FAULT_OTHER_VC ? (vc + 1) % 4 : vc, count, flip_a, flip_b);
    // five ecc bits: syndrome 0x3E, odd but of no single bit
    if (fault == FAULT_ECC_TRIPLE)
      burst[burst_length - 1] ^= 8'h3E;
    for (int index = 0; index < count; index++) begin
      logic [7:0] value = image_byte(seq, active_row, index);
      crc = crc_step(crc, value);
      if (fault == FAULT_PAYLOAD && index == argument)
        value ^= 8'h5A;
      burst[burst_length++] = value;
    end
    if (fault == FAULT_CRC)
      crc ^= 16'h0101;
    burst[burst_length++] = crc[7:0];
    burst[burst_length++] = crc[15:8];
  endfunction

  // drive points: inputs change a quarter period after the edge of their
  // clock, so flops whose clock arrives later than the bench's (clock buffers
  // and gates of a netlist) still capture the value of the previous cycle
  task automatic dsi_drive_point();
    @(posedge dsi_byteclk);
    #(dsi_period / 4.0);
  endtask

  task automatic ring_drive_point();
    @(posedge rclk);
    #(rclk_period / 4.0);
  endtask

  // ppi lanes: byte k of a burst on lane k mod 4, two bytes per clock
  int  lane_skew [4] = '{0, 0, 0, 0};
  int  lane_lead [4] = '{0, 0, 0, 0};
  bit  random_skew = 1'b0;
  longint dsi_cycle = 0;
  longint burst_clocks = 0;
  longint burst_bytes = 0;

  always @(posedge dsi_byteclk) begin
    dsi_cycle <= dsi_cycle + 1;
    if (|ppi_valid) begin
      burst_clocks <= burst_clocks + 1;
      burst_bytes <= burst_bytes + 2 * longint'($countones(ppi_valid));
    end
  end

  task automatic send_burst();
    int words;
    int first [4];
    int last [4];
    int span = 0;

    // trailing bytes are zeros, which parse as an ignored short packet
    while (burst_length % 8 != 0)
      burst[burst_length++] = 8'h00;
    words = burst_length / 8;
    for (int lane = 0; lane < 4; lane++) begin
      if (random_skew) begin
        lane_skew[lane] = int'(next_random() % 4);
        lane_lead[lane] = int'(next_random() % 3 == 0);
      end
      first[lane] = lane_skew[lane] + lane_lead[lane];
      last[lane] = first[lane] + words - 1;
      if (last[lane] + 1 > span)
        span = last[lane] + 1;
    end
    for (int clock = 0; clock < span; clock++) begin
      dsi_drive_point();
      for (int lane = 0; lane < 4; lane++) begin
        int word = clock - first[lane];
        if (word >= 0 && word < words) begin
          ppi_data[lane] = {burst[8 * word + lane + 4], burst[8 * word + lane]};
          ppi_valid[lane] = 1'b1;
          ppi_sync[lane] = word == 0;
        end else begin
          ppi_data[lane] = 16'(next_random());
          ppi_valid[lane] = 1'b0;
          ppi_sync[lane] = 1'b0;
        end
        ppi_active[lane] = clock >= lane_skew[lane] && clock <= last[lane];
      end
    end
    dsi_drive_point();
    ppi_valid = '0;
    ppi_active = '0;
    ppi_sync = '0;
  endtask

  task automatic wait_dsi(longint cycle);
    while (dsi_cycle < cycle)
      @(posedge dsi_byteclk);
  endtask

  // host frames
  int     line_fault [0:2047];
  int     line_argument [0:2047];
  int     line_delay [0:2047];
  int     line_expect [0:2047];
  int     line_expect_argument [0:2047];
  int     host_vc = 0;
  int     vss_single_seq = -1;
  int     vss_double_seq = -1;
  int     host_lines = 0;
  bit     porch_pixels = 1'b0;
  int     host_seq = 0;
  int     host_line_clocks = 0;
  int     host_blank_clocks = 0;
  int     host_rows_limit = -1;
  bit     host_stop_after_rows = 1'b0;
  longint next_burst_at = 0;
  longint words_written = 0;
  bit     words_counting = 1'b1;
  longint trigger_word = -1;
  longint trigger_cycle = -1;
  int     host_lines_sent = 0;
  bit     host_busy = 1'b0;

  function automatic void clear_faults();
    for (int line = 0; line < 2048; line++) begin
      line_fault[line] = FAULT_NONE;
      line_argument[line] = 0;
      line_delay[line] = 0;
      line_expect[line] = -1;
      line_expect_argument[line] = 0;
    end
  endfunction

  task automatic host_frame(int cfg);
    int     v_total = host_lines > 0 ? host_lines : cfg_word(cfg, 8'h0C);
    int     v_start = cfg_word(cfg, 8'h0E);
    int     v_active = cfg_word(cfg, 8'h10);
    int     pixels = cfg_word(cfg, 8'h42);
    int     period = host_line_clocks > 0 ? host_line_clocks : cfg_word(cfg, 8'h40);
    int     rows_sent = host_rows_limit >= 0 ? host_rows_limit : v_active;
    int     seq = host_seq;
    longint line_at;

    host_busy = 1'b1;
    wait_dsi(next_burst_at);
    line_at = dsi_cycle;
    monitor.host_frame(seq, cfg, rows_sent);
    for (int active_row = 0; active_row < v_active; active_row++)
      if (line_expect[active_row] >= 0)
        monitor.set_row(seq, active_row, line_expect[active_row], line_expect_argument[active_row]);
    for (int line = 0; line < v_total; line++) begin
      int  active_row = line - v_start;
      bit  active = active_row >= 0 && active_row < rows_sent;
      int  fault = active ? line_fault[active_row] : FAULT_NONE;
      int  argument = active ? line_argument[active_row] : 0;

      if (host_stop_after_rows && active_row >= rows_sent)
        break;
      if (line == 0)
        words_counting = 1'b1;
      if (active)
        line_at += line_delay[active_row];
      wait_dsi(line_at);
      burst_length = 0;
      if (fault == FAULT_SYNC_SINGLE || (line == 0 && seq == vss_single_seq))
        put_header(line == 0 ? 8'h01 : 8'h21, host_vc, 0, 9, -1);
      else if (line == 0 && seq == vss_double_seq)
        put_header(8'h01, host_vc, 0, 2, 20);
      else
        put_short(line == 0 ? 8'h01 : 8'h21, host_vc);
      if (porch_pixels && line > 0 && line < v_start)
        put_pixels(seq, 0, pixels, host_vc, FAULT_NONE, 0);
      if (active) begin
        if (fault == FAULT_LAYOUT)
          put_layout(argument, host_vc);
        if (fault == FAULT_ECC_TRIPLE)
          put_layout(LAYOUT_AT_2, host_vc);
        if (fault == FAULT_EXTRA_PACKETS) begin
          put_short(8'h03, host_vc);
          put_long_filler(8'h19, host_vc, 24);
          put_long_filler(8'h09, host_vc, 10);
        end
        put_pixels(seq, active_row, pixels, host_vc, fault, argument);
        if (fault == FAULT_EXTRA_PACKETS) begin
          put_long_filler(8'h3E, (host_vc + 2) % 4, 30);
          put_long_filler(8'h29, host_vc, 12);
        end
        case (fault)
          FAULT_ECC_DOUBLE, FAULT_ECC_TRIPLE, FAULT_OTHER_VC: monitor.set_row(seq, active_row, ROW_ZERO, 0);
          FAULT_PAYLOAD: monitor.set_row(seq, active_row, ROW_FLIP, argument);
          FAULT_CUT: monitor.set_row(seq, active_row, ROW_ANY, 0);
          default: ;
        endcase
        if (fault != FAULT_ECC_DOUBLE && fault != FAULT_ECC_TRIPLE && fault != FAULT_OTHER_VC && words_counting)
          words_written += (3 * pixels + 15) / 16;
      end
      put_short(8'h08, host_vc);
      if (fault == FAULT_CUT)
        burst_length = 8 + argument;

      // reset trigger on a write pointer value
      if (active && trigger_word >= 0 && words_written > trigger_word && trigger_cycle < 0) begin
        longint into_line = trigger_word - (words_written - (3 * pixels + 15) / 16);
        trigger_cycle = dsi_cycle + 1 + (8 + 16 * into_line) / 8 + 4;
      end
      send_burst();
      host_lines_sent++;
      line_at += line < v_start && host_blank_clocks > 0 ? host_blank_clocks : period;
      next_burst_at = line_at;
    end
    wait_dsi(next_burst_at);
    host_seq++;
    host_busy = 1'b0;
  endtask

  // ring master and its pass-through check
  longint      ring_cycle = 0;
  logic [7:0]  ring_rx [$];
  logic        in_valid_previous = 1'b0;
  int          ring_grace = 0;

  // bytes may be lost for a few clocks after any ring reset edge, however short
  int ring_reset_edges = 0;
  int ring_reset_seen = 0;

  always @(negedge rst_ring_n) ring_reset_edges++;

  always @(posedge rclk) begin
    bit in_reset;
    in_reset = !rst_ring_n || ring_reset_edges != ring_reset_seen;
    ring_cycle <= ring_cycle + 1;
    if (in_reset)
      ring_grace <= 6;
    else if (ring_grace > 0)
      ring_grace <= ring_grace - 1;
    ring_reset_seen = ring_reset_edges;
    if (ring_out_valid === 1'b1)
      ring_rx.push_back(ring_out_data);
    if (ring_cycle > 4 && (^{ring_out_valid, sts_underflow, sts_overflow, sts_ecc_err, sts_crc_err, sts_irq} === 1'bx ||
                           (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx)))
      fail("unknown value on the ring or status outputs");
    if (!rst_ring_n && ring_out_valid !== 1'b0)
      fail("ring_out_valid not 0 in ring reset");
    if (!in_reset && ring_grace == 0 && ring_out_valid !== in_valid_previous)
      fail($sformatf("ring_out_valid %b one clock after ring_in_valid %b", ring_out_valid, in_valid_previous));
    in_valid_previous <= ring_in_valid;
  end

  // one frame; returns the four bytes that came out, and how many
  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data,
                            input logic [7:0] status, output logic [7:0] result [4], output int received);
    logic [7:0] bytes [4] = '{command, address, data, status};
    ring_drive_point();
    ring_rx.delete();
    for (int index = 0; index < 4; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      ring_drive_point();
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'(next_random());
    repeat (3) @(posedge rclk);
    received = ring_rx.size();
    for (int index = 0; index < 4; index++)
      result[index] = index < received ? ring_rx[index] : 8'h00;
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] result [4];
    int         received;
    ring_frame({1'b1, 7'(NODE)}, address, data, 8'h40, result, received);
    if (received != 4 || result[0] != {1'b1, 7'(NODE)} || result[1] != address || result[2] != data ||
        result[3] != 8'h41)
      fail($sformatf("ring write %02x=%02x came back as %0d bytes %02x %02x %02x %02x", address, data, received,
                     result[0], result[1], result[2], result[3]));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
    logic [7:0] result [4];
    int         received;
    ring_frame({1'b0, 7'(NODE)}, address, 8'hA5, 8'h80, result, received);
    value = result[2];
    if (received != 4 || result[0] != {1'b0, 7'(NODE)} || result[1] != address || result[3] != 8'h81)
      fail($sformatf("ring read %02x came back as %0d bytes %02x %02x %02x %02x", address, received,
                     result[0], result[1], result[2], result[3]));
  endtask

  task automatic expect_register(logic [7:0] address, int low, int high, string name);
    logic [7:0] value;
    ring_read(address, value);
    if (int'(value) < low || int'(value) > high) begin
      if (low == high)
        fail($sformatf("%s reads %0d, expected %0d", name, value, low));
      else
        fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    end
  endtask

  // a ring write whose request lands at a given time: the ring clock
  // is stretched once, then the write starts at the edge delay before it
  task automatic ring_write_timed(logic [7:0] address, logic [7:0] data, realtime toggle_at, realtime delay,
                                  output bit sent);
    realtime start = toggle_at - delay;
    realtime ahead;
    int      whole;
    @(posedge rclk);
    ahead = start - $realtime;
    sent = ahead >= 2.0 * rclk_period;
    if (!sent)
      return;
    whole = int'($floor(ahead / rclk_period));
    rclk_stretch = ahead - whole * rclk_period;
    repeat (whole) @(posedge rclk);
    ring_write(address, data);
  endtask

  // settings
  task automatic write_settings(int cfg, int ctrl);
    for (int address = 8'h04; address <= 8'h1F; address++)
      ring_write(8'(address), 8'(cfg_byte(cfg, address)));
    ring_write(8'h20, 8'(host_vc));
    ring_write(REG_CTRL, 8'(ctrl));
  endtask

  function automatic int ctrl_of(int cfg, int pattern, bit link_enable, bit dsi_enable);
    return (cfg_byte(cfg, 8'h02) & 8'h06) | (pattern << 3) | int'(link_enable) | (int'(dsi_enable) << 5);
  endfunction

  int applies = 0;

  task automatic apply_settings(bit wait_link_load);
    ring_write(REG_APPLY, 8'h01);
    applies++;
    wait_apply(wait_link_load);
  endtask

  task automatic wait_apply(bit wait_link_load);
    logic [7:0] value;
    int         polls = 0;
    do begin
      ring_read(REG_APPLY, value);
      polls++;
    end while (value[0] && polls < 100);
    if (value[0])
      fail("APPLY bit 0 still set 100 reads after the write");
    if (wait_link_load) begin
      polls = 0;
      while (value[1] && polls < 2000) begin
        ring_read(REG_APPLY, value);
        polls++;
      end
      if (value[1])
        fail("APPLY bit 1 still set");
    end
  endtask

  task automatic bring_up(int cfg);
    logic [7:0] value;
    repeat (4) @(posedge rclk);
    ring_read(REG_ID, value);
    if (value != 8'hB6)
      fail($sformatf("ID reads %02x", value));
    ring_read(REG_VERSION, value);
    if (value != 8'h04)
      fail($sformatf("VERSION reads %02x", value));
    write_settings(cfg, ctrl_of(cfg, 0, 1'b1, 1'b1));
    monitor.cfg_now = cfg;
    monitor.set_mode(monitor.MODE_STREAM);
    apply_settings(1'b0);
  endtask

  task automatic release_resets();
    #(100);
    rst_ring_n = 1'b1;
    #(37);
    rst_link_n = 1'b1;
    #(23);
    rst_dsi_n = 1'b1;
  endtask

  // end of run: counters against what the run caused
  int expect_low [8'h28:8'h2E];
  int expect_high [8'h28:8'h2E];
  int frames_base = 0;

  function automatic void expect_counter(logic [7:0] address, int low, int high);
    expect_low[address] = low;
    expect_high[address] = high;
  endfunction

  task automatic wait_frames(int count, realtime limit);
    realtime start = $realtime;
    while (monitor.frames_seen < count && $realtime - start < limit)
      @(posedge lclk);
    if (monitor.frames_seen < count)
      fail($sformatf("%0d frames on the link, expected %0d", monitor.frames_seen, count));
  endtask

  task automatic wait_rows(int count, realtime limit);
    realtime start = $realtime;
    while (monitor.rows_checked < count && $realtime - start < limit)
      @(posedge lclk);
    if (monitor.rows_checked < count)
      fail($sformatf("%0d rows on the link, expected %0d", monitor.rows_checked, count));
  endtask

  task automatic check_counters(bit check_status);
    logic [7:0] values [8'h28:8'h2E];
    logic [7:0] status;
    logic [7:0] irq_enable;
    string      names [7] = '{"ECC_SINGLE", "ECC_DOUBLE", "CRC_ERROR", "OVERFLOW", "UNDERFLOW", "MISSING", "FRAMES"};
    // the ring side copy lags by up to about 1 us
    #(3000);
    for (int address = 8'h28; address <= 8'h2E; address++) begin
      ring_read(8'(address), values[address]);
      if (address == 8'h2E) begin
        int frames = (monitor.frames_seen - frames_base) & 255;
        if (int'(values[address]) != frames)
          fail($sformatf("FRAMES reads %0d, the link sent %0d frames", values[address], frames));
      end else if (int'(values[address]) < expect_low[address] || int'(values[address]) > expect_high[address])
        fail($sformatf("%s reads %0d, expected %0d to %0d", names[address - 8'h28], values[address],
                       expect_low[address], expect_high[address]));
    end
    ring_read(REG_STATUS, status);
    ring_read(REG_IRQ_ENABLE, irq_enable);
    if (check_status) begin
      logic [5:0] want = {values[8'h2D] != 0, values[8'h2A] != 0, values[8'h29] != 0, values[8'h28] != 0,
                          values[8'h2B] != 0, values[8'h2C] != 0};
      if (status[5:0] != want)
        fail($sformatf("STATUS reads %02x, counters give %02x", status, want));
    end
    @(posedge rclk);
    if (sts_underflow !== status[0] || sts_overflow !== status[1] || sts_ecc_err !== (status[2] | status[3]) ||
        sts_crc_err !== status[4] || sts_irq !== |(status[5:0] & irq_enable[5:0]))
      fail($sformatf("status pins %b%b%b%b irq %b against STATUS %02x IRQ_ENABLE %02x", sts_underflow,
                     sts_overflow, sts_ecc_err, sts_crc_err, sts_irq, status, irq_enable));
    $display("counters: ecc_single %0d ecc_double %0d crc %0d overflow %0d underflow %0d missing %0d frames %0d status %02x",
             values[8'h28], values[8'h29], values[8'h2A], values[8'h2B], values[8'h2C], values[8'h2D],
             values[8'h2E], status);
  endtask

  // a write of any value clears a counter, and the ring copy reads 0 at once
  // while older snapshots are still on their way
  task automatic clear_counters(logic [7:0] addresses [3]);
    logic [7:0] value;
    foreach (addresses[index]) begin
      ring_write(addresses[index], 8'h5A);
      ring_read(addresses[index], value);
      if (value != 8'h00)
        fail($sformatf("counter %02x reads %0d right after a clear", addresses[index], value));
    end
  endtask

  task automatic clear_status();
    logic [7:0] status;
    ring_write(REG_STATUS, 8'h3F);
    ring_read(REG_STATUS, status);
    if (status != 8'h00)
      fail($sformatf("STATUS reads %02x after a write of 3F", status));
    @(posedge rclk);
    @(posedge rclk);
    if (sts_underflow !== 1'b0 || sts_overflow !== 1'b0 || sts_ecc_err !== 1'b0 || sts_crc_err !== 1'b0 ||
        sts_irq !== 1'b0)
      fail("status pins stay set after STATUS was cleared");
  endtask

  // reset pulses
  task automatic pulse_reset(int which, realtime width);
    case (which)
      0: rst_dsi_n = 1'b0;
      1: rst_link_n = 1'b0;
      default: rst_ring_n = 1'b0;
    endcase
    #(width);
    case (which)
      0: rst_dsi_n = 1'b1;
      1: rst_link_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase
  endtask

  // runs
  // workload: four lanes, full input rate
  task automatic run_workload();
    logic [7:0] value;
    int         underflows;
    bring_up(CFG_WORKLOAD);
    fork
      for (int frame = 0; frame < 4; frame++)
        host_frame(CFG_WORKLOAD);
    join_none
    wait_rows(2, 200_000.0);
    ring_read(REG_STATE, value);
    if (value[2:0] != 3'b100)
      fail($sformatf("STATE reads %02x while video runs", value));
    wait_rows(16, 400_000.0);
    monitor.video_window = 1'b0;
    expect_counter(REG_UNDERFLOW, 0, 255);
    check_counters(1'b1);
    ring_read(REG_UNDERFLOW, value);
    underflows = int'(value);
    if (underflows != 0)
      fail($sformatf("UNDERFLOW reads %0d", underflows));
    $display("FIGURE dsi_bytes_per_clk_x100 %0d", burst_clocks > 0 ? burst_bytes * 100 / burst_clocks : 0);
    $display("FIGURE link_symbols_per_clk_x100 %0d",
             monitor.video_clocks > 0 ? monitor.video_symbols * 100 / monitor.video_clocks : 0);
    $display("FIGURE underflows %0d", underflows);
  endtask

  // wuxga2: 1920x1200 at 60 Hz on two lanes. The horizontal timing is the
  // real one, the host compresses its vertical blanking lines and sends only
  // the first rows of the frame, so the run stays within a few seconds.
  int wuxga_rows = 64;

  task automatic run_wuxga2();
    logic [7:0] value;
    void'($value$plusargs("rows=%d", wuxga_rows));
    mbist_after_reset();
    bring_up(CFG_WUXGA2);
    host_blank_clocks = 16;
    host_rows_limit = wuxga_rows;
    host_stop_after_rows = 1'b1;
    host_frame(CFG_WUXGA2);
    wait_rows(wuxga_rows + 2, 2_000_000.0);
    expect_counter(REG_MISSING, 1, 255);
    expect_counter(REG_UNDERFLOW, 0, 255);
    check_counters(1'b0);
    ring_read(REG_UNDERFLOW, value);
    $display("FIGURE wuxga2_underflows %0d", value);
    if (value != 0)
      fail($sformatf("UNDERFLOW reads %0d", value));
  endtask

  // full_frame: the same format with real vertical blanking, one whole frame
  // and the start of the next, outside the sign-off runs
  int      full_next_rows = 8;
  realtime frame_seen_at [$];

  always @(monitor.frames_seen)
    if (monitor.frames_seen > 0)
      frame_seen_at.push_back($realtime);

  task automatic run_full_frame();
    logic [7:0] underflows;
    logic [7:0] missing;
    int         v_active = cfg_word(CFG_WUXGA2, 8'h10);
    int         h_active = cfg_word(CFG_WUXGA2, 8'h08);
    realtime    period;
    void'($value$plusargs("next_rows=%d", full_next_rows));
    bring_up(CFG_WUXGA2);
    host_frame(CFG_WUXGA2);
    host_rows_limit = full_next_rows;
    host_stop_after_rows = 1'b1;
    host_frame(CFG_WUXGA2);
    wait_rows(v_active + full_next_rows, 30_000_000.0);
    monitor.video_window = 1'b0;
    expect_counter(REG_MISSING, 0, 255);
    expect_counter(REG_UNDERFLOW, 0, 255);
    check_counters(1'b0);
    ring_read(REG_UNDERFLOW, underflows);
    ring_read(REG_MISSING, missing);
    if (underflows != 0)
      fail($sformatf("UNDERFLOW reads %0d", underflows));
    if (monitor.rows_exact != v_active + full_next_rows)
      fail($sformatf("%0d exact rows, expected %0d", monitor.rows_exact, v_active + full_next_rows));
    if (frame_seen_at.size() < 2)
      fail($sformatf("%0d frame starts on the link, expected 2", frame_seen_at.size()));
    period = frame_seen_at.size() >= 2 ? frame_seen_at[1] - frame_seen_at[0] : 0.0;
    $display("FIGURE full_frame_underflows %0d", underflows);
    $display("FIGURE full_frame_missing %0d", missing);
    $display("FIGURE full_frame_rows_exact %0d", monitor.rows_exact);
    $display("FIGURE full_frame_period_ns %0.1f", period);
    $display("FIGURE full_frame_pixels_per_us %0.2f", period > 0.0 ? real'(h_active * v_active) * 1000.0 / period : 0.0);
    $display("FIGURE dsi_bytes_per_clk_x100 %0d", burst_clocks > 0 ? burst_bytes * 100 / burst_clocks : 0);
    $display("FIGURE link_symbols_per_clk_x100 %0d",
             monitor.video_clocks > 0 ? monitor.video_symbols * 100 / monitor.video_clocks : 0);
  endtask

  // one lane, short lines, long enough for an SR interval; ring protocol
  task automatic run_one_lane();
    logic [7:0] value;
    logic [7:0] result [4];
    int         received;
    mbist_ask_timeout();
    bring_up(CFG_ONE_LANE);

    // a frame for another node passes unchanged
    ring_frame({1'b1, 7'h15}, 8'h02, 8'h3C, 8'h00, result, received);
    if (received != 4 || result[0] != 8'h95 || result[1] != 8'h02 || result[2] != 8'h3C || result[3] != 8'h00)
      fail($sformatf("frame for node 15 came back as %0d bytes %02x %02x %02x %02x", received, result[0],
                     result[1], result[2], result[3]));
    ring_frame({1'b0, 7'h2B}, 8'h00, 8'h77, 8'h06, result, received);
    if (received != 4 || result[0] != 8'h2B || result[2] != 8'h77 || result[3] != 8'h06)
      fail("read for node 2B was changed");

    // unused addresses
    ring_write(8'h24, 8'h5A);
    expect_register(8'h24, 0, 0, "unused 24");
    expect_register(8'h7F, 0, 0, "unused 7F");

    // read back, then a frame cut short by a drop of valid
    for (int address = 8'h04; address <= 8'h1F; address++)
      expect_register(8'(address), cfg_byte(CFG_ONE_LANE, address), cfg_byte(CFG_ONE_LANE, address),
                      $sformatf("register %02x", address));
    expect_register(REG_CTRL, ctrl_of(CFG_ONE_LANE, 0, 1'b1, 1'b1), ctrl_of(CFG_ONE_LANE, 0, 1'b1, 1'b1), "CTRL");
    ring_drive_point();
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 7'(NODE)};
    ring_drive_point();
    ring_in_data = REG_IRQ_ENABLE;
    ring_drive_point();
    ring_in_valid = 1'b0;
    repeat (3) @(posedge rclk);
    expect_register(REG_IRQ_ENABLE, 0, 0, "IRQ_ENABLE after a cut frame");

    // back to back frames
    ring_drive_point();
    ring_rx.delete();
    for (int index = 0; index < 8; index++) begin
      logic [7:0] bytes [8] = '{{1'b1, 7'(NODE)}, REG_IRQ_ENABLE, 8'h21, 8'h00, {1'b0, 7'(NODE)}, REG_IRQ_ENABLE, 8'h00, 8'h00};
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      ring_drive_point();
    end
    ring_in_valid = 1'b0;
    repeat (3) @(posedge rclk);
    if (ring_rx.size() != 8 || ring_rx[3] != 8'h01 || ring_rx[6] != 8'h21 || ring_rx[7] != 8'h01)
      fail("back to back write and read of IRQ_ENABLE");
    ring_write(REG_IRQ_ENABLE, 8'h00);

    for (int frame = 0; frame < 46; frame++)
      host_frame(CFG_ONE_LANE);
    wait_rows(46 * 8, 200_000.0);
    if (monitor.sr_seen < 2)
      fail($sformatf("%0d SR sequences, expected two or more", monitor.sr_seen));
    check_counters(1'b1);
    mbist_mode_rules();

    // loads in the frame lock hold that the held line's BS would cut
    hold_delay = -1.0;
    hold_loads(CFG_ONE_LANE, '{-1, 1, 3, 6, 9, 12});
    idle_load(CFG_ONE_LANE, 0);
    hold_loads(CFG_SMALL_L2, '{2, 5});
    idle_load(CFG_SMALL_L2, 56);
    hold_loads(CFG_SMALL_L4, '{1, 2, 3});
    idle_load(CFG_SMALL_L4, 56);
  endtask

  // The idle pattern applied in the active lines loads at the BS that ends
  // the last one. That BS must carry VB-ID 0x01 and a whole MSA, the first
  // idle BS must start in the link clock after the one holding the MSA's
  // last SE, and idle BSes then repeat every 2048 link clocks.
  task automatic idle_load(int cfg, int line_clocks);
    int         lanes = monitor.cfg_lanes(cfg);
    int         seen;
    bit         complete = 1'b1;
    longint     idle_at [3];
    longint     vblank_at;
    longint     msa_end_at;
    logic [7:0] value;

    ring_write(REG_CTRL, 8'(ctrl_of(cfg, 3, 1'b1, 1'b1)));
    host_line_clocks = line_clocks;
    fork
      host_frame(cfg);
    join_none
    wait_frame_start(100_000.0);
    ring_write(REG_APPLY, 8'h01);
    applies++;
    ring_read(REG_APPLY, value);
    if (value[1] !== 1'b1)
      fail($sformatf("APPLY reads %02x in the active lines, expected the link copy waiting", value));
    seen = monitor.idle_bs_seen;
    wait_apply(1'b1);

    // the first idle BS and two more
    for (int count = 0; count < 3; count++) begin
      realtime start = $realtime;
      while (monitor.idle_bs_seen == seen && $realtime - start < 4096.0 * lclk_period)
        @(posedge lclk);
      if (monitor.idle_bs_seen == seen) begin
        fail($sformatf("idle pattern on %0d lanes: %0d idle BS sequences, expected 3", lanes, count));
        complete = 1'b0;
        break;
      end
      seen = monitor.idle_bs_seen;
      idle_at[count] = monitor.idle_bs_at / 4;
    end
    wait (host_busy == 1'b0);
    host_line_clocks = 0;
    if (!complete)
      return;

    // link clocks of the BS, the last SE of its MSA and the idle BSes
    vblank_at = monitor.vblank_bs_at / 4;
    msa_end_at = monitor.vblank_msa_end_at / 4;
    if (monitor.vblank_vbid !== 8'h01)
      fail($sformatf("idle pattern on %0d lanes: VB-ID %02x after the BS in link clock %0d, expected 01",
                     lanes, monitor.vblank_vbid, vblank_at));
    if (monitor.vblank_msa_end_at < 0)
      fail($sformatf("idle pattern on %0d lanes: no whole MSA after the BS in link clock %0d", lanes, vblank_at));
    else if (idle_at[0] != msa_end_at + 1)
      fail($sformatf("idle pattern on %0d lanes: first idle BS in link clock %0d, expected %0d, the clock after the MSA's last SE",
                     lanes, idle_at[0], msa_end_at + 1));
    for (int count = 1; count < 3; count++)
      if (idle_at[count] - idle_at[count - 1] != 2048)
        fail($sformatf("idle pattern on %0d lanes: idle BS %0d link clocks after the one before, expected 2048",
                       lanes, idle_at[count] - idle_at[count - 1]));
    if (monitor.vblank_msa_end_at >= 0)
      $display("idle load on %0d lanes: VB-ID %02x after the BS that ends the last active line, its MSA ends %0d link clocks after that BS, the first idle BS comes %0d link clocks after the MSA's last SE, then idle BSes %0d and %0d link clocks apart",
               lanes, monitor.vblank_vbid, msa_end_at - vblank_at, idle_at[0] - msa_end_at, idle_at[1] - idle_at[0],
               idle_at[2] - idle_at[1]);
    else
      $display("idle load on %0d lanes: VB-ID %02x after the BS that ends the last active line, no MSA, the first idle BS comes %0d link clocks after that BS, then idle BSes %0d and %0d link clocks apart",
               lanes, monitor.vblank_vbid, idle_at[0] - vblank_at, idle_at[1] - idle_at[0], idle_at[2] - idle_at[1]);
  endtask

  // With the host stopped the raster holds and repeats its last back porch
  // line, with a BS every line. A load then sends a BS and the whole MSA at
  // once, so a load less than one MSA before the held line's next BS is a
  // hit when no BS cuts the MSA. Each trial aims its APPLY so that the load
  // falls the given number of link clocks before that BS, with the delay
  // from the write to the load's BS measured in a first trial (-1). The MSA
  // must carry the MISC1 written for the trial.
  realtime hold_delay = -1.0;

  task automatic hold_loads(int cfg, int clocks_ahead [$]);
    int  lanes = monitor.cfg_lanes(cfg);
    real line = real'(cfg_word(cfg, 8'h04)) * real'(monitor.cfg_nvid(cfg)) / (4.0 * real'(monitor.cfg_mvid(cfg)));
    int  msa_clocks = (3 + 12 * 4 / lanes + 3) / 4;
    int  hits = 0;

    // another lane count starts from a disabled link with one frame
    if (cfg != monitor.cfg_now) begin
      int rows = monitor.rows_checked;
      restart_video(cfg);
      host_line_clocks = 56;
      host_frame(cfg);
      host_line_clocks = 0;
      wait_rows(rows + cfg_word(cfg, 8'h10), 100_000.0);
    end

    // the raster reaches its hold within the vertical blanking after the
    // last row, and an apply from then on loads at once
    #(real'(cfg_word(cfg, 8'h0C) - cfg_word(cfg, 8'h10) + 1) * line * lclk_period);
    foreach (clocks_ahead[trial]) begin
      logic [7:0] misc1 = 8'(8'hC3 + 16 * trial + lanes);
      realtime    held;
      realtime    gap;
      int         msas;
      int         count;
      int         lane = 3 % lanes;
      int         msa_row = 3 / lanes;

      ring_write(REG_MISC1, misc1);

      // a BS of the held line, which no MSA follows
      do begin
        count = monitor.bs_count;
        while (monitor.bs_count == count)
          @(posedge lclk);
        held = monitor.bs_at;
        msas = monitor.msa_count;
        repeat (3) @(posedge lclk);
      end while (monitor.msa_count != msas);

      if (clocks_ahead[trial] < 0 || hold_delay < 0.0) begin
        realtime start;
        @(posedge rclk);
        start = $realtime;
        ring_write(REG_APPLY, 8'h01);
        while (monitor.msa_count == msas)
          @(posedge lclk);
        hold_delay = monitor.msa_bs_at - start;
      end else begin
        realtime target = held + (line - clocks_ahead[trial]) * lclk_period;
        bit      sent = 1'b0;
        while (!sent) begin
          ring_write_timed(REG_APPLY, 8'h01, target, hold_delay, sent);
          target += line * lclk_period;
        end
        while (monitor.msa_count == msas)
          @(posedge lclk);
      end
      applies++;

      // link clocks from the held BS before the load's BS
      gap = (monitor.msa_bs_at - monitor.msa_bs_before) / lclk_period;
      if (gap > line - msa_clocks && gap < line)
        hits++;
      $display("hold load on %0d lanes: BS %0.1f link clocks after the held BS, one MSA %0d clocks, a line %0.1f",
               lanes, gap, msa_clocks, line);
      wait_apply(1'b1);
      count = monitor.bs_count;
      while (monitor.bs_count == count)
        @(posedge lclk);
      if (monitor.msa_buffer[lane][msa_row][7] !== misc1)
        fail($sformatf("MSA of a load in the hold carries MISC1 %02x, expected the new %02x",
                       monitor.msa_buffer[lane][msa_row][7], misc1));
    end
    $display("hold loads on %0d lanes: %0d of %0d within one MSA before the held BS", lanes, hits, clocks_ahead.size());
    if (hits == 0)
      fail($sformatf("no load in the hold on %0d lanes fell within one MSA before the held line's BS", lanes));
    ring_write(REG_MISC1, 8'(cfg_byte(cfg, REG_MISC1)));
    apply_settings(1'b1);
  endtask

  // header ECC, CRC, early end, virtual channel, skew
  task automatic run_errors();
    logic [7:0] value;
    random_skew = 1'b1;
    mbist_release_timeout();
    bring_up(CFG_WORKLOAD);

    clear_faults();
    line_fault[0] = FAULT_ECC_DOUBLE;
    line_fault[2] = FAULT_ECC_SINGLE;
    host_frame(CFG_WORKLOAD);

    clear_faults();
    line_fault[1] = FAULT_CUT;
    line_argument[1] = 3000;
    line_fault[3] = FAULT_SYNC_SINGLE;
    host_frame(CFG_WORKLOAD);

    clear_faults();
    line_fault[1] = FAULT_CRC;
    line_fault[2] = FAULT_PAYLOAD;
    line_argument[2] = 100;
    line_fault[3] = FAULT_ECC_DOUBLE;
    host_frame(CFG_WORKLOAD);

    clear_faults();
    line_fault[0] = FAULT_OTHER_VC;
    line_fault[1] = FAULT_EXTRA_PACKETS;
    line_fault[3] = FAULT_ECC_TRIPLE;
    host_frame(CFG_WORKLOAD);

    // pixel headers at other offsets of a word
    clear_faults();
    for (int active_row = 0; active_row < 4; active_row++)
      line_fault[active_row] = FAULT_LAYOUT;
    line_argument[0] = LAYOUT_TINY_LONG;
    line_argument[1] = LAYOUT_FIXED_SECOND;
    line_argument[2] = LAYOUT_SHORT_AT_7;
    line_argument[3] = LAYOUT_LONG_SIZES;
    host_frame(CFG_WORKLOAD);
    clear_faults();
    line_fault[0] = FAULT_LAYOUT;
    line_argument[0] = LAYOUT_SEED_AT_7;
    host_frame(CFG_WORKLOAD);

    wait_rows(24, 400_000.0);
    expect_counter(REG_ECC_SINGLE, 3, 3);
    expect_counter(REG_ECC_DOUBLE, 3, 3);
    expect_counter(REG_CRC_ERROR, 2, 2);
    expect_counter(REG_MISSING, 4, 5);
    expect_counter(REG_UNDERFLOW, 0, 1);
    check_counters(1'b1);

    // irq, clear of a counter, clear of the flags
    ring_write(REG_IRQ_ENABLE, 8'h04);
    repeat (2) @(posedge rclk);
    if (sts_irq !== 1'b1)
      fail("sts_irq low with ECC single flag enabled");
    ring_write(REG_IRQ_ENABLE, 8'h02);
    repeat (2) @(posedge rclk);
    if (sts_irq !== 1'b0)
      fail("sts_irq high with only the overflow flag enabled");
    ring_write(REG_ECC_SINGLE, 8'h00);
    #(3000);
    expect_register(REG_ECC_SINGLE, 0, 0, "ECC_SINGLE after a clear");
    expect_register(REG_ECC_DOUBLE, 3, 3, "ECC_DOUBLE after a clear of ECC_SINGLE");
    clear_status();

    // counters of the link side clear too, and count again afterwards
    clear_counters('{REG_CRC_ERROR, REG_MISSING, REG_FRAMES});
    line_fault[2] = FAULT_ECC_DOUBLE;
    host_frame(CFG_WORKLOAD);
    wait_rows(28, 400_000.0);
    #(3000);
    expect_register(REG_FRAMES, 1, 1, "FRAMES one frame after a clear");
    expect_register(REG_MISSING, 1, 1, "MISSING one missing row after a clear");
    expect_register(REG_CRC_ERROR, 0, 0, "CRC_ERROR after a clear");
    expect_register(REG_ECC_DOUBLE, 4, 4, "ECC_DOUBLE not cleared");

    sweep_coincidence(0, 0, 9, 12);
    sweep_coincidence(1, 6, 0, 24);

    // two events in one word, short and long bursts, and saturation
    count_in_one_burst(REG_ECC_SINGLE, 8, 2, 1'b1);
    count_in_one_burst(REG_ECC_SINGLE, 10, 2, 1'b1);
    count_in_one_burst(REG_ECC_SINGLE, 16, 1, 1'b1);
    count_in_one_burst(REG_ECC_SINGLE, 16, 2, 1'b1);
    count_in_one_burst(REG_ECC_SINGLE, 40, 2, 1'b1);
    count_in_one_burst(REG_ECC_SINGLE, 254, 2, 1'b1);
    count_in_one_burst(REG_ECC_SINGLE, 2, 2, 1'b0);
    count_in_one_burst(REG_ECC_SINGLE, 300, 2, 1'b1);
    count_in_one_burst(REG_CRC_ERROR, 16, 0, 1'b1);
    count_in_one_burst(REG_CRC_ERROR, 40, 0, 1'b1);
    count_in_one_burst(REG_CRC_ERROR, 300, 0, 1'b1);
  endtask

  // one burst on all four lanes at once, of count packets back to back.
  // ECC_SINGLE: 4-byte short packets, each with one of its 30 header and ECC
  // bits inverted (per_word 2), or every other one (per_word 1), on every
  // virtual channel. CRC_ERROR: null packets with no payload and a wrong
  // checksum, 6 bytes each. Events in one word must all count, up to 255.
  task automatic count_in_one_burst(logic [7:0] address, int count, int per_word, bit clear);
    logic [7:0] start_count;
    logic [7:0] value;
    int         expected;
    string      name = "ECC_SINGLE";
    string      events = "corrected headers";
    if (address == REG_CRC_ERROR) begin
      name = "CRC_ERROR";
      events = "bad checksums";
    end
    random_skew = 1'b0;
    lane_skew = '{0, 0, 0, 0};
    lane_lead = '{0, 0, 0, 0};
    if (clear) begin
      ring_write(address, 8'h00);
      #(2000);
    end
    ring_read(address, start_count);
    burst_length = 0;
    for (int index = 0; index < count; index++) begin
      if (address == REG_CRC_ERROR) begin
        put_long_filler(8'h09, host_vc, 0);
        burst[burst_length - 2] ^= 8'(index % 255 + 1);
      end else begin
        int flip = per_word == 2 || index % 2 == 0 ? (7 * index + 3) % 30 : -1;
        put_header(index % 3 == 2 ? 8'h21 : 8'h02, (host_vc + index) % 4, 0, flip, -1);
      end
    end
    put_short(8'h08, host_vc);
    send_burst();
    #(3000);
    ring_read(address, value);
    expected = int'(start_count) + (address == REG_CRC_ERROR || per_word == 2 ? count : (count + 1) / 2);
    if (expected > 255)
      expected = 255;
    $display("%s after a burst of %0d: %0d, expected %0d", name, count, value, expected);
    if (int'(value) != expected)
      fail($sformatf("%s reads %0d, expected %0d from %0d and a burst of %0d %s: events in one word all count, up to 255",
                     name, value, expected, start_count, count, events));
  endtask


  // a burst of one reserved short packet whose header error is corrected
  task automatic send_corrected_header();
    burst_length = 0;
    put_header(8'h03, host_vc, 0, 20, -1);
    put_short(8'h08, host_vc);
    send_burst();
  endtask

  // coinciding requests from the ports: a ring write and a header error of
  // one burst, the burst moved one dsi clock later in each trial, so that the
  // two meet in one clock somewhere in the sweep. Kind 0 clears ECC_SINGLE.
  // The clear reaches the counter at a fixed delay after the write, so the
  // outcome must turn once from cleared (0) to counted (1) and never back.
  // Kind 1 writes 1 to STATUS bit 2 while the flag of a new error arrives
  // with the next counter snapshot, whose phase differs from trial to trial,
  // so both outcomes must occur. Back-to-back reads while the ring copy
  // changes return the old or the new value only.
  task automatic sweep_coincidence(int kind, int write_delay, int first_offset, int trials);
    int outcome [$];
    int turns = 0;
    random_skew = 1'b0;
    lane_skew = '{0, 0, 0, 0};
    lane_lead = '{0, 0, 0, 0};
    for (int trial = 0; trial < trials; trial++) begin
      logic [7:0] value;
      int         last = 0;

      // a count and a flag to start from
      send_corrected_header();
      #(3000);

      @(posedge rclk);
      fork
        begin
          repeat (write_delay) @(posedge rclk);
          if (kind == 0)
            ring_write(REG_ECC_SINGLE, 8'h00);
          else
            ring_write(REG_STATUS, 8'h04);
        end
        begin
          repeat (first_offset + trial) @(posedge dsi_byteclk);
          send_corrected_header();
        end
      join
      for (int poll = 0; poll < 10; poll++) begin
        ring_read(kind == 0 ? REG_ECC_SINGLE : REG_STATUS, value);
        if (kind == 1)
          value = {7'd0, value[2]};
        if (int'(value) < last || value > 8'h01)
          fail($sformatf("coincidence sweep %0d trial %0d: read %0d after %0d", kind, trial, value, last));
        last = int'(value);
      end
      outcome.push_back(last);
      if (trial > 0 && outcome[trial] != outcome[trial - 1])
        turns++;
    end
    if (kind == 0 && (outcome[0] != 0 || outcome[trials - 1] != 1 || turns != 1))
      fail($sformatf("clear against an event: outcomes %p do not turn once from 0 to 1", outcome));
    if (kind == 1 && turns == 0)
      fail($sformatf("STATUS write against a new flag: outcomes %p, expected both 0 and 1", outcome));
  endtask

  // overflow while the raster runs behind, then underflow, then normal video
  task automatic run_flow();
    int rows_before;
    bring_up(CFG_SLOW_RASTER);

    // line 1 is cut by a full buffer, line 2 lands behind it while row 1 is read
    clear_faults();
    host_line_clocks = 800;
    line_delay[2] = 2400;
    line_delay[3] = 4800;
    line_expect[1] = ROW_PREFIX;
    line_expect_argument[1] = 152 * 16;
    host_frame(CFG_SLOW_RASTER);
    wait_rows(4, 1_000_000.0);
    clear_faults();
    host_line_clocks = 0;

    // settings change while the raster holds; the first frame uses them
    write_settings(CFG_FAST_READ, ctrl_of(CFG_FAST_READ, 0, 1'b1, 1'b1));
    monitor.cfg_next = CFG_FAST_READ;
    monitor.first_frame_free = 1'b0;
    apply_settings(1'b1);
    for (int active_row = 0; active_row < 4; active_row++)
      line_expect[active_row] = ROW_SOFT;
    host_frame(CFG_FAST_READ);
    clear_faults();
    wait_rows(8, 400_000.0);
    if (monitor.cfg_now != CFG_FAST_READ)
      fail("fast read settings not in use");

    write_settings(CFG_WORKLOAD, ctrl_of(CFG_WORKLOAD, 0, 1'b1, 1'b1));
    monitor.cfg_next = CFG_WORKLOAD;
    monitor.first_frame_free = 1'b0;
    apply_settings(1'b1);
    host_frame(CFG_WORKLOAD);
    host_frame(CFG_WORKLOAD);
    wait_rows(16, 400_000.0);
    if (monitor.cfg_now != CFG_WORKLOAD)
      fail("workload settings not in use");
    expect_counter(REG_OVERFLOW, 1, 1);
    expect_counter(REG_UNDERFLOW, 1, 5);
    check_counters(1'b1);
    clear_counters('{REG_OVERFLOW, REG_UNDERFLOW, REG_FRAMES});
    frames_base = monitor.frames_seen;
    #(3000);
    expect_register(REG_OVERFLOW, 0, 0, "OVERFLOW after a clear");
    expect_register(REG_UNDERFLOW, 0, 0, "UNDERFLOW after a clear");
    expect_register(REG_FRAMES, 0, 0, "FRAMES after a clear");
    clear_status();

    // two lanes read faster than the host writes: row 1 of each frame comes
    // later and later, so the read meets the write at changing window levels
    // before it runs past it
    write_settings(CFG_TWO_LANE_CATCH, ctrl_of(CFG_TWO_LANE_CATCH, 0, 1'b1, 1'b1));
    monitor.cfg_next = CFG_TWO_LANE_CATCH;
    monitor.first_frame_free = 1'b0;
    apply_settings(1'b1);
    rows_before = monitor.rows_checked;
    for (int frame = 0; frame < 11; frame++) begin
      clear_faults();
      line_delay[1] = 50 + 2 * frame;
      line_expect[1] = ROW_SOFT;
      host_frame(CFG_TWO_LANE_CATCH);
    end
    clear_faults();
    wait_rows(rows_before + 22, 400_000.0);
    expect_counter(REG_OVERFLOW, 0, 0);
    expect_counter(REG_UNDERFLOW, 1, 11);
    check_counters(1'b1);
  endtask

  // four lanes at the highest fill: TU valid counts near 64. After another
  // run in the same simulation the settings change while the raster holds.
  task automatic run_fill();
    int rows_before = monitor.rows_checked;
    if (monitor.frames_seen == 0)
      bring_up(CFG_FILL);
    else begin
      random_skew = 1'b0;
      lane_skew = '{0, 0, 0, 0};
      lane_lead = '{0, 0, 0, 0};
      dsi_period = 13.333;
      write_settings(CFG_FILL, ctrl_of(CFG_FILL, 0, 1'b1, 1'b1));
      monitor.cfg_next = CFG_FILL;
      monitor.first_frame_free = 1'b0;
      apply_settings(1'b1);
    end
    for (int frame = 0; frame < 6; frame++)
      host_frame(CFG_FILL);
    wait_rows(rows_before + 6, 200_000.0);
    check_counters(1'b1);
  endtask

  // host clock 1% fast, then 1% slow, against the link
  task automatic run_ppm();
    random_skew = 1'b1;
    bring_up(CFG_SHORT);
    dsi_period = 13.333 * 0.99;
    for (int frame = 0; frame < 12; frame++) begin
      if (frame == 6)
        dsi_period = 13.333 * 1.01;
      host_frame(CFG_SHORT);
    end
    wait_rows(24, 200_000.0);
    check_counters(1'b1);
  endtask

  // Records that the hold discards, with more words than the buffer holds: a
  // frame whose VSS is lost, then pixels on a back porch line. After another
  // run in the same simulation the counters are cleared and video restarts.
  task automatic run_discard();
    int frames;
    int rows;
    int checked;

    if (monitor.frames_seen == 0)
      bring_up(CFG_LOST_VSS);
    else begin
      for (int address = 8'h28; address <= 8'h2E; address++)
        ring_write(8'(address), 8'h00);
      clear_status();
      frames_base = monitor.frames_seen;
      restart_video(CFG_LOST_VSS);
    end
    for (int address = 8'h28; address <= 8'h2E; address++)
      expect_counter(8'(address), 0, 0);

    // host frame 3 loses its VSS to a double error, so its lines carry the
    // parity and line count of frame 2 and the hold discards all of them
    host_lines = 11;
    vss_double_seq = host_seq + 2;
    frames = monitor.frames_seen;
    rows = monitor.rows_exact;
    checked = monitor.rows_checked;
    for (int frame = 0; frame < 9; frame++) begin
      if (frame == 3) begin
        monitor.resync = 1'b1;
        monitor.resync_after = $realtime;
      end
      host_frame(CFG_LOST_VSS);
    end
    wait_rows(checked + 8 * 7, 200_000.0);
    if (monitor.frames_seen - frames != 8 || monitor.rows_exact - rows != 8 * 7)
      fail($sformatf("lost VSS: %0d frames with %0d exact rows on the link, expected 8 with 56",
                     monitor.frames_seen - frames, monitor.rows_exact - rows));
    vss_double_seq = -1;
    expect_counter(REG_ECC_DOUBLE, 1, 1);
    check_counters(1'b1);

    // empty the buffer, so that the case below starts clean after a failure above
    monitor.dsi_reset_event();
    pulse_reset(0, 200.0);
    clear_status();
    expect_counter(REG_ECC_DOUBLE, 0, 0);

    // back porch line 1 is discarded before the first lock and in every hold
    restart_video(CFG_BACK_PORCH);
    host_lines = 5;
    porch_pixels = 1'b1;
    frames = monitor.frames_seen;
    rows = monitor.rows_exact;
    checked = monitor.rows_checked;
    repeat (3)
      host_frame(CFG_BACK_PORCH);
    wait_rows(checked + 3 * 2, 200_000.0);
    if (monitor.frames_seen - frames != 3 || monitor.rows_exact - rows != 3 * 2)
      fail($sformatf("back porch pixels: %0d frames with %0d exact rows on the link, expected 3 with 6",
                     monitor.frames_seen - frames, monitor.rows_exact - rows));
    porch_pixels = 1'b0;
    host_lines = 0;
    check_counters(1'b1);
  endtask

  // training patterns before any dsi traffic, then settings changes in video
  task automatic run_linkup();
    logic [7:0] value;
    repeat (4) @(posedge rclk);
    monitor.set_mode(monitor.MODE_DISABLED);
    #(2000);
    monitor.set_mode(monitor.MODE_OFF);

    // with the link clock stopped the link side cannot acknowledge, so APPLY
    // bit 0 stays set after the DSI side has answered, and a second apply
    // with other settings waits for the first instead of cancelling it
    write_settings(CFG_WORKLOAD, ctrl_of(CFG_WORKLOAD, 2, 1'b1, 1'b0));
    lclk_stopped = 1'b1;
    ring_write(REG_APPLY, 8'h01);
    applies++;
    for (int poll = 0; poll < 8; poll++) begin
      ring_read(REG_APPLY, value);
      if (value[0] !== 1'b1)
        fail($sformatf("APPLY reads %02x with the link clock stopped, expected bit 0 set", value));
    end
    ring_write(REG_CTRL, 8'(ctrl_of(CFG_WORKLOAD, 1, 1'b1, 1'b0)));
    ring_write(REG_APPLY, 8'h01);
    applies++;
    #(1000);
    lclk_stopped = 1'b0;
    wait_apply(1'b1);
    #(500);
    monitor.set_mode(monitor.MODE_TPS1);
    #(3000);
    monitor.set_mode(monitor.MODE_OFF);
    ring_write(REG_CTRL, 8'(ctrl_of(CFG_WORKLOAD, 2, 1'b1, 1'b0)));
    apply_settings(1'b1);
    #(500);
    monitor.set_mode(monitor.MODE_TPS2);
    #(3000);
    if (monitor.tps_symbols < 4 * 4 * 600)
      fail($sformatf("%0d training symbols checked", monitor.tps_symbols));
    monitor.set_mode(monitor.MODE_OFF);
    ring_write(REG_CTRL, 8'(ctrl_of(CFG_WORKLOAD, 3, 1'b1, 1'b0)));
    apply_settings(1'b1);
    monitor.cfg_now = CFG_WORKLOAD;
    #(500);
    monitor.set_mode(monitor.MODE_STREAM);
    #(70_000);
    if (monitor.idle_bs_seen < 3)
      fail($sformatf("%0d idle BS sequences in 70 us", monitor.idle_bs_seen));

    // video on, then frames
    ring_write(REG_CTRL, 8'(ctrl_of(CFG_WORKLOAD, 0, 1'b1, 1'b1)));
    apply_settings(1'b1);
    fork
      for (int frame = 0; frame < 8; frame++)
        host_frame(CFG_WORKLOAD);
    join_none

    // lane count and M/N change in the middle of frame 2
    wait (host_seq == 2);
    wait_dsi(dsi_cycle + 4 * 800 + 300);
    write_settings(CFG_TWO_LANE, ctrl_of(CFG_TWO_LANE, 0, 1'b1, 1'b1));
    monitor.cfg_next = CFG_TWO_LANE;
    apply_settings(1'b0);
    ring_read(REG_APPLY, value);
    if (value[1] != 1'b1)
      fail($sformatf("APPLY reads %02x in mid-frame, expected the link copy waiting", value));

    // an apply waits for its load point while half of the next setting is written
    wait (host_seq == 4);
    wait_dsi(dsi_cycle + 4 * 800 + 300);
    if (monitor.cfg_now != CFG_TWO_LANE)
      fail("two lane settings not in use");
    write_settings(CFG_FOUR_ALT, ctrl_of(CFG_FOUR_ALT, 0, 1'b1, 1'b1));
    monitor.cfg_next = CFG_FOUR_ALT;
    apply_settings(1'b0);
    for (int address = 8'h04; address <= 8'h17; address++)
      ring_write(8'(address), 8'(cfg_byte(CFG_WORKLOAD, address)));

    wait (host_seq == 6);
    wait_dsi(dsi_cycle + 4 * 800 + 300);
    if (monitor.cfg_now != CFG_FOUR_ALT)
      fail("settings applied while half of the next ones were written are not in use");
    write_settings(CFG_WORKLOAD, ctrl_of(CFG_WORKLOAD, 0, 1'b1, 1'b1));
    monitor.cfg_next = CFG_WORKLOAD;
    apply_settings(1'b0);
    wait_rows(32, 400_000.0);
    if (monitor.cfg_now != CFG_WORKLOAD)
      fail("workload settings not in use at the end");
    check_counters(1'b1);
    mbist_training();
  endtask

  // two back to back frames whose first byte the node samples in its first
  // clock after a ring reset: release (1) or a 1 ns pulse (2) just after the
  // first byte is driven. A node that dropped the first three bytes and then
  // framed the rest would take the status byte of the first frame and the
  // head of the second as a write of 15 to IRQ_ENABLE.
  function automatic string ring_bytes_text();
    string text = "";
    foreach (ring_rx[index])
      text = {text, $sformatf(" %02x", ring_rx[index])};
    return text;
  endfunction

  task automatic first_cycle_frames(int reset_action);
    logic [7:0] bytes [8] = '{{1'b0, 7'(NODE)}, REG_ID, 8'h00, {1'b1, 7'(NODE)},
                              {1'b0, REG_IRQ_ENABLE[6:0]}, 8'h15, 8'h00, 8'h00};
    int         received;
    ring_drive_point();
    ring_rx.delete();
    for (int index = 0; index < 8; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      if (index == 0 && reset_action == 1) begin
        #(2);
        rst_ring_n = 1'b1;
      end
      if (index == 0 && reset_action == 2) begin
        #(2);
        pulse_reset(2, 1.0);
      end
      ring_drive_point();
    end
    ring_in_valid = 1'b0;
    repeat (3) @(posedge rclk);
    received = ring_rx.size();
    if (received == 8) begin
      if (ring_rx[2] != 8'hB6 || ring_rx[3] != ({1'b1, 7'(NODE)} | 8'h01) || ring_rx[4] != bytes[4] ||
          ring_rx[5] != bytes[5] || ring_rx[6] != bytes[6] || ring_rx[7] != bytes[7])
        fail($sformatf("frames in the first clocks after ring reset came back as%s", ring_bytes_text()));
    end else begin
      // bytes lost in reset; the tail passes on unchanged and is not served
      bit same = received <= 8;
      for (int index = 0; index < received && same; index++)
        same = ring_rx[index] == bytes[8 - received + index];
      if (!same)
        fail($sformatf("frames in the first clocks after ring reset came back as%s", ring_bytes_text()));
    end
    expect_register(REG_IRQ_ENABLE, 0, 0, "IRQ_ENABLE after frames in the first clocks after ring reset");
  endtask

  // one reset alone in mid-traffic: at write word 0x200 with a first-cycle
  // access after it, then as a 1 ns pulse
  task automatic run_reset(int which);
    logic [7:0] value;
    logic [7:0] result [4];
    int         received;
    bring_up(CFG_WORKLOAD);
    // an odd number of applies and of counter clears leaves their toggles at
    // 1, so a crossing that the reset fails to clear makes a false apply or clear
    apply_settings(1'b1);
    apply_settings(1'b1);
    ring_write(REG_ECC_SINGLE, 8'h00);
    ring_write(REG_FRAMES, 8'h00);

    fork
      for (int frame = 0; frame < 6; frame++) begin
        clear_faults();
        if (frame <= 1 && which == 2)
          line_fault[1] = FAULT_ECC_SINGLE;
        if (frame == 5)
          line_fault[1] = FAULT_ECC_SINGLE;
        host_frame(CFG_WORKLOAD);
      end
    join_none

    // reset at write pointer 0x200 in frame 1
    trigger_word = 1536;
    trigger_cycle = -1;
    wait (trigger_cycle >= 0);
    wait_dsi(trigger_cycle);
    #(dsi_period / 4.0);
    trigger_word = -1;
    case (which)
      0: begin
        rst_dsi_n = 1'b0;
        monitor.dsi_reset_event();
        words_written = 0;
        words_counting = 1'b0;
      end
      1: begin
        rst_link_n = 1'b0;
        frames_base = monitor.frames_seen;
        words_written = 0;
        words_counting = 1'b0;
      end
      default: rst_ring_n = 1'b0;
    endcase

    // state while in reset, and ring bytes lost in a ring reset
    #(400);
    if (which == 2) begin
      ring_frame({1'b0, 7'(NODE)}, REG_ID, 8'h00, 8'h00, result, received);
      if (received != 0)
        fail($sformatf("%0d ring bytes came out in ring reset", received));
    end else begin
      ring_read(REG_STATE, value);
      if (value[1:0] != (which == 0 ? 2'b10 : 2'b01))
        fail($sformatf("STATE reads %02x in reset", value));
    end

    // release so that the next burst or ring frame starts in the first clock
    if (which == 2) begin
      // hold the reset over the burst of frame 1 row 1, whose header error must still be counted
      wait (host_lines_sent >= 8 + 3 + 2);
      first_cycle_frames(1);
      expect_register(REG_CTRL, 0, 0, "CTRL after ring reset");
      expect_register(REG_MISC0, 8'h20, 8'h20, "MISC0 after ring reset");
      expect_register(8'h04, 0, 0, "H_TOTAL after ring reset");
      expect_register(REG_ID, 8'hB6, 8'hB6, "ID after ring reset");
    end else begin
      // the DSI side is released in the first clock of a VSS burst with a
      // corrected header error, which it must neither take nor count because
      // it leaves reset two clocks later
      int lines = host_lines_sent;
      int frame = host_seq;
      if (which == 0) begin
        vss_single_seq = frame + 1;
        wait (host_seq > frame);
      end else
        wait (host_lines_sent > lines);
      forever begin
        dsi_drive_point();
        #(1);
        if (ppi_sync[0] && ppi_valid[0])
          break;
      end
      if (which == 0)
        rst_dsi_n = 1'b1;
      else
        rst_link_n = 1'b1;
      monitor.resync_after = $realtime;
      if (which == 1) begin
        @(posedge rclk);
        #(2);
        ring_frame({1'b0, 7'(NODE)}, REG_ID, 8'h00, 8'h00, result, received);
        if (received != 4 || result[2] != 8'hB6)
          fail("ring read in the first cycle after link reset");
      end
    end

    // 1 ns pulse in frame 3
    wait (host_seq == 3);
    trigger_word = which == 2 ? 1536 + 3 * 1440 : 1536;
    trigger_cycle = -1;
    wait (trigger_cycle >= 0);
    wait_dsi(trigger_cycle);
    trigger_word = -1;
    if (which == 0)
      monitor.dsi_reset_event();
    if (which == 1)
      frames_base = monitor.frames_seen;
    if (which != 2) begin
      words_written = 0;
      words_counting = 1'b0;
    end
    if (which == 2) begin
      first_cycle_frames(2);
      write_settings(CFG_WORKLOAD, ctrl_of(CFG_WORKLOAD, 0, 1'b1, 1'b1));
      apply_settings(1'b1);
    end else begin
      #(dsi_period / 4.0);
      pulse_reset(which, 1.0);
      monitor.resync_after = $realtime;
    end

    wait (host_seq == 6);
    wait_rows(which == 2 ? 24 : 16, 400_000.0);
    #(20_000);
    expect_counter(REG_ECC_SINGLE, which == 2 ? 3 : 1, which == 2 ? 3 : 1);
    if (which == 0) begin
      expect_counter(REG_MISSING, 6, 8);
      expect_counter(REG_UNDERFLOW, 0, 2);
    end
    check_counters(which != 2);
    expect_register(REG_APPLY, 0, 0, "APPLY at the end");
    if (which == 0) begin
      dsi_release_trial(DSI_FIRST_TAKEN - 1, 1'b0);
      dsi_release_trial(DSI_FIRST_TAKEN, 1'b1);
    end
    if (which == 2)
      mbist_loaded_enables();
    mbist_reset(which);
    if (which == 0)
      dsi_reset_in_row(CFG_ONE_LANE, '{2, 6, 11, 17, 24, 31});
  endtask

  // video from a disabled link with other settings, as after power-up
  task automatic restart_video(int cfg);
    monitor.set_mode(monitor.MODE_OFF);
    ring_write(REG_CTRL, 8'h00);
    apply_settings(1'b1);
    write_settings(cfg, ctrl_of(cfg, 0, 1'b1, 1'b1));
    monitor.cfg_now = cfg;
    monitor.cfg_next = -1;
    monitor.link_reset_event();
    monitor.set_mode(monitor.MODE_STREAM);
    apply_settings(1'b1);
    monitor.resync = 1'b1;
    monitor.resync_after = $realtime;
  endtask

  // rst_dsi_n for 6 byte clocks in row 1 of a frame, the given number of link
  // clocks after its BE and before half of its active period; the monitor
  // takes the rest of that row as zeros or its own bytes, the later rows as
  // zeros, and the next frame exact
  bit row_reset_host_stop = 1'b0;

  task automatic dsi_reset_in_row(int cfg, int after_be [$]);
    int rows;
    row_reset_host_stop = 1'b0;
    restart_video(cfg);
    fork
      while (!row_reset_host_stop)
        host_frame(cfg);
    join_none

    foreach (after_be[trial]) begin
      int frames = monitor.frames_seen;
      while (!(monitor.frames_seen > frames && monitor.row == 1 && monitor.line_pending))
        @(posedge lclk);
      repeat (after_be[trial]) @(posedge lclk);
      @(posedge dsi_byteclk);
      #(dsi_period / 2.0);
      monitor.dsi_reset_event();
      rst_dsi_n = 1'b0;
      repeat (6) @(posedge dsi_byteclk);
      #(dsi_period / 2.0);
      rst_dsi_n = 1'b1;
      monitor.resync_after = $realtime;
    end

    // the frame after the last reset is whole
    wait_frame_start(100_000.0);
    rows = monitor.rows_exact;
    wait_frame_start(100_000.0);
    if (monitor.rows_exact - rows != cfg_word(cfg, 8'h10))
      fail($sformatf("%0d exact rows in the frame after rst_dsi_n, expected %0d", monitor.rows_exact - rows,
                     cfg_word(cfg, 8'h10)));
    row_reset_host_stop = 1'b1;
    wait (host_busy == 1'b0);
  endtask

  // the byte clock stops over the release until the ring side has applied its
  // registers again, so the DSI end of the crossing clear alone decides the
  // clock of the first burst taken, counted from the restart
  localparam int DSI_FIRST_TAKEN = 36;

  task automatic dsi_release_trial(int first_edge, bit taken);
    logic [7:0] count;
    int         skew [4] = lane_skew;
    int         lead [4] = lane_lead;

    ring_write(REG_ECC_SINGLE, 8'h00);
    #(2000);
    dsi_drive_point();
    rst_dsi_n = 1'b0;
    monitor.dsi_reset_event();
    #(200);
    dsi_stopped = 1'b1;
    @(negedge dsi_byteclk);
    #(dsi_period);
    rst_dsi_n = 1'b1;
    #(3000);
    dsi_stopped = 1'b0;

    // a short packet with a corrected header error, its first word sampled at first_edge
    lane_skew = '{0, 0, 0, 0};
    lane_lead = '{0, 0, 0, 0};
    burst_length = 0;
    put_header(8'h05, host_vc, 0, 9, -1);
    put_short(8'h08, host_vc);
    repeat (first_edge - 2)
      @(posedge dsi_byteclk);
    send_burst();
    lane_skew = skew;
    lane_lead = lead;

    #(3000);
    ring_read(REG_ECC_SINGLE, count);
    if (taken && count != 8'd1)
      fail($sformatf("a burst from byte clock %0d after rst_dsi_n rises was not taken (ECC_SINGLE %0d)", first_edge,
                     count));
    if (!taken && count != 8'd0)
      fail($sformatf("a burst from byte clock %0d after rst_dsi_n rises was taken (ECC_SINGLE %0d)", first_edge,
                     count));
  endtask

  // lane polarity: each change is written ahead of its apply, and the monitor
  // is told where the link side must load it
  int  polarity_lanes = 1;
  int  polarity_pattern = 0;
  bit  polarity_host_stop = 1'b0;

  function automatic int link_ctrl(int lanes, int pattern, bit link_enable);
    int code = lanes == 1 ? 0 : (lanes == 2 ? 1 : 2);
    return int'(link_enable) | (code << 1) | (pattern << 3) | (pattern == 0 ? 8'h20 : 8'h00);
  endfunction

  task automatic polarity_expect(logic [3:0] value, int load, bit with_enables);
    monitor.polarity_next = value;
    monitor.polarity_with_enables = with_enables;
    monitor.polarity_due = 1'b0;
    monitor.polarity_load = load;
  endtask

  // a change while the link trains or idles loads at once: in the word where
  // the lane enables change with it, or else in the first word that fits it
  task automatic polarity_at_once(int lanes, logic [3:0] value);
    bit with_enables = lanes != polarity_lanes;
    ring_write(REG_CTRL, 8'(link_ctrl(lanes, polarity_pattern, 1'b1)));
    ring_write(REG_LANE_POLARITY, {4'h0, value});
    #(600);
    polarity_expect(value, monitor.LOAD_AT_ONCE, with_enables);
    apply_settings(1'b1);
    polarity_lanes = lanes;
    #(400);
    if (monitor.polarity_load != monitor.LOAD_NONE)
      fail($sformatf("polarity %b on %0d lanes never reached the lanes", value, lanes));
    monitor.polarity_load = monitor.LOAD_NONE;
    for (int lane = 0; lane < 4; lane++)
      monitor.last_idle_bs[lane] = -1;
  endtask

  // a change of pattern alone, with the monitor off while it loads
  task automatic polarity_pattern_change(int pattern, int mode);
    monitor.set_mode(monitor.MODE_OFF);
    polarity_pattern = pattern;
    ring_write(REG_CTRL, 8'(link_ctrl(polarity_lanes, pattern, 1'b1)));
    apply_settings(1'b1);
    #(200);
    monitor.set_mode(mode);
  endtask

  task automatic wait_frame_start(realtime limit);
    int      frames = monitor.frames_seen;
    realtime start = $realtime;
    while (monitor.frames_seen == frames && $realtime - start < limit)
      @(posedge lclk);
    if (monitor.frames_seen == frames)
      fail("no frame start on the link");
  endtask

  // a change while video runs loads at the BS that ends the last active line;
  // APPLY is written at the first active line, and LANE_POLARITY is written
  // again while the link copy waits, which must not change what loads
  task automatic polarity_in_video(int cfg, logic [3:0] value, logic [3:0] disturb);
    logic [7:0] apply;
    bit         with_enables = cfg != monitor.cfg_now;
    int         rows = monitor.rows_exact;
    ring_write(REG_CTRL, 8'(ctrl_of(cfg, 0, 1'b1, 1'b1)));
    ring_write(8'h1C, 8'(cfg_byte(cfg, 8'h1C)));
    ring_write(8'h1D, 8'(cfg_byte(cfg, 8'h1D)));
    ring_write(REG_LANE_POLARITY, {4'h0, value});
    wait_frame_start(100_000.0);
    if (with_enables)
      monitor.cfg_next = cfg;
    polarity_expect(value, monitor.LOAD_VIDEO, with_enables);
    ring_write(REG_APPLY, 8'h01);
    applies++;
    ring_write(REG_LANE_POLARITY, {4'h0, disturb});
    ring_read(REG_APPLY, apply);
    if (apply[1] !== 1'b1)
      fail($sformatf("APPLY reads %02x before the load point, expected the link copy waiting", apply));
    wait_apply(1'b1);
    if (monitor.polarity_load != monitor.LOAD_NONE)
      fail($sformatf("polarity %b: APPLY bit 1 fell before the load point", value));
    wait_frame_start(100_000.0);
    if (monitor.polarity != value)
      fail($sformatf("polarity %b not loaded at the first load point", value));
    wait_rows(monitor.rows_checked + 2, 100_000.0);
    if (monitor.rows_exact < rows + 2)
      fail($sformatf("%0d exact rows in polarity %b", monitor.rows_exact - rows, value));
    polarity_lanes = cfg == CFG_SMALL_L2 ? 2 : 4;
  endtask

  task automatic run_polarity();
    logic [7:0] value;
    logic [7:0] result [4];
    int         received;
    logic [7:0] writes [5] = '{8'hFF, 8'hA5, 8'h5A, 8'h30, 8'h00};
    longint     words [5][4];

    // register
    repeat (4) @(posedge rclk);
    expect_register(REG_VERSION, 4, 4, "VERSION");
    expect_register(REG_LANE_POLARITY, 0, 0, "LANE_POLARITY after reset");
    foreach (writes[index]) begin
      ring_write(REG_LANE_POLARITY, writes[index]);
      expect_register(REG_LANE_POLARITY, writes[index] & 8'h0F, writes[index] & 8'h0F,
                      $sformatf("LANE_POLARITY after a write of %02x", writes[index]));
    end
    ring_write(REG_LANE_POLARITY, 8'hFF);
    expect_register(8'h20, 0, 0, "DSI_VC beside LANE_POLARITY");
    expect_register(8'h22, 0, 0, "unused 22 beside LANE_POLARITY");

    // written but not applied, and applied with the link disabled: the lanes
    // stay upright until they are in use
    write_settings(CFG_SMALL_L4, 0);
    monitor.set_mode(monitor.MODE_DISABLED);
    #(2000);
    polarity_expect(4'hF, monitor.LOAD_AT_ONCE, 1'b0);
    apply_settings(1'b1);
    monitor.polarity = 4'hF;
    monitor.polarity_load = monitor.LOAD_NONE;
    #(1000);

    // TPS1: each lane alone, then all four, where lanes start, stop or stay in use
    polarity_pattern = 1;
    polarity_lanes = 0;
    monitor.set_mode(monitor.MODE_TPS1);
    polarity_at_once(1, 4'b0001);
    polarity_at_once(4, 4'b0010);
    polarity_at_once(2, 4'b0100);
    polarity_at_once(4, 4'b0100);
    polarity_at_once(2, 4'b1000);
    #(1000);
    polarity_at_once(4, 4'b1000);
    polarity_at_once(1, 4'b1111);
    polarity_at_once(4, 4'b1111);
    polarity_at_once(4, 4'b0000);
    polarity_at_once(4, 4'b0101);
    polarity_at_once(4, 4'b1010);
    words[0] = monitor.inverted_words[monitor.MODE_TPS1];

    // TPS2
    polarity_pattern_change(2, monitor.MODE_TPS2);
    polarity_at_once(2, 4'b0110);
    polarity_at_once(4, 4'b1001);
    polarity_at_once(4, 4'b0110);
    polarity_at_once(4, 4'b1111);
    words[1] = monitor.inverted_words[monitor.MODE_TPS2];

    // link disabled: each lane keeps the polarity of its last word in use,
    // and a load meanwhile shows when the lanes are in use again
    ring_write(REG_CTRL, 8'(link_ctrl(4, 2, 1'b0)));
    polarity_expect(4'hF, monitor.LOAD_AT_ONCE, 1'b1);
    apply_settings(1'b1);
    #(1000);
    ring_write(REG_LANE_POLARITY, 8'h05);
    polarity_expect(4'h5, monitor.LOAD_AT_ONCE, 1'b0);
    apply_settings(1'b1);
    monitor.polarity = 4'h5;
    monitor.polarity_load = monitor.LOAD_NONE;
    #(1000);
    polarity_lanes = 0;
    polarity_at_once(4, 4'b0101);

    // idle pattern on all four lanes, whose first BS is an SR
    monitor.cfg_now = CFG_SMALL_L4;
    polarity_pattern_change(3, monitor.MODE_STREAM);
    #(16_000);
    polarity_at_once(2, 4'b0110);
    #(16_000);

    // lanes that join in the idle pattern find their scrambler at the next SR
    monitor.set_mode(monitor.MODE_OFF);
    polarity_at_once(4, 4'b1001);
    monitor.set_mode(monitor.MODE_STREAM);
    #(32_000);
    if (monitor.idle_bs_seen < 2)
      fail($sformatf("%0d idle BS sequences", monitor.idle_bs_seen));
    words[2] = monitor.inverted_words[monitor.MODE_STREAM];

    // a training pattern on two lanes, so that video starts with an SR on
    // four lanes; it loads at once while it waits for its first frame lock
    polarity_pattern_change(1, monitor.MODE_OFF);
    polarity_at_once(2, 4'b0011);
    monitor.set_mode(monitor.MODE_TPS1);
    #(1000);
    monitor.set_mode(monitor.MODE_STREAM);
    polarity_pattern = 0;
    polarity_at_once(4, 4'b1111);
    host_line_clocks = 56;
    fork
      while (!polarity_host_stop)
        host_frame(CFG_SMALL_L4);
    join_none
    wait_rows(2, 100_000.0);

    // written without APPLY: two frames go by unchanged
    wait_frame_start(100_000.0);
    ring_write(REG_LANE_POLARITY, 8'h01);
    wait_frame_start(100_000.0);
    wait_frame_start(100_000.0);
    expect_register(REG_LANE_POLARITY, 1, 1, "LANE_POLARITY written in video");

    polarity_in_video(CFG_SMALL_L4, 4'b0001, 4'b1110);
    polarity_in_video(CFG_SMALL_L4, 4'b0010, 4'b0000);
    polarity_in_video(CFG_SMALL_L4, 4'b0100, 4'b1011);
    polarity_in_video(CFG_SMALL_L4, 4'b1000, 4'b0000);
    polarity_in_video(CFG_SMALL_L4, 4'b1111, 4'b0000);
    polarity_in_video(CFG_SMALL_L2, 4'b0101, 4'b1111);
    polarity_in_video(CFG_SMALL_L4, 4'b1010, 4'b0101);
    words[3] = monitor.inverted_words[monitor.MODE_STREAM];

    // link reset alone: upright D10.2 with the enables low, polarity 0 until
    // the ring applies its registers again, then the register's polarity,
    // which differs from the polarity loaded before the reset
    wait_frame_start(100_000.0);
    #(500);
    rst_link_n = 1'b0;
    frames_base = monitor.frames_seen;
    #(400);
    rst_link_n = 1'b1;
    monitor.resync_after = $realtime;
    @(posedge lclk);
    @(posedge lclk);
    polarity_expect(4'b0101, monitor.LOAD_AT_ONCE, 1'b1);
    wait_frame_start(100_000.0);
    if (monitor.polarity_load != monitor.LOAD_NONE)
      fail("polarity not applied again after the link reset");
    wait_rows(monitor.rows_checked + 3, 100_000.0);

    // ring reset alone: the register reads 0, the link keeps its polarity
    wait_frame_start(100_000.0);
    #(500);
    rst_ring_n = 1'b0;
    #(400);
    ring_drive_point();
    rst_ring_n = 1'b1;
    ring_frame({1'b0, 7'(NODE)}, REG_LANE_POLARITY, 8'hA5, 8'h00, result, received);
    if (received == 4 && result[2] != 8'h00)
      fail($sformatf("LANE_POLARITY reads %02x in the first clock after ring reset", result[2]));
    expect_register(REG_LANE_POLARITY, 0, 0, "LANE_POLARITY after ring reset");
    expect_register(REG_CTRL, 0, 0, "CTRL after ring reset");
    wait_frame_start(100_000.0);
    wait_frame_start(100_000.0);
    write_settings(CFG_SMALL_L4, ctrl_of(CFG_SMALL_L4, 0, 1'b1, 1'b1));
    polarity_in_video(CFG_SMALL_L4, 4'b1100, 4'b0000);

    // DSI reset alone keeps the link settings; it comes in the middle of a
    // host frame, so that the next VSS is taken
    wait (host_lines_sent % 6 == 3);
    #(dsi_period);
    monitor.dsi_reset_event();
    pulse_reset(0, 1.0);
    monitor.resync_after = $realtime;
    wait_frame_start(100_000.0);
    wait_frame_start(100_000.0);
    wait_frame_start(100_000.0);
    words[4] = monitor.inverted_words[monitor.MODE_STREAM];
    polarity_host_stop = 1'b1;
    wait (host_busy == 1'b0);

    expect_register(REG_LANE_POLARITY, 0, 0, "LANE_POLARITY at the end");
    expect_register(REG_APPLY, 0, 0, "APPLY at the end");
    for (int lane = 0; lane < 4; lane++) begin
      if (words[0][lane] == 0)
        fail($sformatf("lane %0d never inverted in TPS1", lane));
      if (words[1][lane] == 0)
        fail($sformatf("lane %0d never inverted in TPS2", lane));
      if (words[2][lane] == 0)
        fail($sformatf("lane %0d never inverted in the idle pattern", lane));
      if (words[3][lane] == words[2][lane])
        fail($sformatf("lane %0d never inverted in video", lane));
    end
    for (int lane = 0; lane < 4; lane++)
      $display("polarity: lane %0d inverted words: tps1 %0d tps2 %0d idle %0d video %0d", lane, words[0][lane],
               words[1][lane], words[2][lane], words[4][lane] - words[2][lane]);
    $display("polarity: %0d loads", monitor.polarity_loads);
  endtask

`ifdef BENCH_PROBES
  // requests that meet in one clock, timed by probes into the RTL; the
  // netlists lack these names, so only the probe build has this run
  longint  lclk_cycle = 0;
  longint  clear_edge = -1;
  longint  count_edge = -1;
  longint  flag_edge = -1;
  longint  flag_clear_edge = -1;
  longint  arrive_edge = -1;
  longint  toggle_edge = -1;
  realtime toggle_time = -1.0;
  longint  frame_edge [$];
  realtime frame_time [$];
  int      frame_monitor_index [$];
  bit      meet_host_stop = 1'b0;

  always @(posedge dsi_byteclk) begin
    if (`PROBE_ROOT.u_dsi_events.clear[0] === 1'b1)
      clear_edge = dsi_cycle;
    if (`PROBE_ROOT.u_dsi_events.event_pulse[0] === 1'b1)
      count_edge = dsi_cycle;
  end

  always @(posedge rclk) begin
    if (`PROBE_ROOT.ring_dsi_snap_valid === 1'b1 && `PROBE_ROOT.ring_dsi_seen[0] === 1'b1)
      flag_edge = ring_cycle;
    if (`PROBE_ROOT.u_ring_node.status_clear[2] === 1'b1)
      flag_clear_edge = ring_cycle;
  end

  // the request toggle flips on a ring clock edge; the first link clock edge
  // after it is found in the recent edge times
  logic    toggle_seen = 1'b0;
  realtime rclk_edge_at = 0.0;
  realtime lclk_edge_at [0:255];

  always @(posedge rclk) begin
    if (`PROBE_ROOT.u_link_cfg_xfer.req_toggle !== toggle_seen) begin
      toggle_seen = `PROBE_ROOT.u_link_cfg_xfer.req_toggle;
      toggle_time = rclk_edge_at;
      toggle_edge = lclk_cycle;
      for (int back = 1; back < 200 && lclk_edge_at[(lclk_cycle - back) % 256] > toggle_time; back++)
        toggle_edge = lclk_cycle - back;
    end
    rclk_edge_at = $realtime;
  end

  // edge numbers of the link clock: a frame starts in the clock before
  // ev_frame is seen, and the link holding register is written in the clock
  // in which cfg_valid is seen
  always @(posedge lclk) begin
    lclk_edge_at[lclk_cycle % 256] = $realtime;
    lclk_cycle <= lclk_cycle + 1;
    if (`PROBE_ROOT.u_raster.cfg_valid === 1'b1)
      arrive_edge = lclk_cycle;
    if (`PROBE_ROOT.u_raster.ev_frame === 1'b1) begin
      frame_edge.push_back(lclk_cycle - 1);
      frame_time.push_back($realtime - lclk_period);
      frame_monitor_index.push_back(monitor.frames_seen);
    end
  end

  // apply in the clock of a frame start: frame m starts with the old
  // settings, and the MSA ahead of frame m + 1 carries the new ones
  task automatic meet_apply();
    int      settings [2] = '{CFG_SHORT, CFG_POLARITY};
    logic [7:0] meet_registers [3] = '{8'h0B, 8'h1C, 8'h1D};
    realtime delay = -1.0;
    int      latency = -1;
    bit      hit = 1'b0;

    // the host runs a little fast, so that the raster never holds and every
    // frame lasts exactly V_TOTAL lines
    dsi_period = 13.333 * 0.995;
    fork
      while (!meet_host_stop)
        host_frame(CFG_SHORT);
    join_none
    wait_rows(4, 200_000.0);

    for (int trial = 0; trial < 6 && !hit; trial++) begin
      int      old_cfg = settings[trial % 2];
      int      new_cfg = settings[(trial + 1) % 2];
      int      starts;
      longint  first;
      longint  last;
      realtime edge_period;
      bit      sent;
      int      index;

      foreach (meet_registers[index])
        ring_write(meet_registers[index], 8'(cfg_byte(new_cfg, meet_registers[index])));
      monitor.cfg_next = new_cfg;
      starts = frame_edge.size();
      wait (frame_edge.size() > starts);
      first = frame_edge[starts - 1];
      last = frame_edge[starts];
      edge_period = (frame_time[starts] - frame_time[starts - 1]) / real'(last - first);
      arrive_edge = -1;
      if (latency < 0) begin
        // first trial: learn the delays from a write in mid-frame
        toggle_edge = -1;
        @(posedge rclk);
        delay = $realtime;
        ring_write(REG_APPLY, 8'h01);
        wait (toggle_edge >= 0 && arrive_edge >= 0);
        delay = toggle_time - delay;
        latency = int'(arrive_edge - toggle_edge);
      end else begin
        // the next frame starts one period after the last
        realtime toggle_at = frame_time[starts] + (real'(last - first - latency - 1) + 0.5) * edge_period;
        ring_write_timed(REG_APPLY, 8'h01, toggle_at, delay, sent);
        if (!sent)
          fail("meet apply: no time left to aim the apply");
      end
      wait (frame_edge.size() > starts + 2);
      wait (monitor.frames_seen > frame_monitor_index[starts + 2]);
      if (arrive_edge < 0)
        fail($sformatf("meet apply trial %0d: the apply never reached the link side", trial));
      index = -1;
      for (int start = starts; start < frame_edge.size(); start++)
        if (frame_edge[start] == arrive_edge)
          index = start;
      $display("meet apply trial %0d: apply in link clock %0d, frames start in %0d %0d %0d", trial, arrive_edge,
               frame_edge[starts], frame_edge[starts + 1], frame_edge[starts + 2]);
      if (index >= 0) begin
        int m = frame_monitor_index[index];
        hit = 1'b1;
        if (monitor.frame_cfg[m] != old_cfg || monitor.frame_cfg[m + 1] != new_cfg)
          fail($sformatf("apply in the clock of a frame start: frames %0d and %0d sent settings %0d and %0d, expected %0d then %0d",
                         m, m + 1, monitor.frame_cfg[m], monitor.frame_cfg[m + 1], old_cfg, new_cfg));
      end
      if (monitor.cfg_now != new_cfg)
        fail($sformatf("meet apply trial %0d: settings %0d in use, expected %0d", trial, monitor.cfg_now, new_cfg));
    end
    if (!hit)
      fail("meet apply: no trial put the apply into the clock of a frame start");
    meet_host_stop = 1'b1;
    wait (host_busy == 1'b0);
    dsi_period = 13.333;
  endtask

  // counter clear in the clock of a counted event: the count reads 1; an
  // event before the clear reads 0 and one after it reads 1
  task automatic meet_clear();
    int offset = 12;
    bit hit = 1'b0;
    for (int trial = 0; trial < 10 && !hit; trial++) begin
      logic [7:0] value;
      longint     gap;
      send_corrected_header();
      #(3000);
      clear_edge = -1;
      count_edge = -1;
      @(posedge rclk);
      fork
        ring_write(REG_ECC_SINGLE, 8'h00);
        begin
          repeat (offset) @(posedge dsi_byteclk);
          send_corrected_header();
        end
      join
      #(3000);
      ring_read(REG_ECC_SINGLE, value);
      if (clear_edge < 0 || count_edge < 0) begin
        fail($sformatf("meet clear trial %0d: clear at %0d, event at %0d", trial, clear_edge, count_edge));
        break;
      end
      gap = count_edge - clear_edge;
      $display("meet clear trial %0d: event %0d clocks after the clear, ECC_SINGLE %0d", trial, gap, value);
      if (int'(value) != (gap >= 0 ? 1 : 0))
        fail($sformatf("counter clear %0d clocks before its event: ECC_SINGLE reads %0d, expected %0d", gap, value,
                       gap >= 0 ? 1 : 0));
      hit = gap == 0;
      offset = offset - int'(gap) > 1 ? offset - int'(gap) : 1;
    end
    if (!hit)
      fail("meet clear: no trial put the clear into the clock of the event");
  endtask

  // STATUS write of 1 in the ring clock in which the flag is set again: the
  // flag stays set; set before the write it clears, set after it it stays
  task automatic meet_status();
    int delay = 4;
    bit hit = 1'b0;
    for (int trial = 0; trial < 12 && !hit; trial++) begin
      logic [7:0] value;
      longint     gap;
      send_corrected_header();
      #(3000);
      flag_edge = -1;
      flag_clear_edge = -1;

      // start at a snapshot, so that the flag follows the error burst by a
      // fixed number of ring clocks
      do
        @(posedge rclk);
      while (`PROBE_ROOT.ring_dsi_snap_valid !== 1'b1);
      fork
        begin
          repeat (delay) @(posedge rclk);
          ring_write(REG_STATUS, 8'h04);
        end
        begin
          send_corrected_header();
        end
      join
      #(3000);
      ring_read(REG_STATUS, value);
      if (flag_edge < 0 || flag_clear_edge < 0) begin
        fail($sformatf("meet status trial %0d: flag set at %0d, write at %0d", trial, flag_edge, flag_clear_edge));
        break;
      end
      gap = flag_edge - flag_clear_edge;
      $display("meet status trial %0d: flag set %0d clocks after the write, STATUS %02x", trial, gap, value);
      if (value[2] != (gap >= 0))
        fail($sformatf("STATUS write %0d clocks before the flag is set: bit 2 reads %0d, expected %0d", gap, value[2],
                       gap >= 0));
      if (sts_ecc_err !== value[2])
        fail($sformatf("sts_ecc_err %b with STATUS bit 2 %b", sts_ecc_err, value[2]));
      hit = gap == 0;
      delay = delay + int'(gap) > 0 ? delay + int'(gap) : 0;
    end
    if (!hit)
      fail("meet status: no trial put the STATUS write into the clock of the flag");
  endtask

  task automatic run_meet();
    bring_up(CFG_SHORT);
    meet_apply();
    meet_clear();
    meet_status();
    expect_counter(REG_ECC_SINGLE, 0, 255);
    check_counters(1'b0);
  endtask
`endif

`ifdef BENCH_PROBES
  // read budget: link clocks from a column address registered in L1 of
  // rb_read to the clock in which edp_sym_lN carries the first of the
  // column's bytes to leave, found by its place in the row and checked
  // against the capture flops. A transfer unit that ends inside a pixel can
  // send a column's byte 1 before the fill and its byte 0 after it, so the
  // column counts from its earliest byte, the clock from which its data must
  // be in hand. sampled on the falling edge, where every register holds what
  // the last rising edge loaded
  localparam int READ_BUDGET = 8;
  localparam int READ_WINDOW = 4096;

  typedef struct {
    longint     launch;
    int         index;
    int         bank;
    int         column;
    logic [31:0] value;
    bit         captured;
  } column_read_t;

  column_read_t read_pending [$];
  longint       link_edge = 0;
  logic [8:0]   row_base = '0;
  logic [8:0]   row_base_next = '0;
  bit           row_base_due = 1'b0;
  logic [159:0] sym_history [0:15];
  int           budget_worst = -1;
  longint       budget_columns = 0;
  longint       budget_over = 0;
  longint       budget_lost = 0;
  longint       budget_reset = 0;
  longint       budget_wrong = 0;
  longint       budget_unsampled = 0;
  longint       budget_count [0:READ_WINDOW];

  initial
    for (int clocks = 0; clocks <= READ_WINDOW; clocks++)
      budget_count[clocks] = 0;

  always @(posedge lclk) link_edge++;

  always @(negedge lclk) begin
    longint now;
    int     kept;
    int     lane;
    int     slot;
    int     found;
    int     clocks;
    logic [8:0] word;

    now = link_edge;
    kept = 0;
    sym_history[now % 16] = {edp_sym[3], edp_sym[2], edp_sym[1], edp_sym[0]};

    // reads in flight are lost in a link reset
    if (rst_link_n !== 1'b1) begin
      budget_reset += read_pending.size();
      read_pending.delete();
      row_base_due = 1'b0;
      monitor.sent.delete();
    end else begin
      // column addresses that the last edge registered, by place in the row
      for (int column = 0; column < 4; column++)
        if (`PROBE_ROOT.u_rb_read.b_en[column] === 1'b1) begin
          word = `PROBE_ROOT.u_rb_read.b_addr[column] - row_base;
          read_pending.push_back('{now, 16 * int'(word) + 4 * column, int'(`PROBE_ROOT.u_rb_read.b_addr[column][8]), column,
                                   32'h0, 1'b0});
        end

      // bytes of each column as the capture flops took them, two edges later
      foreach (read_pending[index])
        if (read_pending[index].launch == now - 2) begin
          read_pending[index].value = `PROBE_ROOT.u_rb_read.cap_data[128 * read_pending[index].bank +
                                                             32 * read_pending[index].column +: 32];
          read_pending[index].captured = 1'b1;
        end

      // a row start moves the read address at the next edge
      if (row_base_due)
        row_base = row_base_next;
      row_base_due = 1'b0;
      if (`PROBE_ROOT.u_rb_read.line_start === 1'b1 && `PROBE_ROOT.u_rb_read.line_use === 1'b1) begin
        row_base_next = `PROBE_ROOT.u_rb_read.line_addr[8:0];
        row_base_due = 1'b1;
      end

      // data bytes that the monitor took at the last edge left one edge before it
      foreach (monitor.sent[index]) begin
        lane = monitor.sent[index].lane;
        slot = monitor.sent[index].slot;
        found = -1;
        if (sym_history[(now - 1) % 16][40 * lane + 10 * slot +: 10] !== monitor.sent[index].code)
          budget_unsampled++;
        for (int entry = 0; entry < read_pending.size() && found < 0; entry++)
          if (read_pending[entry].index == (monitor.sent[index].index & ~3))
            found = entry;
        if (found >= 0) begin
          clocks = int'(now - 1 - read_pending[found].launch);
          budget_columns++;
          budget_count[clocks < READ_WINDOW ? clocks : READ_WINDOW]++;
          if (clocks > budget_worst)
            budget_worst = clocks;
          if (clocks > READ_BUDGET)
            budget_over++;
          if (monitor.sent[index].known && read_pending[found].captured &&
              read_pending[found].value[8 * (monitor.sent[index].index & 3) +: 8] !== monitor.sent[index].value)
            budget_wrong++;
          read_pending.delete(found);
        end
      end
      monitor.sent.delete();

      // a column none of whose bytes has left within the window is lost
      foreach (read_pending[index])
        if (now - read_pending[index].launch <= READ_WINDOW)
          read_pending[kept++] = read_pending[index];
        else
          budget_lost++;
      while (read_pending.size() > kept)
        void'(read_pending.pop_back());
    end
  end

  // the figures only; tests/regress/run_read_budget.sh judges them
  task automatic read_budget_report();
    string spread = "";
    int    smallest = -1;
    for (int clocks = READ_WINDOW; clocks >= 0; clocks--)
      if (budget_count[clocks] > 0) begin
        spread = {$sformatf(" %0d:%0d", clocks, budget_count[clocks]), spread};
        smallest = clocks;
      end
    $display("read budget: run=%s columns=%0d smallest=%0d largest=%0d over=%0d lost=%0d reset=%0d wrong=%0d unsampled=%0d",
             test_name, budget_columns, smallest, budget_worst, budget_over, budget_lost, budget_reset, budget_wrong,
             budget_unsampled);
    $display("read budget: clocks:columns%s", spread);
  endtask
`endif

  // memory self-test
  localparam logic [7:0] REG_MBIST_CTRL = 8'h33;
  localparam logic [7:0] REG_MBIST_STATUS = 8'h34;
  localparam logic [7:0] REG_MBIST_REASON = 8'h35;
  localparam logic [7:0] REG_MBIST_FAIL = 8'h36;
  localparam logic [7:0] REG_MBIST_FIRST = 8'h37;
  localparam logic [7:0] REG_MBIST_ADDR = 8'h38;
  localparam logic [7:0] REG_MBIST_BITS = 8'h39;

  localparam logic [7:0] MBIST_BUSY = 8'h01;
  localparam logic [7:0] MBIST_DONE = 8'h02;
  localparam logic [7:0] MBIST_FAILED = 8'h04;
  localparam logic [7:0] MBIST_REFUSED = 8'h08;
  localparam logic [7:0] MBIST_ABORTED = 8'h10;
  localparam logic [7:0] MBIST_LOST = 8'h20;

  localparam logic [7:0] REASON_LINK_ENABLE = 8'h01;
  localparam logic [7:0] REASON_DSI = 8'h02;
  localparam logic [7:0] REASON_APPLY = 8'h04;
  localparam logic [7:0] REASON_RUNNING = 8'h08;
  localparam logic [7:0] REASON_NO_ANSWER = 8'h10;
  localparam logic [7:0] REASON_LINK_LOADED = 8'h20;
  localparam logic [7:0] REASON_DSI_RESET = 8'h40;
  localparam logic [7:0] REASON_NO_RELEASE = 8'h80;

  // the enables stay high for 5134 link clocks, so start to done is longer
  localparam int MBIST_CLOCKS = 5134;

  // a faulty macro model makes every test fail; the fault runs say so
  bit         mbist_faulty = $test$plusargs("mbist_faulty");
  realtime    mbist_started = 0.0;
  logic [7:0] mbist_kept [REG_MBIST_FAIL:REG_MBIST_BITS + 3] = '{default: 8'h00};

  task automatic mbist_start();
    mbist_started = $realtime;
    ring_write(REG_MBIST_CTRL, 8'h01);
  endtask

  // polls until busy falls; until the march can have ended every poll reads
  // busy alone, so neither old results nor a lost start pass for the answer
  task automatic mbist_wait(output logic [7:0] status, input bit busy_first, input bit refusal_while_busy,
                            input string where);
    int polls = 0;
    bit mixed = 1'b0;
    do begin
      ring_read(REG_MBIST_STATUS, status);
      polls++;
      if (polls == 1 && busy_first && status != MBIST_BUSY)
        fail($sformatf("%s: MBIST_STATUS reads %02x in the first read after the start, expected busy alone",
                       where, status));
      // done and fail may show while the release is still under way, but
      // never before the march can have ended
      if (status[0] && status != MBIST_BUSY && !(refusal_while_busy && status == (MBIST_BUSY | MBIST_REFUSED)) &&
          !((status & ~(MBIST_BUSY | MBIST_DONE | MBIST_FAILED)) == 8'h00 && status[1] &&
            $realtime - mbist_started > MBIST_CLOCKS * lclk_period) && !mixed) begin
        fail($sformatf("%s: MBIST_STATUS reads %02x while busy", where, status));
        mixed = 1'b1;
      end
    end while (status[0] && polls < 400);
    if (status[0])
      fail($sformatf("%s: test still busy %0d reads after the start", where, polls));
    else if (!refusal_while_busy && (status[3] ? status[4] : $countones(status & (MBIST_DONE | MBIST_ABORTED)) != 1))
      fail($sformatf("%s: MBIST_STATUS reads %02x at the answer, expected one of done, refused and aborted",
                     where, status));
  endtask

  task automatic mbist_results(output logic [7:0] values [REG_MBIST_FAIL:REG_MBIST_BITS + 3]);
    for (int address = REG_MBIST_FAIL; address <= REG_MBIST_BITS + 3; address++)
      ring_read(8'(address), values[address]);
  endtask

  function automatic string mbist_text(logic [7:0] values [REG_MBIST_FAIL:REG_MBIST_BITS + 3]);
    return $sformatf("fail=%02x first=%02x addr=%02x bits=%02x%02x%02x%02x", values[REG_MBIST_FAIL],
                     values[REG_MBIST_FIRST], values[REG_MBIST_ADDR], values[REG_MBIST_BITS + 3],
                     values[REG_MBIST_BITS + 2], values[REG_MBIST_BITS + 1], values[REG_MBIST_BITS]);
  endfunction

  // a test that runs to its end: a pass, or the fault of a fault run
  task automatic mbist_expect_end(logic [7:0] status, string where);
    logic [7:0] values [REG_MBIST_FAIL:REG_MBIST_BITS + 3];
    logic [7:0] reason;
    logic [7:0] flags;
    ring_read(REG_MBIST_REASON, reason);
    mbist_results(values);
    ring_read(REG_STATUS, flags);
    $display("mbist result: %s status=%02x reason=%02x %s", where, status, reason, mbist_text(values));
    if (!mbist_faulty) begin
      if (status != MBIST_DONE || reason != 8'h00)
        fail($sformatf("%s: MBIST_STATUS %02x MBIST_REASON %02x, expected a pass (02, 00)", where, status, reason));
      for (int address = REG_MBIST_FAIL; address <= REG_MBIST_BITS + 3; address++)
        if (values[address] != 8'h00)
          fail($sformatf("%s: register %02x reads %02x after a pass", where, address, values[address]));
      if (flags[6])
        fail($sformatf("%s: STATUS bit 6 set after a pass", where));
    end else begin
      int lowest = 8;
      for (int macro = 7; macro >= 0; macro--)
        if (values[REG_MBIST_FAIL][macro])
          lowest = macro;
      if (status != (MBIST_DONE | MBIST_FAILED) || reason != 8'h00)
        fail($sformatf("%s: MBIST_STATUS %02x MBIST_REASON %02x, expected a failed test (06, 00)", where, status,
                       reason));
      if (lowest == 8 || int'(values[REG_MBIST_FIRST][2:0]) != lowest || values[REG_MBIST_FIRST][7] ||
          {values[REG_MBIST_BITS + 3], values[REG_MBIST_BITS + 2], values[REG_MBIST_BITS + 1],
           values[REG_MBIST_BITS]} == 32'h0)
        fail($sformatf("%s: results %s do not describe a failure of the lowest failing macro", where,
                       mbist_text(values)));
      if (!flags[6])
        fail($sformatf("%s: STATUS bit 6 clear after a failed test", where));
    end
    mbist_kept = values;
  endtask

  task automatic mbist_expect_refusal(logic [7:0] status, logic [7:0] required, logic [7:0] allowed, string where);
    logic [7:0] reason;
    logic [7:0] values [REG_MBIST_FAIL:REG_MBIST_BITS + 3];
    // STATUS and REASON are read back to back, so a mix of two answers shows
    ring_read(REG_MBIST_REASON, reason);
    if (status != MBIST_REFUSED)
      fail($sformatf("%s: MBIST_STATUS reads %02x, expected a refusal alone (08)", where, status));
    if ((reason & required) != required || (reason & ~(required | allowed)) != 8'h00)
      fail($sformatf("%s: refused with MBIST_REASON %02x, expected %02x (and %02x allowed)", where, reason, required,
                     allowed));
    mbist_results(values);
    if (values != mbist_kept)
      fail($sformatf("%s: a refusal changed the results of the last test to %s", where, mbist_text(values)));
  endtask

  task automatic mbist_expect_abort(logic [7:0] status, logic [7:0] status_bits, logic [7:0] reason_bits,
                                    string where);
    logic [7:0] reason;
    ring_read(REG_MBIST_REASON, reason);
    if (status != status_bits || reason != reason_bits)
      fail($sformatf("%s: MBIST_STATUS %02x MBIST_REASON %02x, expected %02x, %02x", where, status, reason,
                     status_bits, reason_bits));
  endtask

  task automatic mbist_pass(string where);
    logic [7:0] status;
    mbist_start();
    mbist_wait(status, 1'b1, 1'b0, where);
    mbist_expect_end(status, where);
  endtask

  task automatic mbist_refused(logic [7:0] required, logic [7:0] allowed, string where);
    logic [7:0] status;
    mbist_start();
    mbist_wait(status, 1'b0, 1'b0, where);
    mbist_expect_refusal(status, required, allowed, where);
  endtask

  // link and DSI sides loaded with both enables 0, so a start can be taken
  task automatic mbist_quiet_link();
    monitor.set_mode(monitor.MODE_OFF);
    ring_write(REG_CTRL, 8'h00);
    apply_settings(1'b1);
  endtask

  function automatic void drive_reset(int which, logic level);
    if (which == 0)
      rst_dsi_n = level;
    else if (which == 1)
      rst_link_n = level;
    else
      rst_ring_n = level;
  endfunction

  // a ring write whose bytes from one on are sampled after a reset ends:
  // the reset is released just after the byte is driven
  task automatic ring_write_after_reset(logic [7:0] address, logic [7:0] data, int which, int byte_index);
    logic [7:0] bytes [4] = '{{1'b1, 7'(NODE)}, address, data, 8'h40};
    ring_drive_point();
    mbist_started = $realtime;
    ring_rx.delete();
    for (int index = 0; index < 4; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      if (index == byte_index) begin
        #(2);
        drive_reset(which, 1'b1);
      end
      ring_drive_point();
    end
    ring_in_valid = 1'b0;
    repeat (3) @(posedge rclk);
    if (ring_rx.size() != 4 || ring_rx[2] != data || ring_rx[3] != 8'h41)
      fail($sformatf("ring write %02x in the first ring clock after a reset came back as%s", address,
                     ring_bytes_text()));
  endtask

  // the link clock stops so that APPLY bit 0 stays set over the start
  task automatic mbist_apply_pending(string where);
    lclk_stopped = 1'b1;
    ring_write(REG_APPLY, 8'h01);
    applies++;
    fork
      #(3000) lclk_stopped = 1'b0;
    join_none
    mbist_refused(REASON_APPLY, 8'h00, where);
    wait (!lclk_stopped);
    wait_apply(1'b1);
  endtask

  // a fault-free test after reset, the link clocks from the start to the
  // read of done as the figure, and a second start right after it
  task automatic mbist_after_reset();
    logic [7:0] status;
    int         clocks;
    #(2000);
    mbist_pass("first test");
    clocks = int'(($realtime - mbist_started) / lclk_period);
    if (clocks < MBIST_CLOCKS || clocks > MBIST_CLOCKS + 700)
      fail($sformatf("test took %0d link clocks from start to done, expected %0d to %0d", clocks, MBIST_CLOCKS,
                     MBIST_CLOCKS + 700));
    $display("FIGURE mbist_cycles %0d", clocks);
    $display("FIGURE mbist_start_ns %0d", int'(mbist_started));
    $display("FIGURE mbist_done_ns %0d", int'($realtime));
    mbist_pass("second test right after the first");
  endtask

  // no answer from a stopped byte clock, then video as without the request
  task automatic mbist_ask_timeout();
    logic [7:0] value;
    #(2000);
    ring_read(REG_STATE, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("STATE reads %02x before the test", value));
    dsi_stopped = 1'b1;
    mbist_refused(REASON_NO_ANSWER, 8'h00, "byte clock stopped in the ask state");
    #(1000);
    dsi_stopped = 1'b0;
    #(2000);
  endtask

  // byte clock stopped during the march: the release has no answer either
  task automatic mbist_release_timeout();
    logic [7:0] status;
    #(2000);
    mbist_start();
    ring_read(REG_MBIST_STATUS, status);
    if (status != MBIST_BUSY)
      fail($sformatf("MBIST_STATUS reads %02x after the start, expected busy", status));
    #(10_000);
    dsi_stopped = 1'b1;
    mbist_wait(status, 1'b0, 1'b0, "byte clock stopped in the march");
    mbist_expect_abort(status, MBIST_ABORTED, REASON_NO_RELEASE, "byte clock stopped in the march");
    dsi_stopped = 1'b0;
    #(2000);
    mbist_pass("test after the byte clock restarted");
  endtask

  // starts in the wrong mode, with one-lane video running and the host idle
  task automatic mbist_mode_rules();
    logic [7:0] status;
    logic [7:0] value;
    int         rows;
    mbist_refused(REASON_LINK_ENABLE, REASON_DSI, "video running");
    ring_write(REG_CTRL, 8'h00);
    mbist_refused(REASON_LINK_ENABLE, REASON_DSI, "CTRL 0 written with no apply");
    monitor.set_mode(monitor.MODE_OFF);
    mbist_apply_pending("APPLY pending");

    ring_write(REG_CTRL, 8'h20);
    apply_settings(1'b1);
    mbist_refused(REASON_DSI, 8'h00, "DSI enable loaded");
    ring_write(REG_CTRL, 8'h00);
    apply_settings(1'b1);

    // a second start while one runs is refused, and the first goes on
    mbist_start();
    mbist_start();
    mbist_wait(status, 1'b0, 1'b1, "start while a test runs");
    ring_read(REG_MBIST_REASON, value);
    if (!value[3])
      fail($sformatf("MBIST_REASON reads %02x after a start during a test, expected bit 3", value));
    if (status[0] || !status[1] || status[2] || status[4])
      fail($sformatf("MBIST_STATUS reads %02x at the end of the test that ran on, expected done", status));

    // video enabled by an apply in the march; the monitor restarts before
    // the apply, since the link may load it at once when the test ends
    ring_write(REG_CTRL, 8'(ctrl_of(CFG_ONE_LANE, 0, 1'b1, 1'b1)));
    mbist_start();
    #(8000);
    monitor.cfg_now = CFG_ONE_LANE;
    monitor.link_reset_event();
    monitor.set_mode(monitor.MODE_STREAM);
    ring_write(REG_APPLY, 8'h01);
    applies++;
    mbist_wait(status, 1'b0, 1'b0, "link enable applied in the march");
    if (status == MBIST_DONE)
      mbist_expect_end(status, "link enable applied in the march, apply held to the end");
    else
      mbist_expect_abort(status, MBIST_ABORTED, REASON_LINK_LOADED, "link enable applied in the march");
    wait_apply(1'b1);

    // video then starts as after an apply with the link disabled
    monitor.resync = 1'b1;
    monitor.resync_after = $realtime;
    rows = monitor.rows_checked;
    for (int frame = 0; frame < 2; frame++)
      host_frame(CFG_ONE_LANE);
    wait_rows(rows + 16, 200_000.0);
  endtask

  // a reset of one domain alone in the march, then a start in the first
  // ring clock after the same reset ends
  task automatic mbist_reset(int which);
    logic [7:0] status;
    string      name = which == 0 ? "rst_dsi_n" : which == 1 ? "rst_link_n" : "rst_ring_n";
    mbist_quiet_link();
    mbist_start();
    #(10_000);
    pulse_reset(which, 200.0);
    if (which == 2) begin
      // the results come back from the link domain after the crossing's clear
      #(2000);
      expect_register(REG_CTRL, 0, 0, "CTRL after ring reset in the march");
      mbist_wait(status, 1'b0, 1'b0, "ring reset in the march");
      mbist_expect_end(status, "ring reset in the march");
    end else begin
      mbist_wait(status, 1'b0, 1'b0, $sformatf("%s in the march", name));
      // a link reset leaves no reason of the link side, and the ring side marks the test lost
      if (which == 0)
        mbist_expect_abort(status, MBIST_ABORTED, REASON_DSI_RESET, "rst_dsi_n in the march");
      else
        mbist_expect_abort(status, MBIST_ABORTED | MBIST_LOST, 8'h00, "rst_link_n in the march");
    end

    drive_reset(which, 1'b0);
    #(300);
    if (which == 2) begin
      // the node leaves reset through its synchronizer, and the start is
      // written inside the crossing's clear, where it must be held
      ring_drive_point();
      rst_ring_n = 1'b1;
      @(posedge rclk);
      mbist_start();
    end else
      ring_write_after_reset(REG_MBIST_CTRL, 8'h01, which, 2);
    mbist_wait(status, 1'b1, 1'b0, $sformatf("start in the first ring clock after %s", name));
    mbist_expect_end(status, $sformatf("start in the first ring clock after %s", name));
  endtask

  // a ring reset with video running leaves CTRL at 0 over loaded enables, and
  // a burst keeps the DSI enable that it started with
  task automatic mbist_loaded_enables();
    logic [7:0] value;
    int         rows;
    pulse_reset(2, 200.0);
    #(2000);
    mbist_refused(REASON_LINK_ENABLE, REASON_DSI, "ring reset with video running");
    rows = monitor.rows_checked;
    host_frame(CFG_WORKLOAD);
    wait_rows(rows + 4, 200_000.0);

    monitor.set_mode(monitor.MODE_OFF);
    ring_write(REG_CTRL, 8'h20);
    apply_settings(1'b1);
    fork
      host_frame(CFG_WORKLOAD);
    join_none
    wait (ppi_active[0] && burst_length > 4000);
    ring_write(REG_CTRL, 8'h00);
    apply_settings(1'b0);
    mbist_refused(REASON_DSI, 8'h00, "start in a burst");
    if (!ppi_active[0])
      fail("the burst ended before the start was judged");
    wait (!host_busy);
  endtask

  task automatic training_goes_on(string where);
    int symbols;
    wait_apply(1'b1);
    #(500);
    monitor.set_mode(monitor.MODE_TPS1);
    symbols = monitor.tps_symbols;
    #(3000);
    if (monitor.tps_symbols < symbols + 4 * 4 * 300)
      fail($sformatf("no training after %s", where));
  endtask

  // an apply of link enable 1 right behind a start, and a start held over a
  // link reset in training, whose own apply loads link enable 1 again
  task automatic mbist_training();
    logic [7:0] status;
    logic [7:0] reason;
    mbist_quiet_link();
    ring_write(REG_CTRL, 8'(ctrl_of(CFG_WORKLOAD, 1, 1'b1, 1'b0)));
    mbist_start();
    ring_write(REG_APPLY, 8'h01);
    applies++;
    mbist_wait(status, 1'b0, 1'b0, "apply right after the start");
    ring_read(REG_MBIST_REASON, reason);
    if (!(status == MBIST_DONE && reason == 8'h00) && !(status == MBIST_REFUSED && reason != 8'h00 &&
        (reason & ~(REASON_LINK_ENABLE | REASON_APPLY)) == 8'h00) && !(status == MBIST_ABORTED &&
        reason == REASON_LINK_LOADED))
      fail($sformatf("apply right after the start: MBIST_STATUS %02x MBIST_REASON %02x", status, reason));
    training_goes_on("the apply behind a start");

    rst_link_n = 1'b0;
    #(300);
    ring_write_after_reset(REG_MBIST_CTRL, 8'h01, 1, 2);
    mbist_wait(status, 1'b1, 1'b0, "start in the first ring clock after rst_link_n in training");
    ring_read(REG_MBIST_REASON, reason);
    if (!(status == MBIST_REFUSED && reason[0] && (reason & ~(REASON_LINK_ENABLE | REASON_APPLY)) == 8'h00) &&
        !(status == MBIST_ABORTED && reason == REASON_LINK_LOADED))
      fail($sformatf("start after rst_link_n in training: MBIST_STATUS %02x MBIST_REASON %02x", status, reason));
    training_goes_on("the start held over rst_link_n");
  endtask

  // the fault runs: a failing test, a second one right after it, a refusal
  // that keeps the results, and STATUS bit 6 over a ring reset
  task automatic run_mbist_faults();
    logic [7:0] status;
    logic [7:0] flags;
    logic [7:0] values [REG_MBIST_FAIL:REG_MBIST_BITS + 3];
    logic [7:0] kept [REG_MBIST_FAIL:REG_MBIST_BITS + 3];
    mbist_after_reset();
    kept = mbist_kept;
    mbist_apply_pending("APPLY pending after a test");

    ring_write(REG_STATUS, 8'h40);
    ring_read(REG_STATUS, flags);
    if (flags[6])
      fail("STATUS bit 6 stays set after a write of 1");
    pulse_reset(2, 200.0);
    #(3000);
    ring_read(REG_STATUS, flags);
    if (flags[6])
      fail("STATUS bit 6 set again after a ring reset");
    ring_read(REG_MBIST_STATUS, status);
    mbist_results(values);
    if (status[0] || values != kept)
      fail($sformatf("after a ring reset MBIST_STATUS reads %02x and %s, expected %s", status, mbist_text(values),
                     mbist_text(kept)));
  endtask

  window_checks window ();

  // watchdog
  realtime watchdog_ns = 20_000_000.0;

  // every run body is a process of its own, started by its number, so that
  // the simulator's model of each stays small enough to compile quickly
  int run_target = 0;
  int run_request = 0;
  int run_reply = 0;

  task automatic run_named(int number);
    run_target = number;
    run_request++;
    wait (run_reply == run_request);
  endtask

  initial forever begin
    wait (run_reply != run_request && run_target == 1);
    run_workload();
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 2);
    run_wuxga2();
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 3);
    run_full_frame();
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 4);
    run_one_lane();
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 5);
    run_errors();
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 6);
    run_flow();
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 7);
    run_ppm();
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 8);
    run_fill();
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 9);
    run_linkup();
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 10);
    run_reset(0);
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 11);
    run_reset(1);
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 12);
    run_reset(2);
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 13);
    run_polarity();
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 14);
    window.run();
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 15);
    run_mbist_faults();
    run_reply = run_request;
  end

  initial forever begin
    wait (run_reply != run_request && run_target == 16);
    run_discard();
    run_reply = run_request;
  end

  initial begin
    if ($test$plusargs("test=full_frame"))
      watchdog_ns = 40_000_000.0;
    #1;
    #(watchdog_ns);
    $display("BENCH CHECK FAILED run=%s: watchdog at %0t", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    clear_faults();
    for (int address = 8'h28; address <= 8'h2E; address++)
      expect_counter(8'(address), 0, 0);
    #0;
    random_state = 32'h1234_5678 ^ seed;
    monitor.run_name = test_name;
    release_resets();
    case (test_name)
      "workload": run_named(1);
      "wuxga2": run_named(2);
      "full_frame": run_named(3);
      "one_lane": run_named(4);
      "errors": run_named(5);
      "flow": run_named(6);
      "ppm": run_named(7);
      "fill": run_named(8);
      "linkup": run_named(9);
      "rst_dsi": run_named(10);
      "rst_link": run_named(11);
      "rst_ring": run_named(12);
      "polarity": run_named(13);
`ifdef BENCH_PROBES
      "meet": run_meet();
`endif
      "window": run_named(14);
      "mbist_faults": run_named(15);
      "discard": run_named(16);
      default: fail($sformatf("no run named %s", test_name));
    endcase
    // a second run in the same simulation keeps the bench within its run count
    if ($value$plusargs("then=%s", then_name))
      case (then_name)
        "fill": run_named(8);
        "discard": run_named(16);
        default: fail($sformatf("no run named %s to follow %s", then_name, test_name));
      endcase
`ifdef BENCH_PROBES
    read_budget_report();
`endif
    errors += monitor.errors;
    $display("summary: run=%s frames=%0d rows=%0d exact=%0d zero=%0d msa=%0d sr=%0d idle_bs=%0d link_checks_failed=%0d bench_checks_failed=%0d time=%0t",
             test_name, monitor.frames_seen, monitor.rows_checked, monitor.rows_exact, monitor.rows_zero,
             monitor.msa_seen, monitor.sr_seen, monitor.idle_bs_seen, monitor.errors, errors - monitor.errors,
             $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
