`timescale 1ns/1ps

// fault class: 0 none, 1 stuck at 0, 2 stuck at 1, 3 no rise, 4 address
// alias, 5 bit coupling, 6 word coupling, 7 B_DOUT bit stuck at 1
`ifndef SRAM_FAULT
`define SRAM_FAULT 0
`endif

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // fault sites, as derived in expected.txt
  localparam [7:0] STUCK0_ADDR = 8'h5A;
  localparam       STUCK0_BIT = 13;
  localparam [7:0] STUCK1_ADDR = 8'hC3;
  localparam       STUCK1_BIT = 30;
  localparam [7:0] NO_RISE_ADDR = 8'h17;
  localparam       NO_RISE_BIT = 3;
  localparam [7:0] ALIAS_ADDR = 8'h64;
  localparam [7:0] ALIAS_WORD = 8'h24;
  localparam [7:0] BIT_COUPLING_ADDR = 8'h2E;
  localparam       AGGRESSOR_BIT = 16;
  localparam       VICTIM_BIT = 17;
  localparam [7:0] AGGRESSOR_WORD = 8'h80;
  localparam [7:0] VICTIM_WORD = 8'h81;
  localparam       COUPLED_BIT = 5;
  localparam       DOUT_BIT = 9;

  reg [31:0] array [0:255];
  reg [31:0] a_data;
  reg [31:0] b_data;
  integer    fault;
  reg        planted;
  integer    index;
  integer    dout_bit;
  string     plant;

  // the fault sits in one macro only, found by its instance name, so that
  // the flat names of a netlist match as well as the RTL hierarchy
  initial begin
    fault = `SRAM_FAULT;
    if ($value$plusargs("sram_fault=%d", fault))
      ;
    planted = name_has("bank1_m2", $sformatf("%m"));
    dout_bit = DOUT_BIT;
    // +sram_plant=NAME:CLASS[:BIT],... plants each listed class in the macro
    // whose instance name holds NAME instead, BIT moving the stuck output bit
    // of class 7, so that several macros can fail in one read
    if ($value$plusargs("sram_plant=%s", plant)) begin
      planted = 1'b0;
      plant_from(plant, $sformatf("%m"));
    end
    for (index = 0; index < 256; index = index + 1)
      array[index] = 32'h0;
    a_data = 32'h0;
    b_data = 32'h0;
    if (planted && fault != 0)
      $display("sram model: fault class %0d planted in %m", fault);
  end

  function automatic bit name_has(string part, string name);
    for (int place = 0; place + part.len() <= name.len(); place++)
      if (name.substr(place, place + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic plant_entry(input string entry, input string where);
    int first;
    int second;
    first = -1;
    second = -1;
    for (int place = 0; place < entry.len(); place++)
      if (entry.getc(place) == 8'h3a) begin
        if (first < 0)
          first = place;
        else
          second = place;
      end
    if (first > 0 && name_has(entry.substr(0, first - 1), where)) begin
      planted = 1'b1;
      fault = entry.substr(first + 1, (second < 0 ? entry.len() : second) - 1).atoi();
      if (second > 0)
        dout_bit = entry.substr(second + 1, entry.len() - 1).atoi();
    end
  endtask

  task automatic plant_from(input string spec, input string where);
    int start;
    start = 0;
    for (int place = 0; place <= spec.len(); place++)
      if (place == spec.len() || spec.getc(place) == 8'h2c) begin
        if (place > start)
          plant_entry(spec.substr(start, place - 1), where);
        start = place + 1;
      end
  endtask

  // port inputs, with the BIST set taken while its enable is high
  wire       a_bist = A_BIST_EN;
  wire       a_clk = a_bist ? A_BIST_CLK : A_CLK;
  wire       a_men = a_bist ? A_BIST_MEN : A_MEN;
  wire       a_wen = a_bist ? A_BIST_WEN : A_WEN;
  wire       a_ren = a_bist ? A_BIST_REN : A_REN;
  wire [7:0] a_addr = a_bist ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = a_bist ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = a_bist ? A_BIST_BM : A_BM;

  wire       b_bist = B_BIST_EN;
  wire       b_clk = b_bist ? B_BIST_CLK : B_CLK;
  wire       b_men = b_bist ? B_BIST_MEN : B_MEN;
  wire       b_wen = b_bist ? B_BIST_WEN : B_WEN;
  wire       b_ren = b_bist ? B_BIST_REN : B_REN;
  wire [7:0] b_addr = b_bist ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = b_bist ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = b_bist ? B_BIST_BM : B_BM;

  // faults act on BIST accesses only, so the bench can catch them through
  // the memory test alone and never through the video it checks
  function [7:0] word_of(input [7:0] addr, input bist);
    word_of = (bist && planted && fault == 4 && addr == ALIAS_ADDR) ? ALIAS_WORD : addr;
  endfunction

  function [31:0] stored(input [7:0] addr, input [31:0] old, input [31:0] value, input bist);
    begin
      stored = value;
      if (bist && planted) begin
        if (fault == 1 && addr == STUCK0_ADDR)
          stored[STUCK0_BIT] = 1'b0;
        if (fault == 2 && addr == STUCK1_ADDR)
          stored[STUCK1_BIT] = 1'b1;
        if (fault == 3 && addr == NO_RISE_ADDR && !old[NO_RISE_BIT])
          stored[NO_RISE_BIT] = 1'b0;
        if (fault == 5 && addr == BIT_COUPLING_ADDR && !old[AGGRESSOR_BIT] && value[AGGRESSOR_BIT])
          stored[VICTIM_BIT] = 1'b1;
      end
    end
  endfunction

  function [31:0] fetched(input [7:0] addr, input [31:0] value, input bist);
    begin
      fetched = value;
      if (bist && planted && fault == 1 && addr == STUCK0_ADDR)
        fetched[STUCK0_BIT] = 1'b0;
      if (bist && planted && fault == 2 && addr == STUCK1_ADDR)
        fetched[STUCK1_BIT] = 1'b1;
    end
  endfunction

  task access(input port_b, input men, input wen, input ren, input [7:0] addr, input [31:0] din,
              input [31:0] bm, input bist);
    reg [7:0]  word;
    reg [31:0] old;
    reg [31:0] value;
    begin
      word = word_of(addr, bist);
      old = array[word];
      value = stored(word, old, (old & ~bm) | (din & bm), bist);
      if (men && wen) begin
        array[word] <= value;
        if (bist && planted && fault == 6 && word == AGGRESSOR_WORD && !old[COUPLED_BIT] && value[COUPLED_BIT])
          array[VICTIM_WORD] <= array[VICTIM_WORD] & ~(32'h1 << COUPLED_BIT);
      end
      if (men && (wen || ren)) begin
        if (port_b)
          b_data <= wen ? value : fetched(word, old, bist);
        else
          a_data <= wen ? value : fetched(word, old, bist);
      end
    end
  endtask

  always @(posedge a_clk)
    access(1'b0, a_men, a_wen, a_ren, a_addr, a_din, a_bm, a_bist);

  always @(posedge b_clk)
    access(1'b1, b_men, b_wen, b_ren, b_addr, b_din, b_bm, b_bist);

  assign A_DOUT = a_data;
  assign B_DOUT = (planted && fault == 7 && b_bist) ? (b_data | (32'h1 << dout_bit)) : b_data;

  // length of each BIST enable in clocks of its BIST clock, printed at its fall
  integer a_bist_clocks;
  integer b_bist_clocks;

  initial begin
    a_bist_clocks = 0;
    b_bist_clocks = 0;
  end

  always @(posedge A_BIST_CLK)
    if (A_BIST_EN)
      a_bist_clocks <= a_bist_clocks + 1;

  always @(posedge B_BIST_CLK)
    if (B_BIST_EN)
      b_bist_clocks <= b_bist_clocks + 1;

  always @(negedge A_BIST_EN) begin
    if (a_bist_clocks > 0)
      $display("sram model: %m A_BIST_EN high for %0d clocks", a_bist_clocks);
    a_bist_clocks <= 0;
  end

  always @(negedge B_BIST_EN) begin
    if (b_bist_clocks > 0)
      $display("sram model: %m B_BIST_EN high for %0d clocks", b_bist_clocks);
    b_bist_clocks <= 0;
  end

endmodule
