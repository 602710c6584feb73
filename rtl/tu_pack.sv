module tu_pack
  import brg_pkg::*;
#(
  parameter int STAGE_BYTES = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // plan and settings, from the raster
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_cfg_t            cfg,             // transfer unit and MSA fields
  /* verilator lint_on UNUSEDSIGNAL */
  input  link_cmd_t            cmd,
  input  logic [17:0]          line_syms,
  output logic                 underflow,

  // reads, to rb_read
  output logic                 line_start,
  output logic                 line_use,
  output logic [2:0]           read_columns,
  output logic [2:0]           skip_columns,
  input  logic [2:0]           ready_columns,
  input  logic                 ready_end,
  input  logic                 line_done,
  input  logic [255:0]         cap_data,
  input  logic [3:0]           cap_bank,
  input  logic [1:0]           cap_first,

  // lane encoders, lane N in [N]
  output logic [3:0][31:0]     sym_data,
  output logic [3:0][3:0]      sym_k,
  output logic [3:0][3:0]      sym_scramble,
  output logic [3:0][3:0]      sym_seed,
  output logic [3:0]           sym_invert,
  output logic [3:0]           lane_en
);

  localparam int WINDOW = STAGE_BYTES;
  localparam int VIEW = WINDOW + 24;

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_2 = 8'h5C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K23_7 = 8'hF7;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K30_7 = 8'hFE;
  localparam logic [7:0] D10_2 = 8'h4A;
  localparam logic [7:0] D11_6 = 8'hCB;

  // symbols of one clock, and the window moves that feed them
  typedef struct packed {
    logic [3:0] lane_polarity;
    logic [2:0] kind;
    logic [3:0] step;
    logic       msa;
    logic       vblank;
    logic       no_video;
    logic [1:0] lane_code;
    logic [3:0] slot_data;
    logic [3:0] slot_fs;
    logic [3:0] slot_fe;
  } frame_t;

  // the plan of one clock, held two clocks so that the reads see the next two
  typedef struct packed {
    frame_t     frame;
    logic       row_start;
    logic       row_use;
    logic [1:0] phase;
    logic [2:0] shift;
    logic [5:0] consume;
    logic [5:0] need;
  } plan_t;

  typedef struct packed {
    logic       word;
    logic       zero;
    logic [5:0] level;
    logic [1:0] phase;
    logic [2:0] shift;
  } move_t;

  frame_t             frame_d;
  plan_t              plan_d;
  plan_t              plan_s1;
  plan_t              plan_s2;
  frame_t             frame_l1;
  frame_t             frame_l2;
  frame_t             frame_l3;
  frame_t             frame_l4;
  frame_t             frame_l5;
  move_t              move_d;
  move_t              move_l1;
  move_t              move_l2;
  move_t              move_l3;
  logic               word_l4;
  logic [1:0]         phase_l4;
  logic [2:0]         shift_l4;
  logic [3:0][8:0][7:0] msa_row;

  logic [5:0]         level;
  logic [1:0]         phase;
  logic [3:0]         tu_clk;
  logic [6:0]         tu_len;
  logic [9:0]         frac;
  logic [6:0]         tu_next;
  logic [17:0]        rem;

  logic               is_data;
  logic [3:0]         slot_data;
  logic [3:0]         slot_fs;
  logic [3:0]         slot_fe;
  logic [2:0]         count;
  logic [2:0]         sum;
  logic [1:0]         groups;
  logic [1:0]         phase_next;
  logic [4:0]         group_bytes;
  logic [5:0]         consume;
  logic [5:0]         need;
  logic [2:0]         last;
  logic [2:0]         shift;
  logic signed [8:0]  lack_own;
  logic signed [8:0]  lack_next;
  logic signed [8:0]  lack_far;
  logic signed [8:0]  lack;
  logic [2:0]         room;
  logic [2:0]         real_columns;
  logic [6:0]         fill;
  logic               pad;
  logic [6:0]         span;
  logic               short;
  logic               take_real;
  logic               take_zero;
  logic [2:0]         take_columns;
  logic [17:0]        rem_eff;
  logic [18:0]        tu_diff;
  logic [10:0]        frac_sum;
  logic               underflow_q;

  logic               pad_l3;
  logic [2:0]         live_l3;
  logic [15:0][7:0]   word_in;
  logic [3:0]         rot_amount;
  logic [15:0][7:0]   rot_d;
  logic [15:0][7:0]   rot;
  logic               rot_clk;
  logic [WINDOW-1:0]  mask_d;
  logic [WINDOW-1:0]  mask;
  logic [VIEW-1:0][7:0]   view;
  logic [WINDOW-1:0][7:0] win_d;
  logic [WINDOW-1:0][7:0] win;
  logic               win_clk;
  logic [3:0][3:0][7:0]   dat_d;
  logic [3:0][3:0][7:0]   dat;

  logic [2:0]         tps_cnt;
  logic [8:0]         bs_cnt;
  logic [3:0][31:0]   out_data;
  logic [3:0][3:0]    out_k;
  logic [3:0][3:0]    out_scramble;
  logic [3:0][3:0]    out_seed;
  logic [3:0]         out_en;

  // transfer unit slots of this clock
  assign is_data = (cmd.kind == CMD_DATA);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_data[j] = is_data && ({1'b0, tu_clk, 2'(j)} < tu_len);
      slot_fs[j] = is_data && ({1'b0, tu_clk, 2'(j)} == tu_len) && (tu_len != 7'd63);
      slot_fe[j] = is_data && (j == 3) && (tu_clk == 4'd15) && (tu_len != 7'd64);
    end
  end

  always_comb begin
    if (slot_data[3]) begin
      count = 3'd4;
    end else if (slot_data[2]) begin
      count = 3'd3;
    end else if (slot_data[1]) begin
      count = 3'd2;
    end else if (slot_data[0]) begin
      count = 3'd1;
    end else begin
      count = 3'd0;
    end
  end

  // window level, four columns at most a clock
  always_comb begin
    case (cmd.lane_code)
      2'd0:    group_bytes = 5'd3;
      2'd1:    group_bytes = 5'd6;
      default: group_bytes = 5'd12;
    endcase
    sum = {1'b0, phase} + count;
    last = sum - 3'd1;
    if (sum >= 3'd6) begin
      groups = 2'd2;
    end else if (sum >= 3'd3) begin
      groups = 2'd1;
    end else begin
      groups = 2'd0;
    end
    phase_next = 2'(sum - 3'd3 * {1'b0, groups});
    consume = 6'(group_bytes * groups);
    if (count == '0) begin
      need = '0;
    end else if (last >= 3'd3) begin
      need = 6'({group_bytes, 1'b0} - 5'd2 + 5'(last - 3'd3));
    end else begin
      need = 6'(group_bytes - 5'd2 + 5'(last));
    end
    shift = 3'd0;
    if (groups != '0) begin
      case (cmd.lane_code)
        2'd0:    shift = (groups == 2'd2) ? 3'd2 : 3'd1;
        2'd1:    shift = (groups == 2'd2) ? 3'd3 : 3'd2;
        default: shift = (groups == 2'd2) ? 3'd4 : 3'd3;
      endcase
    end
  end

  always_comb begin
    frame_d.lane_polarity = cmd.lane_polarity;
    frame_d.kind = cmd.kind;
    frame_d.step = cmd.step;
    frame_d.msa = cmd.msa;
    frame_d.vblank = cmd.vblank;
    frame_d.no_video = cmd.no_video;
    frame_d.lane_code = cmd.lane_code;
    frame_d.slot_data = slot_data;
    frame_d.slot_fs = slot_fs;
    frame_d.slot_fe = slot_fe;
    plan_d.frame = frame_d;
    plan_d.row_start = cmd.row_start;
    plan_d.row_use = cmd.row_use;
    plan_d.phase = phase;
    plan_d.shift = shift;
    plan_d.consume = consume;
    plan_d.need = need;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_s1 <= '0;
      plan_s2 <= '0;
    end else begin
      plan_s1 <= plan_d;
      plan_s2 <= plan_s1;
    end
  end

  // columns read for the plan of two clocks back: the least that keeps its own symbols
  // supplied and, with 16 bytes a clock after it, those of the next two plans
  assign lack_own = $signed({3'b0, plan_s2.need}) - $signed({3'b0, level});
  assign lack_next = $signed({3'b0, plan_s2.consume}) + $signed({3'b0, plan_s1.need}) - $signed(9'd16) - $signed({3'b0, level});
  assign lack_far = $signed({3'b0, plan_s2.consume}) + $signed({3'b0, plan_s1.consume}) - $signed(9'd32) - $signed({3'b0, level})
                    + $signed({3'b0, need});

  always_comb begin
    lack = lack_own;
    if (lack_next > lack) begin
      lack = lack_next;
    end
    if (lack_far > lack) begin
      lack = lack_far;
    end
    if (lack <= 0) begin
      room = '0;
    end else if (lack > 9'sd12) begin
      room = 3'd4;
    end else begin
      room = 3'((lack + 9'sd3) >>> 2);
    end
  end

  assign real_columns = (ready_columns < room) ? ready_columns : room;
  assign fill = {1'b0, level} + {2'b0, real_columns, 2'b0};

  // a shortfall is passed as zero columns that the buffer skips, and the last columns
  // of a line come with zero columns for the padding bytes behind them
  assign pad = ready_end && (real_columns == ready_columns) && (fill < {1'b0, plan_s2.need});
  assign span = pad ? ({1'b0, level} + {2'b0, room, 2'b0}) : fill;
  assign short = (span < {1'b0, plan_s2.need});
  assign take_real = !plan_s2.row_start && !short && (real_columns != '0);
  assign take_zero = !plan_s2.row_start && short;
  assign take_columns = take_real ? (pad ? room : real_columns) : (take_zero ? room : '0);

  assign line_start = plan_s2.row_start;
  assign line_use = plan_s2.row_use;
  assign read_columns = take_real ? real_columns : '0;
  assign skip_columns = (take_zero && !line_done) ? room : '0;

  always_comb begin
    move_d.word = (take_columns != '0);
    move_d.zero = take_zero;
    move_d.level = level;
    move_d.phase = plan_s2.phase;
    move_d.shift = plan_s2.shift;
  end

  // transfer unit lengths
  assign rem_eff = cmd.row_start ? line_syms : rem;
  assign tu_diff = {1'b0, rem_eff} - {12'b0, tu_next};
  assign frac_sum = {1'b0, frac} + {1'b0, cfg.tu_valid[9:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      phase <= '0;
      tu_clk <= '0;
      tu_len <= '0;
      frac <= '0;
      tu_next <= '0;
      rem <= '0;
      underflow_q <= 1'b0;
    end else begin
      underflow_q <= take_zero && !line_done;

      if (plan_s2.row_start) begin
        level <= '0;
      end else begin
        level <= level + {1'b0, take_columns, 2'b0} - plan_s2.consume;
      end

      if (cmd.row_start) begin
        phase <= '0;
        rem <= line_syms;
      end else begin
        phase <= phase_next;
      end

      if (cmd.kind == CMD_BE) begin
        tu_clk <= '0;
        tu_len <= tu_diff[18] ? rem_eff[6:0] : tu_next;
        rem <= tu_diff[18] ? '0 : tu_diff[17:0];
      end else if (is_data) begin
        tu_clk <= tu_clk + 4'd1;
        if (tu_clk == 4'd14) begin
          tu_next <= {1'b0, cfg.tu_valid[15:10]} + {6'b0, frac_sum[10]};
          frac <= frac_sum[9:0];
        end
        if (tu_clk == 4'd15) begin
          tu_len <= tu_diff[18] ? rem_eff[6:0] : tu_next;
          rem <= tu_diff[18] ? '0 : tu_diff[17:0];
        end
      end else begin
        tu_clk <= '0;
        tu_next <= {1'b0, cfg.tu_valid[15:10]};
        frac <= cfg.tu_valid[9:0];
      end
    end
  end

  assign underflow = underflow_q;

  // plan through L1 to L5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_l1 <= '0;
      frame_l2 <= '0;
      frame_l3 <= '0;
      frame_l4 <= '0;
      frame_l5 <= '0;
      move_l1 <= '0;
      move_l2 <= '0;
      move_l3 <= '0;
      word_l4 <= 1'b0;
      phase_l4 <= '0;
      shift_l4 <= '0;
    end else begin
      frame_l1 <= plan_s2.frame;
      frame_l2 <= frame_l1;
      frame_l3 <= frame_l2;
      frame_l4 <= frame_l3;
      frame_l5 <= frame_l4;
      move_l1 <= move_d;
      move_l2 <= move_l1;
      move_l3 <= move_l2;
      word_l4 <= move_l3.word;
      phase_l4 <= move_l3.phase;
      shift_l4 <= move_l3.shift;
    end
  end

  // line end padding through L1 to L3
  logic [2:0]      pad_pipe;
  logic [2:0][2:0] live_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_pipe <= '0;
      live_pipe <= '0;
    end else begin
      pad_pipe <= {pad_pipe[1:0], take_real && pad};
      live_pipe <= {live_pipe[1:0], real_columns};
    end
  end

  assign pad_l3 = pad_pipe[2];
  assign live_l3 = live_pipe[2];

  // L3 bank select and byte rotator, columns behind the last read column of a padded line end are zero
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (move_l3.zero || (pad_l3 && ({1'b0, 2'(i / 4) - cap_first} >= live_l3))) begin
        word_in[i] = '0;
      end else if (cap_bank[i / 4]) begin
        word_in[i] = cap_data[128 + 8*i +: 8];
      end else begin
        word_in[i] = cap_data[8*i +: 8];
      end
    end
  end

  // the first read column lands at the window level
  assign rot_amount = move_l3.level[3:0] - {cap_first, 2'b00};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rot_d[i] = word_in[4'(i) - rot_amount];
    end
    for (int p = 0; p < WINDOW; p++) begin
      mask_d[p] = (p < int'(move_l3.level));
    end
  end

  icg u_rot_gate (
    .clk     (clk),
    .en      (move_l3.word),
    .test_en (scan_en),
    .gclk    (rot_clk)
  );

  always_ff @(posedge rot_clk or negedge rst_n) begin
    if (!rst_n) begin
      rot <= '0;
    end else begin
      rot <= rot_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else begin
      mask <= mask_d;
    end
  end

  // L4 view of window and arriving word
  always_comb begin
    for (int p = 0; p < VIEW; p++) begin
      if ((p < WINDOW) && mask[p % WINDOW]) begin
        view[p] = win[p % WINDOW];
      end else begin
        view[p] = rot[p % 16];
      end
    end
  end

  // lane mapper, pixel i on lane i mod L
  always_comb begin
    dat_d = '0;
    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < 4; j++) begin
        for (int p = 0; p < 3; p++) begin
          if (phase_l4 == 2'(p)) begin
            case (frame_l4.lane_code)
              2'd0: begin
                if (l == 0) begin
                  dat_d[l][j] = view[((p + j) / 3) * 3 + (p + j) % 3];
                end
              end
              2'd1: begin
                if (l < 2) begin
                  dat_d[l][j] = view[((p + j) / 3) * 6 + 3 * l + (p + j) % 3];
                end
              end
              default: begin
                dat_d[l][j] = view[((p + j) / 3) * 12 + 3 * l + (p + j) % 3];
              end
            endcase
          end
        end
      end
    end
  end

  // window keeps the bytes past the consumed groups
  always_comb begin
    for (int q = 0; q < WINDOW; q++) begin
      case (shift_l4)
        3'd1:    win_d[q] = view[q + 3];
        3'd2:    win_d[q] = view[q + 6];
        3'd3:    win_d[q] = view[q + 12];
        3'd4:    win_d[q] = view[q + 24];
        default: win_d[q] = view[q];
      endcase
    end
  end

  icg u_win_gate (
    .clk     (clk),
    .en      (word_l4 || (shift_l4 != '0)),
    .test_en (scan_en),
    .gclk    (win_clk)
  );

  always_ff @(posedge win_clk or negedge rst_n) begin
    if (!rst_n) begin
      win <= '0;
    end else begin
      win <= win_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dat <= '0;
    end else begin
      dat <= dat_d;
    end
  end

  // L5 framer
  // MSA rows, three Mvid bytes and six of their own
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      msa_row[r][0] = cfg.mvid[23:16];
      msa_row[r][1] = cfg.mvid[15:8];
      msa_row[r][2] = cfg.mvid[7:0];
    end
    msa_row[0][3] = cfg.h_total[15:8];
    msa_row[0][4] = cfg.h_total[7:0];
    msa_row[0][5] = cfg.v_total[15:8];
    msa_row[0][6] = cfg.v_total[7:0];
    msa_row[0][7] = cfg.h_sync[15:8];
    msa_row[0][8] = cfg.h_sync[7:0];
    msa_row[1][3] = cfg.h_start[15:8];
    msa_row[1][4] = cfg.h_start[7:0];
    msa_row[1][5] = cfg.v_start[15:8];
    msa_row[1][6] = cfg.v_start[7:0];
    msa_row[1][7] = cfg.v_sync[15:8];
    msa_row[1][8] = cfg.v_sync[7:0];
    msa_row[2][3] = cfg.h_active[15:8];
    msa_row[2][4] = cfg.h_active[7:0];
    msa_row[2][5] = cfg.v_active[15:8];
    msa_row[2][6] = cfg.v_active[7:0];
    msa_row[2][7] = 8'h00;
    msa_row[2][8] = 8'h00;
    msa_row[3][3] = cfg.nvid[23:16];
    msa_row[3][4] = cfg.nvid[15:8];
    msa_row[3][5] = cfg.nvid[7:0];
    msa_row[3][6] = cfg.misc0;
    msa_row[3][7] = cfg.misc1;
    msa_row[3][8] = 8'h00;
  end


  always_comb begin
    out_data = {16{D10_2}};
    out_k = '0;
    out_scramble = '0;
    out_seed = '0;
    out_en = '0;
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 3; c++) begin
        if ((frame_l5.lane_code == 2'(c)) || ((c == 2) && (frame_l5.lane_code == 2'd3))) begin
          out_en[l] = (frame_l5.kind != CMD_OFF) && (l < (1 << c));
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (out_en[l]) begin
          case (frame_l5.kind)
            CMD_TPS2: begin
              case ((4 * int'(tps_cnt) + j) % 10)
                0, 2: begin
                  out_data[l][8*j +: 8] = K28_5;
                  out_k[l][j] = 1'b1;
                end
                1, 3: out_data[l][8*j +: 8] = D11_6;
                default: out_data[l][8*j +: 8] = D10_2;
              endcase
            end
            CMD_BS: begin
              out_k[l][j] = 1'b1;
              if ((j == 0) || (j == 3)) begin
                out_data[l][8*j +: 8] = (bs_cnt == '0) ? K28_0 : K28_5;
              end else begin
                out_data[l][8*j +: 8] = K30_7;
              end
              if (j == 3) begin
                out_seed[l][j] = (bs_cnt == '0);
              end
            end
            CMD_BE: begin
              out_k[l][j] = 1'b1;
              if ((j == 0) || (j == 3)) begin
                out_data[l][8*j +: 8] = K27_7;
              end else begin
                out_data[l][8*j +: 8] = K30_7;
              end
            end
            CMD_TAIL: begin
              out_data[l][8*j +: 8] = 8'h00;
              out_scramble[l][j] = 1'b1;
              for (int s = 0; s < 13; s++) begin
                if (frame_l5.step == 4'(s)) begin
                  if (4 * s + j == 0) begin
                    out_data[l][8*j +: 8] = {4'b0, frame_l5.no_video, 2'b0, frame_l5.vblank};
                  end else if (4 * s + j == 1) begin
                    out_data[l][8*j +: 8] = cfg.mvid[7:0];
                  end else if ((4 * s + j >= 3) && frame_l5.msa) begin
                    for (int c = 0; c < 3; c++) begin
                      if (((frame_l5.lane_code == 2'(c)) || ((c == 2) && (frame_l5.lane_code == 2'd3))) && ((4 * s + j - 3) / 12 < (4 >> c)) && (l < (1 << c))) begin
                        if ((4 * s + j - 3) % 12 < 2) begin
                          out_data[l][8*j +: 8] = K28_2;
                          out_k[l][j] = 1'b1;
                          out_scramble[l][j] = 1'b0;
                        end else if ((4 * s + j - 3) % 12 == 11) begin
                          out_data[l][8*j +: 8] = K29_7;
                          out_k[l][j] = 1'b1;
                          out_scramble[l][j] = 1'b0;
                        end else begin
                          out_data[l][8*j +: 8] = msa_row[l + (1 << c) * ((4 * s + j - 3) / 12)][(4 * s + j - 3) % 12 - 2];
                        end
                      end
                    end
                  end
                end
              end
            end
            CMD_DATA: begin
              if (frame_l5.slot_data[j]) begin
                out_data[l][8*j +: 8] = dat[l][j];
                out_scramble[l][j] = 1'b1;
              end else if (frame_l5.slot_fs[j]) begin
                out_data[l][8*j +: 8] = K30_7;
                out_k[l][j] = 1'b1;
              end else if (frame_l5.slot_fe[j]) begin
                out_data[l][8*j +: 8] = K23_7;
                out_k[l][j] = 1'b1;
              end else begin
                out_data[l][8*j +: 8] = 8'h00;
                out_scramble[l][j] = 1'b1;
              end
            end
            CMD_BLANK: begin
              out_data[l][8*j +: 8] = 8'h00;
              out_scramble[l][j] = 1'b1;
            end
            default: out_data[l][8*j +: 8] = D10_2;
          endcase
        end
      end
    end
  end

  // TPS2 position and SR cadence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tps_cnt <= '0;
      bs_cnt <= '0;
    end else begin
      if ((frame_l5.kind == CMD_TPS2) && (tps_cnt != 3'd4)) begin
        tps_cnt <= tps_cnt + 3'd1;
      end else begin
        tps_cnt <= '0;
      end
      if ((frame_l5.kind == CMD_OFF) || (frame_l5.kind == CMD_TPS1) || (frame_l5.kind == CMD_TPS2)) begin
        bs_cnt <= '0;
      end else if (frame_l5.kind == CMD_BS) begin
        bs_cnt <= bs_cnt + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data <= {16{D10_2}};
      sym_k <= '0;
      sym_scramble <= '0;
      sym_seed <= '0;
      sym_invert <= '0;
      lane_en <= '0;
    end else begin
      sym_data <= out_data;
      sym_k <= out_k;
      sym_scramble <= out_scramble;
      sym_seed <= out_seed;
      sym_invert <= frame_l5.lane_polarity;
      lane_en <= out_en;
    end
  end

endmodule
