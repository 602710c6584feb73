`timescale 1ns/1ps

module edp_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic [159:0] sym,
  input logic [3:0]   en
);

  localparam int CONFIGS = 18;
  localparam int CONFIG_BYTES = 128;
  localparam int MAX_ROWS = 1280;
  localparam int FRAME_SLOTS = 16;
  localparam int LINE_BYTES = 5760;

  localparam int MODE_OFF = 0;
  localparam int MODE_DISABLED = 1;
  localparam int MODE_TPS1 = 2;
  localparam int MODE_TPS2 = 3;
  localparam int MODE_STREAM = 4;

  localparam int ROW_EXACT = 0;
  localparam int ROW_ZERO = 1;
  localparam int ROW_PREFIX = 2;
  localparam int ROW_ANY = 3;
  localparam int ROW_FLIP = 4;
  localparam int ROW_SOFT = 5;

  localparam logic [7:0] K_BS = 8'hBC;
  localparam logic [7:0] K_BE = 8'hFB;
  localparam logic [7:0] K_BF = 8'hFE;
  localparam logic [7:0] K_SR = 8'h1C;
  localparam logic [7:0] K_FE = 8'hF7;
  localparam logic [7:0] K_SS = 8'h5C;
  localparam logic [7:0] K_SE = 8'hFD;
  localparam logic [7:0] D10_2 = 8'h4A;
  localparam logic [7:0] D11_6 = 8'hCB;

  localparam int S_HUNT = 0;
  localparam int S_SEQ = 1;
  localparam int S_AFTER = 2;
  localparam int S_BLANK = 3;
  localparam int S_MSA = 4;
  localparam int S_ACTIVE = 5;
  localparam int S_FILL = 6;
  localparam int S_TAIL = 7;

  // reference tables and configurations
  logic [11:0] code_table [0:1023];
  logic [15:0] recover_rows [0:15];
  logic [31:0] image [0:11519];
  logic [7:0]  configs [0:CONFIGS*CONFIG_BYTES-1];

  string       run_name = "";
  int          errors = 0;
  int          printed = 0;
  int          max_printed = 40;

  // controls, set by the testbench
  int          expect_mode = MODE_OFF;
  int          cfg_now = 0;
  int          cfg_next = -1;
  bit          first_frame_free = 1'b1;
  bit          resync = 1'b1;
  realtime     resync_after = 0;
  realtime     dsi_reset_at = -1.0e9;
  int          reset_seq = -1;
  int          reset_row = 0;
  bit          check_line_timing = 1'b1;

  // scoreboard of host frames
  int          host_frames = 0;
  realtime     host_vss_time [0:4095];
  int          host_cfg [0:4095];
  logic [2:0]  row_mode [0:FRAME_SLOTS-1][0:MAX_ROWS-1];
  int          row_arg [0:FRAME_SLOTS-1][0:MAX_ROWS-1];

  // results
  int          frames_seen = 0;
  int          rows_checked = 0;
  int          rows_exact = 0;
  int          rows_zero = 0;
  int          lines_seen = 0;
  int          msa_seen = 0;
  int          sr_seen = 0;
  int          idle_bs_seen = 0;
  int          tps_symbols = 0;
  longint      video_clocks = 0;
  longint      video_symbols = 0;
  bit          video_started = 1'b0;
  bit          video_window = 1'b0;
  int          cfg_of_frame = -1;
  int          frame_cfg [0:4095];
  int          frame_seq = -1;
  int          row = 0;
  bit          in_frame = 1'b0;

  // lane state
  bit          rd_negative [4];
  logic [15:0] lfsr [4];
  int          lock_state [4];
  int          recover_have [4];
  logic [7:0]  recover_first [4];
  int          verify_left [4];
  int          state [4];
  logic [7:0]  seq_kind [4];
  int          seq_pos [4];
  int          after_count [4];
  logic [7:0]  vbid [4];
  int          msa_rows_got [4];
  int          msa_lanes [4];
  int          msa_pos [4];
  int          msa_rows_run [4];
  logic [7:0]  msa_buffer [4][4][9];
  bit          msa_valid [4];
  int          tu_pos [4];
  int          tu_data [4];
  int          tu_index [4];
  int          tu_sum [4];
  int          lane_bytes_got [4];
  int          lane_bytes_expected [4];
  logic [7:0]  lane_buffer [4][0:LINE_BYTES-1];
  longint      be_index [4];
  longint      bs_index [4];
  bit          line_open [4];
  bit          line_done [4];
  int          bs_since_sr [4];
  bit          sr_known [4];
  longint      last_idle_bs [4];
  bit          previous_enable [4];
  int          tps_phase [4];
  logic [35:0] tps_history [4];
  longint      symbol_index [4];
  bit          gap_seen_be [4];
  bit          vbid_said_active [4];
  bit          seq_from_hunt [4];
  longint      bs_start [4];
  int          bs_total [4];
  int          tail_fill_at [4];
  longint      video_bs_at = -1;

  // lane 0 BS sequences, and the BS that each MSA follows
  int          bs_count = 0;
  realtime     bs_at = 0.0;
  realtime     bs_before = 0.0;
  bit          msa_after_bs = 1'b0;
  int          msa_count = 0;
  realtime     msa_bs_at = 0.0;
  realtime     msa_bs_before = 0.0;

  // lane 0 symbols of the BS that ends the last active row, of the SE that
  // ends the MSA after it and of the last idle BS
  longint      vblank_bs_at = -1;
  logic [7:0]  vblank_vbid = 8'h00;
  longint      vblank_msa_end_at = -1;
  longint      idle_bs_at = -1;

  bit          counting = 1'b0;

  // lane polarity, taught by the testbench: the loaded value, each lane's
  // polarity of its last word in use, and a change that waits for its load
  localparam int LOAD_NONE = 0;
  localparam int LOAD_AT_ONCE = 1;
  localparam int LOAD_VIDEO = 2;

  logic [3:0]  polarity = '0;
  logic [3:0]  polarity_kept = '0;
  logic [3:0]  polarity_next = '0;
  int          polarity_load = LOAD_NONE;
  bit          polarity_with_enables = 1'b0;
  bit          polarity_due = 1'b0;
  int          polarity_loads = 0;
  logic [3:0]  enables_seen = '0;
  longint      inverted_words [MODE_STREAM + 1][4];
  string       polarity_names [2] = '{"upright", "inverted"};

  // frame state, from lane 0
  bit          frame_gap = 1'b1;
  bit          msa_in_gap = 1'b0;
  int          line_lanes = 0;
  bit          line_pending = 1'b0;
  longint      previous_be = -1;
  bit          reset_seen = 1'b0;

  initial begin
    $readmemh("tests/cases/dec8b10b.hex", code_table);
    $readmemh("tests/cases/lfsr_recover.hex", recover_rows);
    $readmemh("tests/cases/image.hex", image);
    $readmemh("tests/cases/configs.hex", configs);
    for (int lane = 0; lane < 4; lane++) begin
      rd_negative[lane] = 1'b1;
      lock_state[lane] = 0;
      state[lane] = S_HUNT;
      sr_known[lane] = 1'b0;
      bs_since_sr[lane] = 0;
      last_idle_bs[lane] = -1;
      previous_enable[lane] = 1'b0;
      symbol_index[lane] = 0;
      msa_rows_got[lane] = 0;
      msa_rows_run[lane] = 0;
      msa_lanes[lane] = 1;
      line_open[lane] = 1'b0;
      line_done[lane] = 1'b0;
      for (int mode = 0; mode <= MODE_STREAM; mode++)
        inverted_words[mode][lane] = 0;
    end
  end

  // reporting
  int kind_count [string];

  // every failure counts; each kind of message is printed a few times only
  function automatic void fail(string text);
    string kind = "";
    for (int index = 0; index < text.len() && kind.len() < 32; index++)
      if (!(text[index] inside {["0":"9"]}))
        kind = {kind, text.substr(index, index)};
    errors++;
    if (!kind_count.exists(kind))
      kind_count[kind] = 0;
    kind_count[kind]++;
    if (kind_count[kind] <= 3 && printed < max_printed) begin
      $display("BENCH CHECK FAILED t=%0t run=%s link: %s", $realtime, run_name, text);
      printed++;
    end
  endfunction

  // configuration fields
  function automatic int cfg_byte(int cfg, int address);
    return int'(configs[cfg * CONFIG_BYTES + address]);
  endfunction

  function automatic int cfg_word(int cfg, int address);
    return cfg_byte(cfg, address) | (cfg_byte(cfg, address + 1) << 8);
  endfunction

  function automatic int cfg_lanes(int cfg);
    int code = (cfg_byte(cfg, 8'h02) >> 1) & 3;
    return code == 0 ? 1 : (code == 1 ? 2 : 4);
  endfunction

  function automatic int cfg_mvid(int cfg);
    return cfg_word(cfg, 8'h14) | (cfg_byte(cfg, 8'h16) << 16);
  endfunction

  function automatic int cfg_nvid(int cfg);
    return cfg_word(cfg, 8'h17) | (cfg_byte(cfg, 8'h19) << 16);
  endfunction

  function automatic int msa_byte(int cfg, int msa_row, int index);
    return cfg_byte(cfg, 8'h48 + 9 * msa_row + index);
  endfunction

  // expected pixels
  function automatic logic [7:0] image_byte(int seq, int active_row, int index);
    int          source = (seq * 3 + active_row) % 8;
    logic [31:0] word = image[source * 1440 + index / 4];
    logic [7:0]  tag = 8'((seq * 16 + active_row) & 255);
    return word[8 * (index % 4) +: 8] ^ tag;
  endfunction

  // scoreboard entry, called by the host driver when it starts a frame
  function automatic void host_frame(int seq, int cfg, int active_rows_sent);
    int slot = seq % FRAME_SLOTS;
    int v_active = cfg_word(cfg, 8'h10);
    host_vss_time[seq] = $realtime;
    host_cfg[seq] = cfg;
    for (int r = 0; r < MAX_ROWS; r++) begin
      row_mode[slot][r] = (r < active_rows_sent && r < v_active) ? 3'(ROW_EXACT) : 3'(ROW_ZERO);
      row_arg[slot][r] = 0;
    end
    if (seq + 1 > host_frames)
      host_frames = seq + 1;
  endfunction

  function automatic void set_row(int seq, int active_row, int mode, int argument);
    row_mode[seq % FRAME_SLOTS][active_row] = 3'(mode);
    row_arg[seq % FRAME_SLOTS][active_row] = argument;
  endfunction

  // a dsi reset empties the buffer: the row in progress keeps only the bytes
  // read before the clear, and the rest of the frame is zeros. In horizontal
  // blanking the next row counts as in progress, since its line may have
  // started and read its first words.
  function automatic void dsi_reset_event();
    dsi_reset_at = $realtime;
    if (in_frame && !frame_gap && frame_seq >= 0) begin
      int v_active = cfg_word(cfg_of_frame, 8'h10);
      int current = line_pending ? row : row + 1;
      reset_seq = frame_seq;
      reset_row = current;
      if (current < v_active && current < MAX_ROWS)
        set_row(frame_seq, current, ROW_SOFT, 0);
      for (int r = current + 1; r < v_active && r < MAX_ROWS; r++)
        set_row(frame_seq, r, ROW_ZERO, 0);
    end
    resync = 1'b1;
  endfunction

  function automatic void link_reset_event();
    polarity = '0;
    polarity_kept = '0;
    polarity_load = LOAD_NONE;
    polarity_due = 1'b0;
    video_bs_at = -1;
    in_frame = 1'b0;
    frame_gap = 1'b1;
    first_frame_free = 1'b1;
    resync = 1'b1;
    line_pending = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      state[lane] = S_HUNT;
      lock_state[lane] = 0;
      line_open[lane] = 1'b0;
      line_done[lane] = 1'b0;
      sr_known[lane] = 1'b0;
      bs_total[lane] = 0;
      last_idle_bs[lane] = -1;
      msa_rows_got[lane] = 0;
      msa_rows_run[lane] = 0;
    end
  endfunction

  function automatic void set_mode(int mode);
    expect_mode = mode;
    video_bs_at = -1;
    for (int lane = 0; lane < 4; lane++) begin
      state[lane] = S_HUNT;
      lock_state[lane] = 0;
      recover_have[lane] = 0;
      sr_known[lane] = 1'b0;
      bs_total[lane] = 0;
      last_idle_bs[lane] = -1;
      tps_phase[lane] = -1;
      tps_history[lane] = '0;
      msa_rows_got[lane] = 0;
      msa_rows_run[lane] = 0;
    end
  endfunction

  // lfsr of the scrambler, one symbol
  function automatic logic [7:0] lfsr_mask(int lane);
    logic [7:0] mask;
    logic [15:0] value = lfsr[lane];
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      mask[bit_index] = value[15];
      value = {value[14:0], 1'b0} ^ (value[15] ? 16'h0039 : 16'h0000);
    end
    lfsr[lane] = value;
    return mask;
  endfunction

  function automatic logic [15:0] lfsr_recover(logic [15:0] outputs);
    logic [15:0] value;
    for (int r = 0; r < 16; r++)
      value[r] = ^(recover_rows[r] & outputs);
    return value;
  endfunction

  // frame boundaries and configuration choice
  function automatic bit msa_matches(int cfg, int lanes);
    if (lanes != cfg_lanes(cfg))
      return 1'b0;
    for (int lane = 0; lane < lanes; lane++) begin
      if (msa_rows_got[lane] != 4 / lanes)
        return 1'b0;
      for (int j = 0; j < 4 / lanes; j++)
        for (int index = 0; index < 9; index++)
          if (int'(msa_buffer[lane][j][index]) != msa_byte(cfg, lane + j * lanes, index))
            return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void frame_start(int lanes);
    int seq;
    int chosen;
    if (in_frame && cfg_of_frame >= 0 && row + 1 != cfg_word(cfg_of_frame, 8'h10))
      fail($sformatf("frame %0d ended after %0d active rows, expected %0d",
                     frames_seen - 1, row + 1, cfg_word(cfg_of_frame, 8'h10)));

    chosen = cfg_now;
    if (cfg_next >= 0 && (msa_matches(cfg_next, lanes) || (!msa_matches(cfg_now, lanes) && lanes == cfg_lanes(cfg_next)))) begin
      cfg_now = cfg_next;
      cfg_next = -1;
      chosen = cfg_now;
    end
    if (!msa_matches(chosen, lanes)) begin
      if (!first_frame_free || msa_in_gap) begin
        string got = "";
        string want = "";
        for (int j = 0; j < 4 / lanes; j++)
          for (int index = 0; index < 9; index++) begin
            got = {got, $sformatf(" %02x", msa_buffer[0][j][index])};
            want = {want, $sformatf(" %02x", msa_byte(chosen, j * lanes, index))};
          end
        fail($sformatf("no MSA of configuration %0d (%0d lanes) before frame %0d; lane 0 sent%s, expected%s",
                       chosen, lanes, frames_seen, got, want));
      end
    end
    if (lanes != cfg_lanes(chosen))
      fail($sformatf("frame %0d sent on %0d lanes, configuration %0d has %0d", frames_seen, lanes, chosen, cfg_lanes(chosen)));
    cfg_of_frame = chosen;
    if (frames_seen < 4096)
      frame_cfg[frames_seen] = chosen;
    first_frame_free = 1'b0;

    seq = frame_seq + 1;
    if (resync) begin
      seq = 0;
      while (seq < host_frames && host_vss_time[seq] < resync_after)
        seq++;
      resync = 1'b0;
    end
    if (seq >= host_frames)
      fail($sformatf("frame %0d has no host frame (host sent %0d)", frames_seen, host_frames));
    frame_seq = seq;
    frames_seen++;
    in_frame = 1'b1;
    row = 0;
    previous_be = -1;
    for (int lane = 0; lane < 4; lane++)
      msa_rows_got[lane] = 0;
    msa_in_gap = 1'b0;
  endfunction

  // one received line against the scoreboard
  function automatic void check_line();
    int lanes = line_lanes;
    int h_active = cfg_word(cfg_of_frame, 8'h08);
    int slot = frame_seq % FRAME_SLOTS;
    int mode;
    int argument;
    int bad = 0;
    int first_bad = -1;
    logic [7:0] got_first;
    logic [7:0] want_first;

    line_pending = 1'b0;
    lines_seen++;
    if (!in_frame || frame_seq < 0 || frame_seq >= host_frames)
      return;
    if (row >= MAX_ROWS)
      return;
    for (int lane = 1; lane < lanes; lane++) begin
      if (be_index[lane] != be_index[0] || bs_index[lane] != bs_index[0])
        fail($sformatf("frame %0d row %0d: lane %0d BE/BS at symbols %0d/%0d, lane 0 at %0d/%0d",
                       frames_seen - 1, row, lane, be_index[lane], bs_index[lane], be_index[0], bs_index[0]));
    end
    mode = int'(row_mode[slot][row]);
    argument = row_arg[slot][row];
    rows_checked++;
    if (mode == ROW_ANY)
      return;
    for (int index = 0; index < 3 * h_active; index++) begin
      int pixel = index / 3;
      int lane = pixel % lanes;
      int position = 3 * (pixel / lanes) + index % 3;
      logic [7:0] got = position < lane_bytes_got[lane] ? lane_buffer[lane][position] : 8'h00;
      logic [7:0] want;
      bit missing = position >= lane_bytes_got[lane];
      if (mode == ROW_ZERO)
        want = 8'h00;
      else
        want = image_byte(frame_seq, row, index);
      if (mode == ROW_FLIP && index == argument)
        want ^= 8'h5A;
      if (mode == ROW_PREFIX && index >= argument)
        continue;
      if (mode == ROW_SOFT && !missing && got == 8'h00)
        continue;
      if (got != want || missing) begin
        if (first_bad < 0) begin
          first_bad = index;
          got_first = got;
          want_first = want;
        end
        bad++;
      end
    end

    // lanes past the last pixel send zero pixels up to ceil(H_ACTIVE / lanes)
    for (int index = 3 * h_active; index < 3 * lanes * ((h_active + lanes - 1) / lanes); index++) begin
      int pixel = index / 3;
      int lane = pixel % lanes;
      int position = 3 * (pixel / lanes) + index % 3;
      logic [7:0] got = position < lane_bytes_got[lane] ? lane_buffer[lane][position] : 8'h00;
      if (got != 8'h00 || position >= lane_bytes_got[lane]) begin
        if (first_bad < 0) begin
          first_bad = index;
          got_first = got;
          want_first = 8'h00;
        end
        bad++;
      end
    end
    if (bad > 0 && frame_seq == reset_seq && row >= reset_row)
      fail($sformatf("host frame %0d row %0d after rst_dsi_n: %0d bytes differ, first at byte %0d: got %02x expected %02x; the row in progress may keep only its own bytes, and later rows are zeros until the next frame lock",
                     frame_seq, row, bad, first_bad, got_first, want_first));
    else if (bad > 0)
      fail($sformatf("host frame %0d row %0d (%s): %0d bytes differ, first at byte %0d: got %02x expected %02x",
                     frame_seq, row, mode == ROW_ZERO ? "zeros" : "image", bad, first_bad, got_first, want_first));
    else if (mode == ROW_ZERO)
      rows_zero++;
    else
      rows_exact++;
  endfunction

  // line timing from the pacer
  function automatic void check_timing(longint be_at, longint bs_at);
    real symbols_per_pixel = real'(cfg_nvid(cfg_of_frame)) / real'(cfg_mvid(cfg_of_frame));
    real active = real'(cfg_word(cfg_of_frame, 8'h08)) * symbols_per_pixel;
    real total = real'(cfg_word(cfg_of_frame, 8'h04)) * symbols_per_pixel;
    real span = real'(bs_at - be_at);
    if (!check_line_timing)
      return;
    if (span < active - 16.0 || span > active + 16.0)
      fail($sformatf("frame %0d row %0d: BE to BS %0.0f symbols, expected %0.1f", frames_seen - 1, row, span, active));
    if (previous_be >= 0) begin
      span = real'(be_at - previous_be);
      if (span < total - 16.0 || span > total + 16.0)
        fail($sformatf("frame %0d row %0d: line period %0.0f symbols, expected %0.1f", frames_seen - 1, row, span, total));
    end
  endfunction

  // per-lane framing of one decoded symbol
  function automatic void lane_symbol(int lane, bit k, logic [7:0] value, bit known);
    int s = state[lane];
    longint here = symbol_index[lane];

    // control sequences: BS BF BF BS, SR BF BF SR, BE BF BF BE
    if (s == S_SEQ) begin
      if (seq_pos[lane] == 1 || seq_pos[lane] == 2) begin
        if (!(k && value == K_BF))
          fail($sformatf("lane %0d: %s sequence broken at symbol %0d (k=%0d %02x)", lane,
                         seq_kind[lane] == K_BE ? "BE" : "BS", seq_pos[lane], k, value));
        seq_pos[lane]++;
        return;
      end
      if (!(k && value == seq_kind[lane]))
        fail($sformatf("lane %0d: sequence ends with k=%0d %02x, expected %02x", lane, k, value, seq_kind[lane]));
      if (seq_kind[lane] == K_SR) begin
        lfsr[lane] = 16'hFFFF;
        lock_state[lane] = 2;
      end
      if (seq_kind[lane] == K_BE && seq_from_hunt[lane])
        state[lane] = S_HUNT;
      else if (seq_kind[lane] == K_BE) begin
        state[lane] = S_ACTIVE;
        tu_pos[lane] = 0;
        tu_data[lane] = 0;
        tu_index[lane] = 0;
        tu_sum[lane] = 0;
        lane_bytes_got[lane] = 0;
      end else begin
        state[lane] = S_AFTER;
        after_count[lane] = 0;
      end
      return;
    end

    if (k && (value == K_BS || value == K_SR || value == K_BE)) begin
      string kind = value == K_BE ? "BE" : (value == K_SR ? "SR" : "BS");
      string owed [3] = '{"VB-ID", "Mvid[7:0]", "Maud[7:0]"};
      if (s == S_AFTER)
        fail($sformatf("lane %0d: %s sequence where the %s of the BS before it is due", lane, kind,
                       owed[after_count[lane]]));
      if (s != S_HUNT && s != S_MSA && msa_lanes[lane] > 0 && msa_rows_run[lane] > 0 &&
          msa_rows_run[lane] < 4 / msa_lanes[lane])
        fail($sformatf("lane %0d: MSA cut by %s after %0d of its %0d rows", lane, value == K_BE ? "BE" : "BS",
                       msa_rows_run[lane], 4 / msa_lanes[lane]));
      msa_rows_run[lane] = 0;
      if (value == K_BE) begin
        if (s != S_BLANK && s != S_HUNT)
          fail($sformatf("lane %0d: BE in state %0d", lane, s));
        if (s != S_HUNT)
          lane_be(lane, here);
      end else begin
        if (s == S_ACTIVE || s == S_FILL || s == S_TAIL)
          lane_line_end(lane, here);
        if (s == S_MSA)
          fail($sformatf("lane %0d: MSA row cut by BS at its symbol %0d, an MSA row is SS SS, nine bytes and SE",
                         lane, msa_pos[lane]));
        if (s != S_HUNT)
          lane_bs(lane, here, value == K_SR);
        else if (value == K_SR) begin
          sr_known[lane] = 1'b1;
          bs_since_sr[lane] = 0;
          if (lane == 0)
            sr_seen++;
        end else
          bs_total[lane]++;
      end
      if (value != K_BE)
        bs_start[lane] = here;
      if (value != K_BE && lane == 0) begin
        bs_before = bs_at;
        bs_at = $realtime;
        bs_count++;
        msa_after_bs = 1'b0;
      end
      seq_from_hunt[lane] = s == S_HUNT;
      seq_kind[lane] = value;
      seq_pos[lane] = 1;
      state[lane] = S_SEQ;
      return;
    end

    case (s)
      S_HUNT: ;
      S_AFTER: begin
        if (k)
          fail($sformatf("lane %0d: control %02x in VB-ID, Mvid, Maud", lane, value));
        else if (known && after_count[lane] == 0) begin
          vbid[lane] = value;
          if (value != 8'h00 && value != 8'h01 && value != 8'h08 && value != 8'h09)
            fail($sformatf("lane %0d: VB-ID %02x", lane, value));
          if (lane > 0 && value != vbid[0])
            fail($sformatf("lane %0d: VB-ID %02x, lane 0 sent %02x", lane, value, vbid[0]));
          vbid_said_active[lane] = value[0] == 1'b0 && value[3] == 1'b0;
          if (lane == 0 && bs_start[0] == vblank_bs_at)
            vblank_vbid = value;
          if (value[3]) begin
            if (lane == 0)
              idle_bs_at = bs_start[0];
            if (last_idle_bs[lane] >= 0 && bs_start[lane] - last_idle_bs[lane] != 8192)
              fail($sformatf("lane %0d: idle BS interval %0d symbols, expected 8192", lane,
                             bs_start[lane] - last_idle_bs[lane]));
            last_idle_bs[lane] = bs_start[lane];
            if (lane == 0)
              idle_bs_seen++;
          end else
            last_idle_bs[lane] = -1;
          if (lane == 0 && (value[0] || value[3]))
            frame_gap = 1'b1;
          if (lane == 0)
            check_bs_spacing(value[3]);
        end else if (known && after_count[lane] == 1) begin
          logic [7:0] want = 8'(cfg_mvid(cfg_now));
          logic [7:0] other = cfg_next >= 0 ? 8'(cfg_mvid(cfg_next)) : want;
          if (value != want && value != other)
            fail($sformatf("lane %0d: Mvid[7:0] %02x, expected %02x", lane, value, want));
        end else if (known && after_count[lane] == 2 && value != 8'h00)
          fail($sformatf("lane %0d: Maud %02x", lane, value));
        after_count[lane]++;
        if (after_count[lane] == 3)
          state[lane] = S_BLANK;
      end
      S_BLANK: begin
        if (k && value == K_SS) begin
          int lanes = en[0] + en[1] + en[2] + en[3];
          state[lane] = S_MSA;
          msa_pos[lane] = 1;
          // each MSA starts after its BS; rows kept from an MSA on another
          // lane count belong to no frame
          if (lanes > 0 && (msa_rows_got[lane] >= 4 / lanes || lanes != msa_lanes[lane] || msa_rows_run[lane] == 0))
            msa_rows_got[lane] = 0;
          msa_lanes[lane] = lanes;
          if (lane == 0 && !msa_after_bs) begin
            msa_after_bs = 1'b1;
            msa_bs_at = bs_at;
            msa_bs_before = bs_before;
            msa_count++;
          end
        end else if (k)
          fail($sformatf("lane %0d: control %02x in blanking", lane, value));
        else if (known && value != 8'h00)
          fail($sformatf("lane %0d: blanking symbol %02x", lane, value));
      end
      S_MSA: begin
        if (msa_pos[lane] == 1) begin
          if (!(k && value == K_SS))
            fail($sformatf("lane %0d: SS not doubled", lane));
        end else if (msa_pos[lane] <= 10) begin
          if (k)
            fail($sformatf("lane %0d: control %02x inside MSA", lane, value));
          else if (msa_rows_got[lane] < 4)
            msa_buffer[lane][msa_rows_got[lane]][msa_pos[lane] - 2] = known ? value : 8'hxx;
        end else begin
          if (!(k && value == K_SE))
            fail($sformatf("lane %0d: MSA row not closed by SE", lane));
          if (msa_rows_got[lane] < 4)
            msa_rows_got[lane]++;
          msa_rows_run[lane]++;
          if (lane == 0) begin
            msa_seen++;
            msa_in_gap = 1'b1;
            if (msa_rows_run[0] == 4 / msa_lanes[0] && bs_start[0] == vblank_bs_at)
              vblank_msa_end_at = here;
          end
          state[lane] = S_BLANK;
        end
        msa_pos[lane]++;
      end
      S_ACTIVE, S_FILL, S_TAIL: lane_active(lane, k, value, known);
      default: ;
    endcase
  endfunction

  // while video runs, blanking and held lines keep one BS every H_TOTAL
  // pixels; a hold that ends may bring the next one earlier, never later. A
  // load moves the pixel count into the new line length, so the gap across
  // one is not checked.
  function automatic void check_bs_spacing(bit no_video);
    real total = real'(cfg_word(cfg_now, 8'h04)) * real'(cfg_nvid(cfg_now)) / real'(cfg_mvid(cfg_now));
    if (no_video || cfg_next >= 0) begin
      video_bs_at = -1;
      return;
    end
    if (video_bs_at >= 0 && check_line_timing && real'(bs_start[0] - video_bs_at) > total + 24.0)
      fail($sformatf("BS %0d symbols after the previous one in video, a line is %0.1f", bs_start[0] - video_bs_at,
                     total));
    video_bs_at = bs_start[0];
  endfunction

  function automatic void lane_bs(int lane, longint here, bit is_sr);
    if (vbid_said_active[lane] && !gap_seen_be[lane] && state[lane] != S_HUNT && in_frame)
      fail($sformatf("lane %0d: VB-ID announced an active line, none came", lane));
    gap_seen_be[lane] = 1'b0;
    vbid_said_active[lane] = 1'b0;
    if (is_sr) begin
      if (sr_known[lane] && bs_since_sr[lane] != 511)
        fail($sformatf("lane %0d: SR after %0d BS, expected 511", lane, bs_since_sr[lane]));
      sr_known[lane] = 1'b1;
      bs_since_sr[lane] = 0;
      if (lane == 0)
        sr_seen++;
    end else begin
      bs_since_sr[lane]++;
      if (sr_known[lane] && bs_since_sr[lane] >= 512)
        fail($sformatf("lane %0d: %0d BS without SR", lane, bs_since_sr[lane]));
    end
    if (!(lock_state[lane] == 2 && after_count[lane] == 3))
      last_idle_bs[lane] = -1;
    bs_total[lane]++;
    if (!sr_known[lane] && bs_total[lane] > 512)
      fail($sformatf("lane %0d: no SR in the first 512 BS sequences", lane));
  endfunction

  function automatic void lane_be(int lane, longint here);
    gap_seen_be[lane] = 1'b1;
    if (lock_state[lane] != 2)
      fail($sformatf("lane %0d: active line before the scrambler was locked", lane));
    if (!vbid_said_active[lane])
      fail($sformatf("lane %0d: BE after VB-ID %02x", lane, vbid[lane]));
    last_idle_bs[lane] = -1;
    if (lane == 0) begin
      int lanes = en[0] + en[1] + en[2] + en[3];
      if (!(lanes == 1 || lanes == 2 || lanes == 4) || (lanes == 2 && en != 4'b0011) || (lanes == 1 && en != 4'b0001))
        fail($sformatf("lane enables %b at BE", en));
      if (line_pending)
        fail("line started before the previous one closed on every lane");
      if (frame_gap || !in_frame) begin
        frame_start(lanes);
        frame_gap = 1'b0;
      end else
        row++;
      line_lanes = lanes;
      line_pending = 1'b1;
      video_started = 1'b1;
      video_window = 1'b1;
      for (int other = 0; other < 4; other++) begin
        line_done[other] = 1'b0;
        line_open[other] = other < lanes;
      end
    end
    be_index[lane] = here;
    if (cfg_of_frame >= 0) begin
      int lanes = cfg_lanes(cfg_of_frame);
      int pixels = cfg_word(cfg_of_frame, 8'h08);
      lane_bytes_expected[lane] = 3 * ((pixels + lanes - 1) / lanes);
    end
  endfunction

  function automatic void lane_line_end(int lane, longint here);
    bs_index[lane] = here;
    if (lane_bytes_got[lane] < lane_bytes_expected[lane])
      fail($sformatf("frame %0d row %0d lane %0d: BS after %0d of %0d data bytes", frames_seen - 1, row, lane,
                     lane_bytes_got[lane], lane_bytes_expected[lane]));
    line_done[lane] = 1'b1;
    line_open[lane] = 1'b0;
    if (lane == 0) begin
      check_timing(be_index[0], here);
      previous_be = be_index[0];
      // the BS that ends the last active line is the load point
      if (cfg_of_frame >= 0 && row + 1 >= cfg_word(cfg_of_frame, 8'h10)) begin
        vblank_bs_at = here;
        vblank_vbid = 8'hxx;
        vblank_msa_end_at = -1;
        if (polarity_load == LOAD_VIDEO)
          polarity_due = 1'b1;
      end
    end
  endfunction

  function automatic void lane_active(int lane, bit k, logic [7:0] value, bit known);
    int s = state[lane];
    int valid = cfg_of_frame >= 0 ? cfg_word(cfg_of_frame, 8'h1C) : 0;
    // after the last data symbol the unit is filled (FS, zeros, FE, or FE
    // alone in its last symbol), and every later unit is FS, 62 zeros and FE
    if (s == S_TAIL) begin
      int position = tu_pos[lane];
      if (position == 63) begin
        if (!(k && value == K_FE))
          fail($sformatf("lane %0d: k=%0d %02x at the end of a fill unit, expected FE", lane, k, value));
      end else if (position == tail_fill_at[lane]) begin
        if (!(k && value == K_BF))
          fail($sformatf("lane %0d: k=%0d %02x at TU position %0d after the last pixel, expected FS", lane, k, value,
                         position));
      end else if (k)
        fail($sformatf("lane %0d: control %02x inside fill after the last pixel", lane, value));
      else if (known && value != 8'h00)
        fail($sformatf("lane %0d: data %02x after the last pixel", lane, value));
      tu_pos[lane]++;
      if (tu_pos[lane] == 64) begin
        tu_pos[lane] = 0;
        tail_fill_at[lane] = 0;
      end
      return;
    end
    if (s == S_ACTIVE) begin
      if (k && value == K_BF)
        state[lane] = S_FILL;
      else if (k && value == K_FE) begin
        if (tu_pos[lane] != 63)
          fail($sformatf("lane %0d: lone FE at TU position %0d", lane, tu_pos[lane]));
      end else if (k)
        fail($sformatf("lane %0d: control %02x in a TU", lane, value));
      else begin
        if (lane_bytes_got[lane] < LINE_BYTES)
          lane_buffer[lane][lane_bytes_got[lane]] = known ? value : 8'hxx;
`ifdef BENCH_PROBES
        data_sent(lane, lane_bytes_got[lane], value, known);
`endif
        lane_bytes_got[lane]++;
        tu_data[lane]++;
      end
    end else begin
      if (k && value == K_FE) begin
        if (tu_pos[lane] != 63 && lane_bytes_got[lane] < lane_bytes_expected[lane])
          fail($sformatf("lane %0d: FE at TU position %0d", lane, tu_pos[lane]));
        state[lane] = S_ACTIVE;
      end else if (k)
        fail($sformatf("lane %0d: control %02x in fill", lane, value));
      else if (known && value != 8'h00)
        fail($sformatf("lane %0d: fill symbol %02x", lane, value));
    end
    tu_pos[lane]++;
    if (lane_bytes_got[lane] >= lane_bytes_expected[lane]) begin
      if (lane_bytes_got[lane] > lane_bytes_expected[lane])
        fail($sformatf("lane %0d: %0d data bytes, expected %0d", lane, lane_bytes_got[lane], lane_bytes_expected[lane]));
      state[lane] = S_TAIL;
      if (tu_pos[lane] == 64)
        tu_pos[lane] = 0;
      tail_fill_at[lane] = tu_pos[lane];
      return;
    end
    if (tu_pos[lane] == 64) begin
      longint error;
      tu_index[lane]++;
      tu_sum[lane] += tu_data[lane];
      error = longint'(tu_sum[lane]) * 1024 - longint'(tu_index[lane]) * valid;
      if (error <= -1024 || error >= 1024)
        fail($sformatf("lane %0d TU %0d: %0d valid symbols, %0d in all, TU_VALID %0d/1024", lane, tu_index[lane],
                       tu_data[lane], tu_sum[lane], valid));
      if (state[lane] == S_FILL)
        fail($sformatf("lane %0d TU %0d: fill runs past the TU end", lane, tu_index[lane]));
      state[lane] = S_ACTIVE;
      tu_pos[lane] = 0;
      tu_data[lane] = 0;
    end
  endfunction

`ifdef BENCH_PROBES
  // data bytes of the last sampled clock, with their place in the row, for
  // the read budget probe of the bench
  typedef struct {
    int         lane;
    int         slot;
    int         index;
    logic [7:0] value;
    bit         known;
    logic [9:0] code;
  } sent_t;

  sent_t      sent [$];
  int         sent_slot = 0;
  logic [9:0] sent_code = '0;

  function automatic void data_sent(int lane, int position, logic [7:0] value, bit known);
    int pixel = (position / 3) * line_lanes + lane;
    sent.push_back('{lane, sent_slot, 3 * pixel + position % 3, value, known, sent_code});
  endfunction
`endif

  // descrambler lock from blanking zeros, or at SR
  function automatic bit expects_zero(int lane);
    return state[lane] == S_BLANK || state[lane] == S_FILL || state[lane] == S_TAIL;
  endfunction

  // decode, disparity and descramble, then framing
  function automatic void take_symbol(int lane, logic [9:0] code, bit enabled);
    logic [11:0] entry = code_table[code];
    bit          legal = rd_negative[lane] ? entry[9] : entry[10];
    bit          k = entry[8];
    logic [7:0]  raw = entry[7:0];
    logic [7:0]  value;
    logic [7:0]  mask;
    bit          known;

    if (!legal)
      fail($sformatf("lane %0d: code %03x is not legal at running disparity %s", lane, code,
                     rd_negative[lane] ? "-" : "+"));
    if (entry[11])
      rd_negative[lane] = !rd_negative[lane];
    symbol_index[lane]++;
    if (enabled && counting)
      video_symbols += legal;

    if (!enabled) begin
      if (!(k == 1'b0 && raw == D10_2))
        fail($sformatf("lane %0d: disabled lane sends k=%0d %02x", lane, k, raw));
      return;
    end
    if (expect_mode == MODE_TPS1) begin
      if (!(k == 1'b0 && raw == D10_2))
        fail($sformatf("lane %0d: TPS1 symbol k=%0d %02x", lane, k, raw));
      tps_symbols++;
      return;
    end
    if (expect_mode == MODE_TPS2) begin
      logic [8:0] want;
      // the cycle's phase is taken from K28.5 D11.6 K28.5 D11.6 alone, since
      // the pattern can start at any of its symbols
      if (tps_phase[lane] < 0) begin
        tps_history[lane] = {tps_history[lane][26:0], k, raw};
        if (tps_history[lane] == {1'b1, K_BS, 1'b0, D11_6, 1'b1, K_BS, 1'b0, D11_6})
          tps_phase[lane] = 4;
      end else begin
        case (tps_phase[lane])
          0, 2: want = {1'b1, K_BS};
          1, 3: want = {1'b0, D11_6};
          default: want = {1'b0, D10_2};
        endcase
        if ({k, raw} != want)
          fail($sformatf("lane %0d: TPS2 symbol %0d is k=%0d %02x", lane, tps_phase[lane], k, raw));
        tps_phase[lane] = (tps_phase[lane] + 1) % 10;
        tps_symbols++;
      end
      return;
    end
    if (expect_mode != MODE_STREAM)
      return;

    mask = lfsr_mask(lane);
    value = k ? raw : raw ^ mask;
    known = lock_state[lane] == 2;

    if (lock_state[lane] != 2 && !k && expects_zero(lane)) begin
      if (lock_state[lane] == 1) begin
        if (value != 8'h00)
          lock_state[lane] = 0;
        else begin
          verify_left[lane]--;
          if (verify_left[lane] == 0)
            lock_state[lane] = 2;
        end
      end else if (recover_have[lane] == 0) begin
        recover_first[lane] = raw;
        recover_have[lane] = 1;
      end else begin
        lfsr[lane] = lfsr_recover({raw, recover_first[lane]});
        recover_have[lane] = 0;
        lock_state[lane] = 1;
        verify_left[lane] = 8;
      end
    end else if (lock_state[lane] != 2) begin
      recover_have[lane] = 0;
      if (lock_state[lane] == 1 && (k || !expects_zero(lane)))
        lock_state[lane] = 0;
    end
    lane_symbol(lane, k, value, known);
  endfunction

  // polarity of each word: a word fits when its four codes, taken upright or
  // inverted, are legal in turn from the lane's running disparity and, in a
  // training pattern, are symbols of that pattern
  function automatic bit pattern_symbol(bit k, logic [7:0] raw, bit enabled);
    if (!enabled || expect_mode == MODE_TPS1)
      return !k && raw == D10_2;
    if (expect_mode == MODE_TPS2)
      return (k && raw == K_BS) || (!k && (raw == D11_6 || raw == D10_2));
    return 1'b1;
  endfunction

  function automatic bit word_fits(int lane, logic [39:0] word, bit inverted, bit by_pattern);
    bit negative = rd_negative[lane];
    for (int slot = 0; slot < 4; slot++) begin
      logic [11:0] entry = code_table[word[10 * slot +: 10] ^ {10{inverted}}];
      if (!(negative ? entry[9] : entry[10]))
        return 1'b0;
      if (by_pattern && !pattern_symbol(entry[8], entry[7:0], en[lane]))
        return 1'b0;
      if (entry[11])
        negative = !negative;
    end
    return 1'b1;
  endfunction

  function automatic void take_polarity();
    polarity = polarity_next;
    polarity_load = LOAD_NONE;
    polarity_due = 1'b0;
    polarity_loads++;
  endfunction

  // a change loads at the video load point, in the word where the lane
  // enables of the same apply change, or, in a training pattern, in the first
  // word that fits it, and then on every lane that it changes
  function automatic void polarity_step();
    bit enables_changed = en != enables_seen;
    if (polarity_load == LOAD_VIDEO) begin
      if (polarity_due && polarity_with_enables && !enables_changed)
        fail($sformatf("lane enables %b unchanged in the first word after the load point", en));
      if (!polarity_due && enables_changed)
        fail($sformatf("lane enables %b changed before the load point", en));
      if (polarity_due)
        take_polarity();
    end else if (polarity_load == LOAD_AT_ONCE && polarity_with_enables) begin
      if (enables_changed)
        take_polarity();
    end else if (polarity_load == LOAD_AT_ONCE) begin
      logic [3:0] switched = '0;
      logic [3:0] stayed = '0;
      logic [3:0] neither = '0;
      for (int lane = 0; lane < 4; lane++)
        if (en[lane] && polarity[lane] != polarity_next[lane]) begin
          bit old_fits = word_fits(lane, sym[40 * lane +: 40], polarity[lane], 1'b1);
          bit new_fits = word_fits(lane, sym[40 * lane +: 40], polarity_next[lane], 1'b1);
          switched[lane] = new_fits && !old_fits;
          stayed[lane] = old_fits && !new_fits;
          neither[lane] = !old_fits && !new_fits;
        end
      if (|neither)
        fail($sformatf("lanes %b: a word of mixed polarity while the polarity loads", neither));
      if (|switched && |stayed)
        fail($sformatf("polarity loaded on lanes %b, not yet on lanes %b", switched, stayed));
      if (|switched || |neither)
        take_polarity();
    end
  endfunction

  // sampling
  int reset_edges = 0;
  int reset_handled = 0;
  int reset_clocks = 0;
  int clocks_run = 0;

  always @(negedge rst_n) reset_edges++;

  always @(posedge clk) begin
    reset_seen = reset_edges != reset_handled;
    reset_handled = reset_edges;
    reset_clocks = rst_n ? 0 : reset_clocks + 1;
    clocks_run++;
    if ((clocks_run > 4 || reset_clocks > 2) && ^{sym, en} === 1'bx)
      fail($sformatf("unknown value on the lanes: enables %b", en));
    if (!rst_n || reset_seen) begin
      // the output register holds its reset value from the first reset edge on
      for (int lane = 0; lane < 4 && ((reset_seen && clocks_run > 4) || reset_clocks > 2); lane++) begin
        for (int slot = 0; slot < 4; slot++)
          if (code_table[sym[40 * lane + 10 * slot +: 10]][8:0] != {1'b0, D10_2})
            fail($sformatf("lane %0d: %03x in reset, expected D10.2", lane, sym[40 * lane + 10 * slot +: 10]));
        if (en[lane])
          fail($sformatf("lane %0d enabled in reset", lane));
      end
      for (int lane = 0; lane < 4; lane++)
        rd_negative[lane] = 1'b1;
      if (reset_seen)
        link_reset_event();
      enables_seen = en;
    end else begin
      logic [3:0] inverted;
      polarity_step();
      for (int lane = 0; lane < 4; lane++) begin
        inverted[lane] = en[lane] ? polarity[lane] : polarity_kept[lane];
        if (!word_fits(lane, sym[40 * lane +: 40], inverted[lane], 1'b1) &&
            word_fits(lane, sym[40 * lane +: 40], !inverted[lane], 1'b1))
          fail($sformatf("lane %0d: word %010x in the wrong polarity, expected %s", lane, sym[40 * lane +: 40],
                         polarity_names[inverted[lane]]));
        if (inverted[lane] && en[lane])
          inverted_words[expect_mode][lane]++;
        if (en[lane])
          polarity_kept[lane] = polarity[lane];
      end
      enables_seen = en;
      counting = expect_mode == MODE_STREAM && video_window;
      for (int lane = 0; lane < 4; lane++) begin
        if (en[lane] && !previous_enable[lane]) begin
          state[lane] = S_HUNT;
          lock_state[lane] = 0;
          sr_known[lane] = 1'b0;
          tps_phase[lane] = -1;
          tps_history[lane] = '0;
          msa_rows_run[lane] = 0;
          // a lane that joins a running link starts in step with lane 0
          if (lane > 0 && en[0] && previous_enable[0] && lock_state[0] == 2) begin
            lfsr[lane] = lfsr[0];
            lock_state[lane] = 2;
            state[lane] = state[0] == S_SEQ ? S_HUNT : state[0];
            after_count[lane] = after_count[0];
            msa_rows_got[lane] = 0;
          end
        end
        previous_enable[lane] = en[lane];
      end
      for (int slot = 0; slot < 4; slot++) begin
        for (int lane = 0; lane < 4; lane++) begin
`ifdef BENCH_PROBES
          sent_slot = slot;
          sent_code = sym[40 * lane + 10 * slot +: 10];
`endif
          take_symbol(lane, sym[40 * lane + 10 * slot +: 10] ^ {10{inverted[lane]}}, en[lane]);
        end
        if (line_pending) begin
          bit all_done;
          all_done = 1'b1;
          for (int lane = 0; lane < line_lanes; lane++)
            all_done &= line_done[lane];
          if (all_done)
            check_line();
        end
      end
      if (counting)
        video_clocks++;
    end
  end

endmodule
