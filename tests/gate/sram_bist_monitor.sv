`timescale 1ns / 1ps

module sram_bist_monitor #(
  parameter int WORDS = 512
) (
  input logic       write_clk,
  input logic       write_en,
  input logic       write_men,
  input logic       write_wen,
  input logic [8:0] write_addr,
  input logic       read_clk,
  input logic       read_en,
  input logic       read_men,
  input logic       read_ren,
  input logic [8:0] read_addr
);

  int writes = 0;
  int reads = 0;
  bit written [WORDS];
  bit read [WORDS];

  always @(posedge write_clk) begin
    if (write_en === 1'b1 && write_men === 1'b1 && write_wen === 1'b1 && !$isunknown(write_addr)) begin
      writes++;
      written[write_addr] = 1'b1;
    end
  end

  always @(posedge read_clk) begin
    if (read_en === 1'b1 && read_men === 1'b1 && read_ren === 1'b1 && !$isunknown(read_addr)) begin
      reads++;
      read[read_addr] = 1'b1;
    end
  end

  function automatic void clear();
    writes = 0;
    reads = 0;
    for (int word = 0; word < WORDS; word++) begin
      written[word] = 1'b0;
      read[word] = 1'b0;
    end
  endfunction

  function automatic int words_written();
    int count = 0;
    for (int word = 0; word < WORDS; word++) begin
      count += written[word];
    end
    return count;
  endfunction

  function automatic int words_read();
    int count = 0;
    for (int word = 0; word < WORDS; word++) begin
      count += read[word];
    end
    return count;
  endfunction

endmodule
