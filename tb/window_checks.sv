module window_checks;

  // configuration records after those of the bench
  localparam int CFG_LINE_END = 14;
  localparam int CFG_CHASE = 15;

  localparam int ROW_SOFT = 5;
  localparam logic [7:0] REG_UNDERFLOW = 8'h2C;

  task automatic run();
    logic [7:0] chase_count;
    logic [7:0] end_count;

    // read on the heels of a host whose byte clock is slowed to 18.75 MHz,
    // so the read address often sits one word behind the write pointer while
    // the next word is still many link clocks away; the rows take 1.4 rounds
    // of the buffer, so older lines lie beyond the write
    brg_vcore_tb.dsi_period = 53.333;
    brg_vcore_tb.bring_up(CFG_CHASE);
    brg_vcore_tb.line_expect[0] = ROW_SOFT;
    repeat (4)
      brg_vcore_tb.host_frame(CFG_CHASE);
    brg_vcore_tb.clear_faults();
    brg_vcore_tb.wait_rows(4, 400_000.0);
    brg_vcore_tb.dsi_period = 13.333;
    #(3000);
    brg_vcore_tb.ring_read(REG_UNDERFLOW, chase_count);

    // the zero pixels of the last group end past the last word of each line
    brg_vcore_tb.write_settings(CFG_LINE_END, brg_vcore_tb.ctrl_of(CFG_LINE_END, 0, 1'b1, 1'b1));
    brg_vcore_tb.monitor.cfg_next = CFG_LINE_END;
    brg_vcore_tb.monitor.first_frame_free = 1'b0;
    brg_vcore_tb.apply_settings(1'b1);
    repeat (2)
      brg_vcore_tb.host_frame(CFG_LINE_END);
    brg_vcore_tb.wait_rows(12, 200_000.0);
    #(3000);
    brg_vcore_tb.ring_read(REG_UNDERFLOW, end_count);
    if (end_count != chase_count)
      brg_vcore_tb.fail($sformatf("UNDERFLOW went from %0d to %0d in the exact rows", chase_count, end_count));
    brg_vcore_tb.expect_counter(REG_UNDERFLOW, 0, 255);
    brg_vcore_tb.check_counters(1'b1);
  endtask

endmodule
