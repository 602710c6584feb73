package brg_pkg;

  // link configuration, loaded into the link domain by an apply
  typedef struct packed {
    logic [3:0]  lane_polarity;  // bit N inverts lane N
    logic        link_enable;
    logic [1:0]  lane_code;      // 0: 1 lane, 1: 2 lanes, 2: 4 lanes
    logic [1:0]  pattern;        // 0: video, 1: TPS1, 2: TPS2, 3: idle
    logic [15:0] h_total;
    logic [15:0] h_start;
    logic [15:0] h_active;
    logic [15:0] h_sync;         // [15] polarity, [14:0] width
    logic [15:0] v_total;
    logic [15:0] v_start;
    logic [15:0] v_active;
    logic [15:0] v_sync;         // [15] polarity, [14:0] width
    logic [23:0] mvid;
    logic [23:0] nvid;
    logic [12:0] watermark;      // bytes
    logic [15:0] tu_valid;       // symbols per TU per lane, 6.10 fixed point
    logic [7:0]  misc0;
    logic [7:0]  misc1;
  } link_cfg_t;

  // dsi configuration, loaded into the dsi domain by an apply
  typedef struct packed {
    logic        dsi_enable;
    logic [1:0]  vc;
  } dsi_cfg_t;

  // start record of one line, written on dsi_byteclk, read on lclk
  typedef struct packed {
    logic        frame;          // frame parity, toggles at every VSS
    logic [10:0] line;           // sync events since VSS, VSS line is 0
    logic [9:0]  addr;           // word pointer of the first word
  } line_rec_t;

  // memory test results, sent from the link side to the ring side
  typedef struct packed {
    logic        tag;            // tag of the last start taken
    logic        aborted;
    logic        refused;
    logic        fail;
    logic        done;
    logic        busy;
    logic [7:0]  reason;
    logic [7:0]  fail_map;       // bit N: macro N failed
    logic [6:0]  first;          // [2:0] macro, [3] background, [6:4] element
    logic [7:0]  first_addr;
    logic [31:0] first_bits;
  } mbist_result_t;

  // symbol plan of one link clock, from the raster to the packer
  typedef struct packed {
    logic [3:0] lane_polarity;
    logic [2:0] kind;        // CMD_* below
    logic [3:0] step;        // clock of a tail, 0 right after the BS clock
    logic       msa;         // the tail carries the MSA
    logic       vblank;      // VB-ID bit 0
    logic       no_video;    // VB-ID bit 3
    logic       row_start;   // an active row begins: window and read address restart
    logic       row_use;     // the row has a line record
    logic [1:0] lane_code;   // lane count of this clock
  } link_cmd_t;

  localparam logic [2:0] CMD_OFF   = 3'd0;  // link disabled, D10.2 with lanes off
  localparam logic [2:0] CMD_TPS1  = 3'd1;
  localparam logic [2:0] CMD_TPS2  = 3'd2;
  localparam logic [2:0] CMD_BLANK = 3'd3;  // scrambled 0x00
  localparam logic [2:0] CMD_BS    = 3'd4;  // BS BF BF BS, or SR BF BF SR
  localparam logic [2:0] CMD_TAIL  = 3'd5;  // VB-ID, Mvid, Maud, MSA rows
  localparam logic [2:0] CMD_BE    = 3'd6;  // BE BF BF BE
  localparam logic [2:0] CMD_DATA  = 3'd7;  // transfer units

endpackage
