`timescale 1ns / 1ps

package feb_tb_pkg;

  int failures = 0;
  int failure_limit = 30;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  // register map
  localparam logic [31:0] REG_ID                = 32'h00;
  localparam logic [31:0] REG_CORE_STATUS       = 32'h04;
  localparam logic [31:0] REG_CLAIM_TOL         = 32'h08;
  localparam logic [31:0] REG_CAND_MAX          = 32'h0C;
  localparam logic [31:0] REG_ENTRIES           = 32'h10;
  localparam logic [31:0] REG_DROP_TAG          = 32'h14;
  localparam logic [31:0] REG_DROP_START        = 32'h18;
  localparam logic [31:0] REG_DROP_INACTIVE     = 32'h1C;
  localparam logic [31:0] REG_DROP_SHORT        = 32'h20;
  localparam logic [31:0] REG_DROP_LONG         = 32'h24;
  localparam logic [31:0] REG_WINDOWS           = 32'h28;
  localparam logic [31:0] REG_ESTIMATES         = 32'h2C;
  localparam logic [31:0] REG_MAX_WINDOW_CYCLES = 32'h30;

  localparam logic [31:0] ID_VALUE        = 32'h4645_4231;
  localparam logic [31:0] CLAIM_TOL_RESET = 32'h0000_0301;
  localparam logic [31:0] CAND_MAX_RESET  = 32'h0000_0004;
  localparam int          CLAIM_ENTRIES   = 13;

  // transfer outcome
  localparam int AHB_OKAY      = 0;
  localparam int AHB_ERROR     = 1;
  localparam int AHB_ABANDONED = 2;
  localparam int AHB_TIMEOUT   = 3;

  // test access port
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1FEB_0001;

endpackage
