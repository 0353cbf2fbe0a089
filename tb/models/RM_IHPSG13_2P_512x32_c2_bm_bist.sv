`timescale 1ns / 1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  logic [31:0] cells [512];
  logic [31:0] a_read_q;
  logic [31:0] b_read_q;
  string       path;
  int          a_other;
  int          b_other;

  initial begin
    path = feb_sram_fault_pkg::plain_path($sformatf("%m"));
  end

  // each port's bist pins take over while its BIST_EN is high
  wire        a_clock;
  wire        a_enable;
  wire        a_write;
  wire        a_read;
  wire [8:0]  a_address;
  wire [31:0] a_data;
  wire [31:0] a_mask;
  wire [31:0] a_merged;

  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign a_merged = (cells[a_address] & ~a_mask) | (a_data & a_mask);

  wire        b_clock;
  wire        b_enable;
  wire        b_write;
  wire        b_read;
  wire [8:0]  b_address;
  wire [31:0] b_data;
  wire [31:0] b_mask;
  wire [31:0] b_merged;

  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;
  assign b_merged = (cells[b_address] & ~b_mask) | (b_data & b_mask);

  // a read in the cycle of a write to the same address on the other port gives the old word
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      cells[a_address] <= a_merged;
      if (feb_sram_fault_pkg::fault_count != 0) begin
        a_other = feb_sram_fault_pkg::also_written(path, int'(a_address));
        if (a_other >= 0) begin
          cells[a_other] <= (cells[a_other] & ~a_mask) | (a_data & a_mask);
        end
      end
      if (a_read) begin
        a_read_q <= sensed(a_address, a_merged);
      end
    end else if (a_enable && a_read) begin
      a_read_q <= sensed(a_address, cells[a_address]);
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      cells[b_address] <= b_merged;
      if (feb_sram_fault_pkg::fault_count != 0) begin
        b_other = feb_sram_fault_pkg::also_written(path, int'(b_address));
        if (b_other >= 0) begin
          cells[b_other] <= (cells[b_other] & ~b_mask) | (b_data & b_mask);
        end
      end
      if (b_read) begin
        b_read_q <= sensed(b_address, b_merged);
      end
    end else if (b_enable && b_read) begin
      b_read_q <= sensed(b_address, cells[b_address]);
    end
  end

  function automatic logic [31:0] sensed(input logic [8:0] address, input logic [31:0] word);
    if (feb_sram_fault_pkg::fault_count == 0) begin
      return word;
    end
    return feb_sram_fault_pkg::read_word(path, int'(address), word);
  endfunction

  assign A_DOUT = a_read_q;
  assign B_DOUT = b_read_q;

endmodule
