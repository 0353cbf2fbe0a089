`timescale 1ns / 1ps

module RM_IHPSG13_1P_512x32_c2_bm_bist (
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
  input  wire [31:0] A_BIST_BM
);

  logic [31:0] cells [512];
  logic [31:0] read_q;
  string       path;
  int          other;

  initial begin
    path = feb_sram_fault_pkg::plain_path($sformatf("%m"));
  end

  // bist pins take over while A_BIST_EN is high
  wire        clock;
  wire        enable;
  wire        write;
  wire        read;
  wire [8:0]  address;
  wire [31:0] data;
  wire [31:0] mask;
  wire [31:0] merged;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign merged = (cells[address] & ~mask) | (data & mask);

  // a write with the read enable also high passes the written word to the output
  always @(posedge clock) begin
    if (enable && write) begin
      cells[address] <= merged;
      if (feb_sram_fault_pkg::fault_count != 0) begin
        other = feb_sram_fault_pkg::also_written(path, int'(address));
        if (other >= 0) begin
          cells[other] <= (cells[other] & ~mask) | (data & mask);
        end
      end
      if (read) begin
        read_q <= sensed(merged);
      end
    end else if (enable && read) begin
      read_q <= sensed(cells[address]);
    end
  end

  function automatic logic [31:0] sensed(input logic [31:0] word);
    if (feb_sram_fault_pkg::fault_count == 0) begin
      return word;
    end
    return feb_sram_fault_pkg::read_word(path, int'(address), word);
  endfunction

  assign A_DOUT = read_q;

endmodule
