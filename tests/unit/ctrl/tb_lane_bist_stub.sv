`timescale 1ns/1ps

// Lane BIST side as the controller expects it: every command, bist_mode and bist_clear
// registered at the pins and delayed by two cycles to the memories, read data registered at
// the memory pins, compared, and kept in sticky flags. Faults are injected on the read data.
module tb_lane_bist_stub (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [8:0] bist_addr,
  input  logic [1:0] bist_pattern,
  input  logic       bist_check,
  input  logic       bist_clear,
  output logic [2:0] bist_fail,
  output logic [2:0] any_men,
  output logic [2:0] bist_en
);

  // fault injection, set by the bench
  int          stuck_memory = -1;
  int          stuck_address = 0;
  logic [31:0] stuck_mask = '0;
  logic        stuck_value = 1'b0;
  int          alias_memory = -1;
  int          alias_from = 0;
  int          alias_to = 0;

  logic       mode_q1, mode_q2, mode_q3;
  logic       men_q1, men_q2;
  logic       wen_q1, wen_q2;
  logic       ren_q1, ren_q2;
  logic [8:0] addr_q1, addr_q2;
  logic [1:0] pattern_q1, pattern_q2;
  logic       check_q1, check_q2;
  logic       clear_q1, clear_q2;
  logic       check_q3, check_q4;
  logic [1:0] pattern_q3, pattern_q4;
  logic [8:0] addr_q3;
  logic [31:0] dout [3];
  logic [31:0] data_q [3];
  logic [31:0] alias_shadow;
  logic        func_men;

  function automatic logic [31:0] expand(input logic [1:0] pattern);
    case (pattern)
      2'd0: return 32'h0000_0000;
      2'd1: return 32'hFFFF_FFFF;
      2'd2: return 32'h5555_5555;
      default: return 32'hAAAA_AAAA;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {mode_q1, mode_q2, mode_q3, men_q1, men_q2, wen_q1, wen_q2, ren_q1, ren_q2} <= '0;
      {check_q1, check_q2, clear_q1, clear_q2, check_q3, check_q4} <= '0;
      {addr_q1, addr_q2, addr_q3, pattern_q1, pattern_q2, pattern_q3, pattern_q4} <= '0;
    end else begin
      mode_q1 <= bist_mode;
      men_q1 <= bist_men;
      wen_q1 <= bist_wen;
      ren_q1 <= bist_ren;
      addr_q1 <= bist_addr;
      pattern_q1 <= bist_pattern;
      check_q1 <= bist_check;
      clear_q1 <= bist_clear;
      mode_q2 <= mode_q1;
      mode_q3 <= mode_q2;
      men_q2 <= men_q1;
      wen_q2 <= wen_q1;
      ren_q2 <= ren_q1;
      addr_q2 <= addr_q1;
      pattern_q2 <= pattern_q1;
      check_q2 <= check_q1;
      clear_q2 <= clear_q1;
      check_q3 <= check_q2 && ren_q2 && men_q2;
      pattern_q3 <= pattern_q2;
      addr_q3 <= addr_q2;
      check_q4 <= check_q3;
      pattern_q4 <= pattern_q3;
    end
  end

  // functional traffic stops when the mode reaches the first pin register and resumes two
  // cycles after the memories leave BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      func_men <= 1'b0;
    end else begin
      func_men <= !mode_q1 && !mode_q2 && !mode_q3 && ($urandom_range(0, 3) == 0);
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_memory
    logic [8:0]  func_addr;
    logic        func_wen;
    always_ff @(posedge clk) begin
      func_addr <= 9'($urandom);
      func_wen <= 1'($urandom);
    end

    feb_sram_1p u_memory (
      .clk       (clk),
      .scan_en   (1'b0),
      .men       (func_men && !mode_q1),
      .wen       (func_wen),
      .ren       (!func_wen),
      .addr      (func_addr),
      .din       (32'h1234_5678),
      .dout      (dout[m]),
      .bist_en   (mode_q2),
      .bist_men  (men_q2),
      .bist_wen  (wen_q2),
      .bist_ren  (ren_q2),
      .bist_addr (addr_q2),
      .bist_din  (expand(pattern_q2))
    );

    assign any_men[m] = (func_men && !mode_q1) || men_q2;
    assign bist_en[m] = mode_q2;

    // read data registered at the memory pins, with the injected faults
    always_ff @(posedge clk) begin
      logic [31:0] seen;
      seen = dout[m];
      if (m == stuck_memory && addr_q3 == 9'(stuck_address)) begin
        seen = stuck_value ? (seen | stuck_mask) : (seen & ~stuck_mask);
      end
      if (m == alias_memory && addr_q3 == 9'(alias_to)) begin
        seen = alias_shadow;
      end
      data_q[m] <= seen;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_fail[m] <= 1'b0;
      end else if (clear_q2) begin
        bist_fail[m] <= 1'b0;
      end else if (check_q4 && data_q[m] != expand(pattern_q4)) begin
        bist_fail[m] <= 1'b1;
      end
    end
  end

  // an address fault: the aliased address reads what was last written to the other one
  always_ff @(posedge clk) begin
    if (mode_q2 && men_q2 && wen_q2 && addr_q2 == 9'(alias_from)) begin
      alias_shadow <= expand(pattern_q2);
    end
  end

endmodule
