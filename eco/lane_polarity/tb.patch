--- a/design.json
+++ b/design.json
@@ -43,8 +43,8 @@
     "seconds": 14,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=wuxga2", "+test=one_lane", "+test=errors", "+test=flow",
-                 "+test=ppm", "+test=linkup", "+test=rst_dsi", "+test=rst_link", "+test=rst_ring", "+test=fill",
-                 "+test=window"]
+                 "+test=ppm +then=fill", "+test=linkup", "+test=rst_dsi", "+test=rst_link", "+test=rst_ring",
+                 "+test=window", "+test=polarity"]
   },
   "spec": "doc/interface.rst",
   "model": "model/brg_model.py",
--- a/model/brg_model.py
+++ b/model/brg_model.py
@@ -315,6 +315,7 @@
     link_enable: int = 1
     dsi_enable: int = 1
     vc: int = 0
+    lane_polarity: int = 0
 
     def lane_code(self):
         return {1: 0, 2: 1, 4: 2}[self.lanes]
@@ -347,6 +348,7 @@
         image[0x1E] = self.misc0
         image[0x1F] = self.misc1
         image[0x20] = self.vc
+        image[0x21] = self.lane_polarity & 0x0F
         return image
 
     def pixel_rate(self):
@@ -865,6 +867,9 @@
                     item = self.queues[lane].pop(0) if self.queues[lane] else LinkSymbol(0, 0x00)
                     code = encoder.symbol(item.k, item.byte, item.scramble, item.seed_after)
                 word |= code << (10 * slot)
+            # a lane in use is sent in its polarity; the others were never in use
+            if lane < self.config.lanes and (self.config.lane_polarity >> lane) & 1:
+                word ^= (1 << 40) - 1
             words.append(word)
         enables = [int(lane < self.config.lanes) for lane in range(4)]
         return words, enables
@@ -881,8 +886,9 @@
 class LinkDecoder:
     """Decodes per-lane 40-bit words into control events and lines."""
 
-    def __init__(self, lanes):
+    def __init__(self, lanes, polarity=0):
         self.lanes = lanes
+        self.polarity = polarity
         self.table = decode_table()
         self.disparity = [-1] * 4
         self.scramblers = [Scrambler() for _ in range(4)]
@@ -899,6 +905,8 @@
         self.previous = [[] for _ in range(4)]
 
     def symbols(self, lane, word):
+        if (self.polarity >> lane) & 1:
+            word ^= (1 << 40) - 1
         for slot in range(4):
             code = (word >> (10 * slot)) & 0x3FF
             entry = self.table[code]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -146,6 +146,31 @@
             self.assertEqual(model.join_lanes(line.lane_data, config.lanes, config.h_active),
                              gen_cases.line_bytes(rows, frame, row, config.h_active))
 
+    def test_lane_polarity(self):
+        # inverted lanes decode with their polarity undone, and the running
+        # disparity holds on the upright symbols only
+        rows = gen_cases.image_rows()
+        config = dict(gen_cases.configurations())["monitor_l4"][0]
+        config.lane_polarity = 0b0101
+        self.assertEqual(config.registers()[0x21], 0x05)
+
+        def stream():
+            transmitter = model.LinkTransmitter(
+                config, lambda frame, row: gen_cases.line_bytes(rows, frame, row, config.h_active), 1)
+            return list(transmitter.run())
+
+        upright = model.LinkDecoder(config.lanes, polarity=0b0101)
+        plain = model.LinkDecoder(config.lanes)
+        for words, enables in stream():
+            upright.feed(words, enables)
+            plain.feed(words, enables)
+        self.assertEqual(upright.errors, [])
+        self.assertEqual(len(upright.lines), config.v_active)
+        self.assertEqual({lane for lane, _ in plain.errors}, {0, 2})
+        for row, line in enumerate(upright.lines):
+            self.assertEqual(model.join_lanes(line.lane_data, config.lanes, config.h_active),
+                             gen_cases.line_bytes(rows, 0, row, config.h_active))
+
     def test_configurations_fit(self):
         for name, (config, line_clocks) in gen_cases.configurations():
             self.assertGreaterEqual(model.line_slack(config), 8, name)
--- a/tb/brg_vcore_tb.sv
+++ b/tb/brg_vcore_tb.sv
@@ -14,6 +14,8 @@
   localparam int CFG_FOUR_ALT = 5;
   localparam int CFG_SLOW_RASTER = 6;
   localparam int CFG_FAST_READ = 7;
+  localparam int CFG_SMALL_L2 = 9;
+  localparam int CFG_SMALL_L4 = 10;
   localparam int CFG_FILL = 11;
   localparam int CFG_POLARITY = 12;
   localparam int CFG_TWO_LANE_CATCH = 13;
@@ -52,6 +54,7 @@
   localparam logic [7:0] REG_CTRL = 8'h02;
   localparam logic [7:0] REG_APPLY = 8'h03;
   localparam logic [7:0] REG_MISC0 = 8'h1E;
+  localparam logic [7:0] REG_LANE_POLARITY = 8'h21;
   localparam logic [7:0] REG_ECC_SINGLE = 8'h28;
   localparam logic [7:0] REG_ECC_DOUBLE = 8'h29;
   localparam logic [7:0] REG_CRC_ERROR = 8'h2A;
@@ -64,6 +67,7 @@
   localparam logic [7:0] REG_STATE = 8'h32;
 
   string   test_name = "workload";
+  string   then_name = "";
   int      seed = 1;
   real     lclk_period = 7.407;
   real     dsi_period = 13.333;
@@ -679,7 +683,7 @@
     if (value != 8'hB6)
       fail($sformatf("ID reads %02x", value));
     ring_read(REG_VERSION, value);
-    if (value != 8'h01)
+    if (value != 8'h02)
       fail($sformatf("VERSION reads %02x", value));
     write_settings(cfg, ctrl_of(cfg, 0, 1'b1, 1'b1));
     monitor.cfg_now = cfg;
@@ -1169,12 +1173,25 @@
     check_counters(1'b1);
   endtask
 
-  // four lanes at the highest fill: TU valid counts near 64
+  // four lanes at the highest fill: TU valid counts near 64. After another
+  // run in the same simulation the settings change while the raster holds.
   task automatic run_fill();
-    bring_up(CFG_FILL);
+    int rows_before = monitor.rows_checked;
+    if (monitor.frames_seen == 0)
+      bring_up(CFG_FILL);
+    else begin
+      random_skew = 1'b0;
+      lane_skew = '{0, 0, 0, 0};
+      lane_lead = '{0, 0, 0, 0};
+      dsi_period = 13.333;
+      write_settings(CFG_FILL, ctrl_of(CFG_FILL, 0, 1'b1, 1'b1));
+      monitor.cfg_next = CFG_FILL;
+      monitor.first_frame_free = 1'b0;
+      apply_settings(1'b1);
+    end
     for (int frame = 0; frame < 6; frame++)
       host_frame(CFG_FILL);
-    wait_rows(6, 200_000.0);
+    wait_rows(rows_before + 6, 200_000.0);
     check_counters(1'b1);
   endtask
 
@@ -1467,6 +1484,281 @@
     expect_register(REG_APPLY, 0, 0, "APPLY at the end");
   endtask
 
+  // lane polarity: each change is written ahead of its apply, and the monitor
+  // is told where the link side must load it
+  int  polarity_lanes = 1;
+  int  polarity_pattern = 0;
+  bit  polarity_host_stop = 1'b0;
+
+  function automatic int link_ctrl(int lanes, int pattern, bit link_enable);
+    int code = lanes == 1 ? 0 : (lanes == 2 ? 1 : 2);
+    return int'(link_enable) | (code << 1) | (pattern << 3) | (pattern == 0 ? 8'h20 : 8'h00);
+  endfunction
+
+  task automatic polarity_expect(logic [3:0] value, int load, bit with_enables);
+    monitor.polarity_next = value;
+    monitor.polarity_with_enables = with_enables;
+    monitor.polarity_due = 1'b0;
+    monitor.polarity_load = load;
+  endtask
+
+  // a change while the link trains or idles loads at once: in the word where
+  // the lane enables change with it, or else in the first word that fits it
+  task automatic polarity_at_once(int lanes, logic [3:0] value);
+    bit with_enables = lanes != polarity_lanes;
+    ring_write(REG_CTRL, 8'(link_ctrl(lanes, polarity_pattern, 1'b1)));
+    ring_write(REG_LANE_POLARITY, {4'h0, value});
+    #(600);
+    polarity_expect(value, monitor.LOAD_AT_ONCE, with_enables);
+    apply_settings(1'b1);
+    polarity_lanes = lanes;
+    #(400);
+    if (monitor.polarity_load != monitor.LOAD_NONE)
+      fail($sformatf("polarity %b on %0d lanes never reached the lanes", value, lanes));
+    monitor.polarity_load = monitor.LOAD_NONE;
+    for (int lane = 0; lane < 4; lane++)
+      monitor.last_idle_bs[lane] = -1;
+  endtask
+
+  // a change of pattern alone, with the monitor off while it loads
+  task automatic polarity_pattern_change(int pattern, int mode);
+    monitor.set_mode(monitor.MODE_OFF);
+    polarity_pattern = pattern;
+    ring_write(REG_CTRL, 8'(link_ctrl(polarity_lanes, pattern, 1'b1)));
+    apply_settings(1'b1);
+    #(200);
+    monitor.set_mode(mode);
+  endtask
+
+  task automatic wait_frame_start(realtime limit);
+    int      frames = monitor.frames_seen;
+    realtime start = $realtime;
+    while (monitor.frames_seen == frames && $realtime - start < limit)
+      @(posedge lclk);
+    if (monitor.frames_seen == frames)
+      fail("no frame start on the link");
+  endtask
+
+  // a change while video runs loads at the BS that ends the last active line;
+  // APPLY is written at the first active line, and LANE_POLARITY is written
+  // again while the link copy waits, which must not change what loads
+  task automatic polarity_in_video(int cfg, logic [3:0] value, logic [3:0] disturb);
+    logic [7:0] apply;
+    bit         with_enables = cfg != monitor.cfg_now;
+    int         rows = monitor.rows_exact;
+    ring_write(REG_CTRL, 8'(ctrl_of(cfg, 0, 1'b1, 1'b1)));
+    ring_write(8'h1C, 8'(cfg_byte(cfg, 8'h1C)));
+    ring_write(8'h1D, 8'(cfg_byte(cfg, 8'h1D)));
+    ring_write(REG_LANE_POLARITY, {4'h0, value});
+    wait_frame_start(100_000.0);
+    if (with_enables)
+      monitor.cfg_next = cfg;
+    polarity_expect(value, monitor.LOAD_VIDEO, with_enables);
+    ring_write(REG_APPLY, 8'h01);
+    applies++;
+    ring_write(REG_LANE_POLARITY, {4'h0, disturb});
+    ring_read(REG_APPLY, apply);
+    if (apply[1] !== 1'b1)
+      fail($sformatf("APPLY reads %02x before the load point, expected the link copy waiting", apply));
+    wait_apply(1'b1);
+    if (monitor.polarity_load != monitor.LOAD_NONE)
+      fail($sformatf("polarity %b: APPLY bit 1 fell before the load point", value));
+    wait_frame_start(100_000.0);
+    if (monitor.polarity != value)
+      fail($sformatf("polarity %b not loaded at the first load point", value));
+    wait_rows(monitor.rows_checked + 2, 100_000.0);
+    if (monitor.rows_exact < rows + 2)
+      fail($sformatf("%0d exact rows in polarity %b", monitor.rows_exact - rows, value));
+    polarity_lanes = cfg == CFG_SMALL_L2 ? 2 : 4;
+  endtask
+
+  task automatic run_polarity();
+    logic [7:0] value;
+    logic [7:0] result [4];
+    int         received;
+    logic [7:0] writes [5] = '{8'hFF, 8'hA5, 8'h5A, 8'h30, 8'h00};
+    longint     words [5][4];
+
+    // register
+    repeat (4) @(posedge rclk);
+    expect_register(REG_VERSION, 2, 2, "VERSION");
+    expect_register(REG_LANE_POLARITY, 0, 0, "LANE_POLARITY after reset");
+    foreach (writes[index]) begin
+      ring_write(REG_LANE_POLARITY, writes[index]);
+      expect_register(REG_LANE_POLARITY, writes[index] & 8'h0F, writes[index] & 8'h0F,
+                      $sformatf("LANE_POLARITY after a write of %02x", writes[index]));
+    end
+    ring_write(REG_LANE_POLARITY, 8'hFF);
+    expect_register(8'h20, 0, 0, "DSI_VC beside LANE_POLARITY");
+    expect_register(8'h22, 0, 0, "unused 22 beside LANE_POLARITY");
+
+    // written but not applied, and applied with the link disabled: the lanes
+    // stay upright until they are in use
+    write_settings(CFG_SMALL_L4, 0);
+    monitor.set_mode(monitor.MODE_DISABLED);
+    #(2000);
+    polarity_expect(4'hF, monitor.LOAD_AT_ONCE, 1'b0);
+    apply_settings(1'b1);
+    monitor.polarity = 4'hF;
+    monitor.polarity_load = monitor.LOAD_NONE;
+    #(1000);
+
+    // TPS1: each lane alone, then all four, where lanes start, stop or stay in use
+    polarity_pattern = 1;
+    polarity_lanes = 0;
+    monitor.set_mode(monitor.MODE_TPS1);
+    polarity_at_once(1, 4'b0001);
+    polarity_at_once(4, 4'b0010);
+    polarity_at_once(2, 4'b0100);
+    polarity_at_once(4, 4'b0100);
+    polarity_at_once(2, 4'b1000);
+    #(1000);
+    polarity_at_once(4, 4'b1000);
+    polarity_at_once(1, 4'b1111);
+    polarity_at_once(4, 4'b1111);
+    polarity_at_once(4, 4'b0000);
+    polarity_at_once(4, 4'b0101);
+    polarity_at_once(4, 4'b1010);
+    words[0] = monitor.inverted_words[monitor.MODE_TPS1];
+
+    // TPS2
+    polarity_pattern_change(2, monitor.MODE_TPS2);
+    polarity_at_once(2, 4'b0110);
+    polarity_at_once(4, 4'b1001);
+    polarity_at_once(4, 4'b0110);
+    polarity_at_once(4, 4'b1111);
+    words[1] = monitor.inverted_words[monitor.MODE_TPS2];
+
+    // link disabled: each lane keeps the polarity of its last word in use,
+    // and a load meanwhile shows when the lanes are in use again
+    ring_write(REG_CTRL, 8'(link_ctrl(4, 2, 1'b0)));
+    polarity_expect(4'hF, monitor.LOAD_AT_ONCE, 1'b1);
+    apply_settings(1'b1);
+    #(1000);
+    ring_write(REG_LANE_POLARITY, 8'h05);
+    polarity_expect(4'h5, monitor.LOAD_AT_ONCE, 1'b0);
+    apply_settings(1'b1);
+    monitor.polarity = 4'h5;
+    monitor.polarity_load = monitor.LOAD_NONE;
+    #(1000);
+    polarity_lanes = 0;
+    polarity_at_once(4, 4'b0101);
+
+    // idle pattern on all four lanes, whose first BS is an SR
+    monitor.cfg_now = CFG_SMALL_L4;
+    polarity_pattern_change(3, monitor.MODE_STREAM);
+    #(16_000);
+    polarity_at_once(2, 4'b0110);
+    #(16_000);
+
+    // lanes that join in the idle pattern find their scrambler at the next SR
+    monitor.set_mode(monitor.MODE_OFF);
+    polarity_at_once(4, 4'b1001);
+    monitor.set_mode(monitor.MODE_STREAM);
+    #(32_000);
+    if (monitor.idle_bs_seen < 2)
+      fail($sformatf("%0d idle BS sequences", monitor.idle_bs_seen));
+    words[2] = monitor.inverted_words[monitor.MODE_STREAM];
+
+    // a training pattern on two lanes, so that video starts with an SR on
+    // four lanes; it loads at once while it waits for its first frame lock
+    polarity_pattern_change(1, monitor.MODE_OFF);
+    polarity_at_once(2, 4'b0011);
+    monitor.set_mode(monitor.MODE_TPS1);
+    #(1000);
+    monitor.set_mode(monitor.MODE_STREAM);
+    polarity_pattern = 0;
+    polarity_at_once(4, 4'b1111);
+    host_line_clocks = 56;
+    fork
+      while (!polarity_host_stop)
+        host_frame(CFG_SMALL_L4);
+    join_none
+    wait_rows(2, 100_000.0);
+
+    // written without APPLY: two frames go by unchanged
+    wait_frame_start(100_000.0);
+    ring_write(REG_LANE_POLARITY, 8'h01);
+    wait_frame_start(100_000.0);
+    wait_frame_start(100_000.0);
+    expect_register(REG_LANE_POLARITY, 1, 1, "LANE_POLARITY written in video");
+
+    polarity_in_video(CFG_SMALL_L4, 4'b0001, 4'b1110);
+    polarity_in_video(CFG_SMALL_L4, 4'b0010, 4'b0000);
+    polarity_in_video(CFG_SMALL_L4, 4'b0100, 4'b1011);
+    polarity_in_video(CFG_SMALL_L4, 4'b1000, 4'b0000);
+    polarity_in_video(CFG_SMALL_L4, 4'b1111, 4'b0000);
+    polarity_in_video(CFG_SMALL_L2, 4'b0101, 4'b1111);
+    polarity_in_video(CFG_SMALL_L4, 4'b1010, 4'b0101);
+    words[3] = monitor.inverted_words[monitor.MODE_STREAM];
+
+    // link reset alone: upright D10.2 with the enables low, polarity 0 until
+    // the ring applies its registers again, then the register's polarity,
+    // which differs from the polarity loaded before the reset
+    wait_frame_start(100_000.0);
+    #(500);
+    rst_link_n = 1'b0;
+    frames_base = monitor.frames_seen;
+    #(400);
+    rst_link_n = 1'b1;
+    monitor.resync_after = $realtime;
+    @(posedge lclk);
+    @(posedge lclk);
+    polarity_expect(4'b0101, monitor.LOAD_AT_ONCE, 1'b1);
+    wait_frame_start(100_000.0);
+    if (monitor.polarity_load != monitor.LOAD_NONE)
+      fail("polarity not applied again after the link reset");
+    wait_rows(monitor.rows_checked + 3, 100_000.0);
+
+    // ring reset alone: the register reads 0, the link keeps its polarity
+    wait_frame_start(100_000.0);
+    #(500);
+    rst_ring_n = 1'b0;
+    #(400);
+    ring_drive_point();
+    rst_ring_n = 1'b1;
+    ring_frame({1'b0, 7'(NODE)}, REG_LANE_POLARITY, 8'hA5, 8'h00, result, received);
+    if (received == 4 && result[2] != 8'h00)
+      fail($sformatf("LANE_POLARITY reads %02x in the first clock after ring reset", result[2]));
+    expect_register(REG_LANE_POLARITY, 0, 0, "LANE_POLARITY after ring reset");
+    expect_register(REG_CTRL, 0, 0, "CTRL after ring reset");
+    wait_frame_start(100_000.0);
+    wait_frame_start(100_000.0);
+    write_settings(CFG_SMALL_L4, ctrl_of(CFG_SMALL_L4, 0, 1'b1, 1'b1));
+    polarity_in_video(CFG_SMALL_L4, 4'b1100, 4'b0000);
+
+    // DSI reset alone keeps the link settings; it comes in the middle of a
+    // host frame, so that the next VSS is taken
+    wait (host_lines_sent % 6 == 3);
+    #(dsi_period);
+    monitor.dsi_reset_event();
+    pulse_reset(0, 1.0);
+    monitor.resync_after = $realtime;
+    wait_frame_start(100_000.0);
+    wait_frame_start(100_000.0);
+    wait_frame_start(100_000.0);
+    words[4] = monitor.inverted_words[monitor.MODE_STREAM];
+    polarity_host_stop = 1'b1;
+    wait (host_busy == 1'b0);
+
+    expect_register(REG_LANE_POLARITY, 0, 0, "LANE_POLARITY at the end");
+    expect_register(REG_APPLY, 0, 0, "APPLY at the end");
+    for (int lane = 0; lane < 4; lane++) begin
+      if (words[0][lane] == 0)
+        fail($sformatf("lane %0d never inverted in TPS1", lane));
+      if (words[1][lane] == 0)
+        fail($sformatf("lane %0d never inverted in TPS2", lane));
+      if (words[2][lane] == 0)
+        fail($sformatf("lane %0d never inverted in the idle pattern", lane));
+      if (words[3][lane] == words[2][lane])
+        fail($sformatf("lane %0d never inverted in video", lane));
+    end
+    for (int lane = 0; lane < 4; lane++)
+      $display("polarity: lane %0d inverted words: tps1 %0d tps2 %0d idle %0d video %0d", lane, words[0][lane],
+               words[1][lane], words[2][lane], words[4][lane] - words[2][lane]);
+    $display("polarity: %0d loads", monitor.polarity_loads);
+  endtask
+
 `ifdef BENCH_PROBES
   // requests that meet in one clock, timed by probes into the RTL; the
   // netlists lack these names, so only the probe build has this run
@@ -1895,12 +2187,19 @@
       "rst_dsi": run_reset(0);
       "rst_link": run_reset(1);
       "rst_ring": run_reset(2);
+      "polarity": run_polarity();
 `ifdef BENCH_PROBES
       "meet": run_meet();
 `endif
       "window": window.run();
       default: fail($sformatf("no run named %s", test_name));
     endcase
+    // a second run in the same simulation keeps the bench within its run count
+    if ($value$plusargs("then=%s", then_name))
+      case (then_name)
+        "fill": run_fill();
+        default: fail($sformatf("no run named %s to follow %s", then_name, test_name));
+      endcase
 `ifdef BENCH_PROBES
     read_budget_report();
 `endif
--- a/tb/edp_monitor.sv
+++ b/tb/edp_monitor.sv
@@ -137,6 +137,23 @@
 
   bit          counting = 1'b0;
 
+  // lane polarity, taught by the testbench: the loaded value, each lane's
+  // polarity of its last word in use, and a change that waits for its load
+  localparam int LOAD_NONE = 0;
+  localparam int LOAD_AT_ONCE = 1;
+  localparam int LOAD_VIDEO = 2;
+
+  logic [3:0]  polarity = '0;
+  logic [3:0]  polarity_kept = '0;
+  logic [3:0]  polarity_next = '0;
+  int          polarity_load = LOAD_NONE;
+  bit          polarity_with_enables = 1'b0;
+  bit          polarity_due = 1'b0;
+  int          polarity_loads = 0;
+  logic [3:0]  enables_seen = '0;
+  longint      inverted_words [MODE_STREAM + 1][4];
+  string       polarity_names [2] = '{"upright", "inverted"};
+
   // frame state, from lane 0
   bit          frame_gap = 1'b1;
   bit          msa_in_gap = 1'b0;
@@ -162,6 +179,8 @@
       msa_rows_got[lane] = 0;
       line_open[lane] = 1'b0;
       line_done[lane] = 1'b0;
+      for (int mode = 0; mode <= MODE_STREAM; mode++)
+        inverted_words[mode][lane] = 0;
     end
   end
 
@@ -251,6 +270,10 @@
   endfunction
 
   function automatic void link_reset_event();
+    polarity = '0;
+    polarity_kept = '0;
+    polarity_load = LOAD_NONE;
+    polarity_due = 1'b0;
     video_bs_at = -1;
     in_frame = 1'b0;
     frame_gap = 1'b1;
@@ -696,6 +719,9 @@
     if (lane == 0) begin
       check_timing(be_index[0], here);
       previous_be = be_index[0];
+      // the BS that ends the last active line is the load point
+      if (polarity_load == LOAD_VIDEO && cfg_of_frame >= 0 && row + 1 >= cfg_word(cfg_of_frame, 8'h10))
+        polarity_due = 1'b1;
     end
   endfunction
 
@@ -884,6 +910,74 @@
     lane_symbol(lane, k, value, known);
   endfunction
 
+  // polarity of each word: a word fits when its four codes, taken upright or
+  // inverted, are legal in turn from the lane's running disparity and, in a
+  // training pattern, are symbols of that pattern
+  function automatic bit pattern_symbol(bit k, logic [7:0] raw, bit enabled);
+    if (!enabled || expect_mode == MODE_TPS1)
+      return !k && raw == D10_2;
+    if (expect_mode == MODE_TPS2)
+      return (k && raw == K_BS) || (!k && (raw == D11_6 || raw == D10_2));
+    return 1'b1;
+  endfunction
+
+  function automatic bit word_fits(int lane, logic [39:0] word, bit inverted, bit by_pattern);
+    bit negative = rd_negative[lane];
+    for (int slot = 0; slot < 4; slot++) begin
+      logic [11:0] entry = code_table[word[10 * slot +: 10] ^ {10{inverted}}];
+      if (!(negative ? entry[9] : entry[10]))
+        return 1'b0;
+      if (by_pattern && !pattern_symbol(entry[8], entry[7:0], en[lane]))
+        return 1'b0;
+      if (entry[11])
+        negative = !negative;
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic void take_polarity();
+    polarity = polarity_next;
+    polarity_load = LOAD_NONE;
+    polarity_due = 1'b0;
+    polarity_loads++;
+  endfunction
+
+  // a change loads at the video load point, in the word where the lane
+  // enables of the same apply change, or, in a training pattern, in the first
+  // word that fits it, and then on every lane that it changes
+  function automatic void polarity_step();
+    bit enables_changed = en != enables_seen;
+    if (polarity_load == LOAD_VIDEO) begin
+      if (polarity_due && polarity_with_enables && !enables_changed)
+        fail($sformatf("lane enables %b unchanged in the first word after the load point", en));
+      if (!polarity_due && enables_changed)
+        fail($sformatf("lane enables %b changed before the load point", en));
+      if (polarity_due)
+        take_polarity();
+    end else if (polarity_load == LOAD_AT_ONCE && polarity_with_enables) begin
+      if (enables_changed)
+        take_polarity();
+    end else if (polarity_load == LOAD_AT_ONCE) begin
+      logic [3:0] switched = '0;
+      logic [3:0] stayed = '0;
+      logic [3:0] neither = '0;
+      for (int lane = 0; lane < 4; lane++)
+        if (en[lane] && polarity[lane] != polarity_next[lane]) begin
+          bit old_fits = word_fits(lane, sym[40 * lane +: 40], polarity[lane], 1'b1);
+          bit new_fits = word_fits(lane, sym[40 * lane +: 40], polarity_next[lane], 1'b1);
+          switched[lane] = new_fits && !old_fits;
+          stayed[lane] = old_fits && !new_fits;
+          neither[lane] = !old_fits && !new_fits;
+        end
+      if (|neither)
+        fail($sformatf("lanes %b: a word of mixed polarity while the polarity loads", neither));
+      if (|switched && |stayed)
+        fail($sformatf("polarity loaded on lanes %b, not yet on lanes %b", switched, stayed));
+      if (|switched || |neither)
+        take_polarity();
+    end
+  endfunction
+
   // sampling
   int reset_edges = 0;
   int reset_handled = 0;
@@ -912,7 +1006,22 @@
         rd_negative[lane] = 1'b1;
       if (reset_seen)
         link_reset_event();
+      enables_seen = en;
     end else begin
+      logic [3:0] inverted;
+      polarity_step();
+      for (int lane = 0; lane < 4; lane++) begin
+        inverted[lane] = en[lane] ? polarity[lane] : polarity_kept[lane];
+        if (!word_fits(lane, sym[40 * lane +: 40], inverted[lane], 1'b1) &&
+            word_fits(lane, sym[40 * lane +: 40], !inverted[lane], 1'b1))
+          fail($sformatf("lane %0d: word %010x in the wrong polarity, expected %s", lane, sym[40 * lane +: 40],
+                         polarity_names[inverted[lane]]));
+        if (inverted[lane] && en[lane])
+          inverted_words[expect_mode][lane]++;
+        if (en[lane])
+          polarity_kept[lane] = polarity[lane];
+      end
+      enables_seen = en;
       counting = expect_mode == MODE_STREAM && video_window;
       for (int lane = 0; lane < 4; lane++) begin
         if (en[lane] && !previous_enable[lane]) begin
@@ -935,9 +1044,9 @@
         for (int lane = 0; lane < 4; lane++) begin
 `ifdef BENCH_PROBES
           sent_slot = slot;
-          sent_code = sym[40 * lane + 10 * slot +: 10];
+          sent_code = sym[40 * lane + 10 * slot +: 10] ^ {10{inverted[lane]}};
 `endif
-          take_symbol(lane, sym[40 * lane + 10 * slot +: 10], en[lane]);
+          take_symbol(lane, sym[40 * lane + 10 * slot +: 10] ^ {10{inverted[lane]}}, en[lane]);
         end
         if (line_pending) begin
           bit all_done;
