diff --git a/rtl/brg_pkg.sv b/rtl/brg_pkg.sv
index 7c3b7ad..2d777de 100644
--- a/rtl/brg_pkg.sv
+++ b/rtl/brg_pkg.sv
@@ -2,6 +2,7 @@ package brg_pkg;
 
   // link configuration, loaded into the link domain by an apply
   typedef struct packed {
+    logic [3:0]  lane_polarity;  // bit N inverts lane N
     logic        link_enable;
     logic [1:0]  lane_code;      // 0: 1 lane, 1: 2 lanes, 2: 4 lanes
     logic [1:0]  pattern;        // 0: video, 1: TPS1, 2: TPS2, 3: idle
@@ -36,6 +37,7 @@ package brg_pkg;
 
   // symbol plan of one link clock, from the raster to the packer
   typedef struct packed {
+    logic [3:0] lane_polarity;
     logic [2:0] kind;        // CMD_* below
     logic [3:0] step;        // clock of a tail, 0 right after the BS clock
     logic       msa;         // the tail carries the MSA
diff --git a/rtl/brg_vcore.sv b/rtl/brg_vcore.sv
index 567db91..a6e5644 100644
--- a/rtl/brg_vcore.sv
+++ b/rtl/brg_vcore.sv
@@ -446,6 +446,7 @@ module brg_vcore #(
   logic [3:0][3:0]  sym_k;
   logic [3:0][3:0]  sym_scramble;
   logic [3:0][3:0]  sym_seed;
+  logic [3:0]       sym_invert;
   logic [3:0]       lane_en;
 
   tu_pack #(
@@ -472,6 +473,7 @@ module brg_vcore #(
     .sym_k         (sym_k),
     .sym_scramble  (sym_scramble),
     .sym_seed      (sym_seed),
+    .sym_invert    (sym_invert),
     .lane_en       (lane_en)
   );
 
@@ -485,6 +487,7 @@ module brg_vcore #(
     .sym_k        (sym_k[0]),
     .sym_scramble (sym_scramble[0]),
     .sym_seed     (sym_seed[0]),
+    .sym_invert   (sym_invert[0]),
     .edp_sym      (edp_sym_l0),
     .edp_en       (edp_en_l0)
   );
@@ -498,6 +501,7 @@ module brg_vcore #(
     .sym_k        (sym_k[1]),
     .sym_scramble (sym_scramble[1]),
     .sym_seed     (sym_seed[1]),
+    .sym_invert   (sym_invert[1]),
     .edp_sym      (edp_sym_l1),
     .edp_en       (edp_en_l1)
   );
@@ -511,6 +515,7 @@ module brg_vcore #(
     .sym_k        (sym_k[2]),
     .sym_scramble (sym_scramble[2]),
     .sym_seed     (sym_seed[2]),
+    .sym_invert   (sym_invert[2]),
     .edp_sym      (edp_sym_l2),
     .edp_en       (edp_en_l2)
   );
@@ -524,6 +529,7 @@ module brg_vcore #(
     .sym_k        (sym_k[3]),
     .sym_scramble (sym_scramble[3]),
     .sym_seed     (sym_seed[3]),
+    .sym_invert   (sym_invert[3]),
     .edp_sym      (edp_sym_l3),
     .edp_en       (edp_en_l3)
   );
diff --git a/rtl/lane_enc.sv b/rtl/lane_enc.sv
index d7810fc..75d4f6b 100644
--- a/rtl/lane_enc.sv
+++ b/rtl/lane_enc.sv
@@ -7,6 +7,7 @@ module lane_enc (
   input  logic [3:0]  sym_k,
   input  logic [3:0]  sym_scramble,
   input  logic [3:0]  sym_seed,
+  input  logic        sym_invert,
   output logic [39:0] edp_sym,
   output logic        edp_en
 );
@@ -139,6 +140,7 @@ module lane_enc (
   logic [31:0] l6_data;
   logic [3:0]  l6_k;
   logic        l6_en;
+  logic        l6_invert;
   logic        l6_active;
   logic        l6_clk;
 
@@ -164,15 +166,19 @@ module lane_enc (
     .gclk    (l6_clk)
   );
 
+  // the inversion holds in the clock that ends a lane, so that the idle D10.2
+  // keeps the polarity of the last word in use
   always_ff @(posedge l6_clk or negedge rst_n) begin
     if (!rst_n) begin
       l6_data <= {4{D10_2}};
       l6_k <= '0;
       l6_en <= 1'b0;
+      l6_invert <= 1'b0;
     end else begin
       l6_data <= lane_en ? scrambled : {4{D10_2}};
       l6_k <= lane_en ? sym_k : 4'd0;
       l6_en <= lane_en;
+      l6_invert <= lane_en ? sym_invert : l6_invert;
     end
   end
 
@@ -213,7 +219,7 @@ module lane_enc (
       edp_en <= 1'b0;
     end else begin
       rd <= rd_at[4];
-      edp_sym <= encoded;
+      edp_sym <= encoded ^ {40{l6_invert}};
       edp_en <= l6_en;
     end
   end
diff --git a/rtl/raster.sv b/rtl/raster.sv
index f2ba053..81772c1 100644
--- a/rtl/raster.sv
+++ b/rtl/raster.sv
@@ -492,6 +492,7 @@ module raster
   // symbol plan
   always_comb begin
     cmd_d = '0;
+    cmd_d.lane_polarity = cur.lane_polarity;
     cmd_d.lane_code = cur.lane_code;
     cmd_d.vblank = seq_vblank;
     cmd_d.no_video = seq_no_video;
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 1b585ed..de12838 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -53,7 +53,7 @@ module ring_node
 
   localparam logic [6:0] NODE_ADDRESS = 7'h2A;
   localparam logic [7:0] BLOCK_ID = 8'hB6;
-  localparam logic [7:0] MAP_VERSION = 8'h01;
+  localparam logic [7:0] MAP_VERSION = 8'h02;
   localparam logic [7:0] MISC0_RESET = 8'h20;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -61,6 +61,7 @@ module ring_node
   localparam logic [7:0] ADDR_CTRL = 8'h02;
   localparam logic [7:0] ADDR_APPLY = 8'h03;
   localparam logic [7:0] ADDR_DSI_VC = 8'h20;
+  localparam logic [7:0] ADDR_LANE_POLARITY = 8'h21;
   localparam logic [7:0] ADDR_FIRST_COUNT = 8'h28;
   localparam logic [7:0] ADDR_STATUS = 8'h30;
   localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h31;
@@ -193,6 +194,7 @@ module ring_node
         8'h1E: cfg.misc0 <= write_data;
         8'h1F: cfg.misc1 <= write_data;
         ADDR_DSI_VC: dsi_vc <= write_data[1:0];
+        ADDR_LANE_POLARITY: cfg.lane_polarity <= write_data[3:0];
         default: ;
       endcase
     end
@@ -454,6 +456,7 @@ module ring_node
       8'h1E: read_data = cfg.misc0;
       8'h1F: read_data = cfg.misc1;
       ADDR_DSI_VC: read_data = {6'd0, dsi_vc};
+      ADDR_LANE_POLARITY: read_data = {4'd0, cfg.lane_polarity};
       8'h28: read_data = count_copy[0];
       8'h29: read_data = count_copy[1];
       8'h2A: read_data = count_copy[2];
diff --git a/rtl/tu_pack.sv b/rtl/tu_pack.sv
index 869fc72..3216dd6 100644
--- a/rtl/tu_pack.sv
+++ b/rtl/tu_pack.sv
@@ -32,6 +32,7 @@ module tu_pack
   output logic [3:0][3:0]      sym_k,
   output logic [3:0][3:0]      sym_scramble,
   output logic [3:0][3:0]      sym_seed,
+  output logic [3:0]           sym_invert,
   output logic [3:0]           lane_en
 );
 
@@ -54,6 +55,7 @@ module tu_pack
 
   // symbols of one clock, and the window moves that feed them
   typedef struct packed {
+    logic [3:0] lane_polarity;
     logic [2:0] kind;
     logic [3:0] step;
     logic       msa;
@@ -225,6 +227,7 @@ module tu_pack
   assign skip_columns = (take_zero && !line_done) ? room : '0;
 
   always_comb begin
+    frame_d.lane_polarity = cmd.lane_polarity;
     frame_d.kind = cmd.kind;
     frame_d.step = cmd.step;
     frame_d.msa = cmd.msa;
@@ -632,12 +635,14 @@ module tu_pack
       sym_k <= '0;
       sym_scramble <= '0;
       sym_seed <= '0;
+      sym_invert <= '0;
       lane_en <= '0;
     end else begin
       sym_data <= out_data;
       sym_k <= out_k;
       sym_scramble <= out_scramble;
       sym_seed <= out_seed;
+      sym_invert <= frame_l5.lane_polarity;
       lane_en <= out_en;
     end
   end
