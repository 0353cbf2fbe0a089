`timescale 1ns/1ps

module tb_tap;

  localparam logic [31:0] IDCODE_VALUE = 32'h1FEB_0001;

  logic        tck = 1'b0;
  logic        clk = 1'b0;
  logic        trst_n = 1'b1;
  logic        rst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        test_mode = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        bist_req;
  logic        bist_background;
  logic        bist_ack;
  logic        bist_run;
  logic        bist_refused;
  logic [15:0] bist_result;

  int errors = 0;
  int checks = 0;

  // half periods, 25 ns and 4.255 ns unless given; TCK stops low while tck_enable is low
  realtime tck_half = 25.0;
  realtime reset_length;
  realtime clk_half = 4.255;
  logic    tck_enable = 1'b1;

  initial begin
    real half;
    if ($value$plusargs("tck_half=%f", half)) tck_half = half;
    if ($value$plusargs("clk_half=%f", half)) clk_half = half;
    // rst_n lasts the longer of four clk periods and four hclk periods; with no hclk here, four
    // periods of its rated 20 ns are taken
    reset_length = (8 * clk_half > 80.0) ? 8 * clk_half : 80.0;
    $display("tck period %0.3f ns, clk period %0.3f ns", 2 * tck_half, 2 * clk_half);
  end

  always begin
    #(tck_half);
    if (tck_enable || tck) tck = ~tck;
  end

  always #(clk_half) clk = ~clk;

  feb_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .test_mode       (test_mode),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .bist_req        (bist_req),
    .bist_background (bist_background),
    .bist_ack        (bist_ack),
    .bist_run        (bist_run),
    .bist_refused    (bist_refused),
    .bist_result     (bist_result)
  );

  // stub core side: four-phase responder with the core's own rules, behind a two-flop reset
  // synchronizer and a two-flop request synchronizer; the run flag falls with the acknowledge
  int          stub_cycles = 50;
  logic [15:0] stub_mask = '0;
  int          core_runs = 0;
  logic        stub_background = 1'b0;
  logic [1:0]  stub_reset_sync;
  logic        stub_rst_n;
  logic        stub_req_q1;
  logic        stub_req_seen;
  logic [1:0]  stub_valid;
  logic        stub_armed;
  logic        core_busy;
  int          stub_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_reset_sync <= '0;
    end else begin
      stub_reset_sync <= {stub_reset_sync[0], 1'b1};
    end
  end
  assign stub_rst_n = stub_reset_sync[1];

  always @(posedge clk or negedge stub_rst_n) begin
    if (!stub_rst_n) begin
      stub_req_q1 <= 1'b0;
      stub_req_seen <= 1'b0;
      stub_valid <= '0;
      stub_armed <= 1'b0;
      core_busy <= 1'b0;
      stub_count <= 0;
      bist_ack <= 1'b0;
      bist_run <= 1'b0;
      bist_refused <= 1'b0;
      bist_result <= '0;
    end else begin
      stub_req_q1 <= bist_req;
      stub_req_seen <= stub_req_q1;
      // the synchronized request is valid once both flops sampled after the reset
      stub_valid <= {stub_valid[0], 1'b1};
      if (stub_valid[1] && !stub_req_seen) begin
        stub_armed <= 1'b1;
      end
      bist_refused <= stub_valid[1] && stub_req_seen && !stub_armed;
      if (!core_busy && !bist_ack && !bist_run && stub_armed && stub_valid[1] && stub_req_seen) begin
        core_busy <= 1'b1;
        bist_run <= 1'b1;
        stub_count <= stub_cycles;
        stub_background <= bist_background;
        core_runs <= core_runs + 1;
      end else if (core_busy) begin
        if (stub_count == 0) begin
          core_busy <= 1'b0;
          bist_ack <= 1'b1;
          bist_result <= stub_mask;
        end else begin
          stub_count <= stub_count - 1;
        end
      end else if (bist_ack && !stub_req_seen) begin
        bist_ack <= 1'b0;
        bist_run <= 1'b0;
      end
    end
  end

  // reference controller for the tdo_en and tdo timing checks
  typedef enum int {
    TLR, RTI, SDR, CDR, SHDR, E1DR, PDR, E2DR, UDR, SIR, CIR, SHIR, E1IR, PIR, E2IR, UIR
  } ref_state_t;
  ref_state_t ref_state = TLR;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ref_state <= TLR;
    end else begin
      case (ref_state)
        TLR: ref_state <= tms ? TLR : RTI;
        RTI: ref_state <= tms ? SDR : RTI;
        SDR: ref_state <= tms ? SIR : CDR;
        CDR: ref_state <= tms ? E1DR : SHDR;
        SHDR: ref_state <= tms ? E1DR : SHDR;
        E1DR: ref_state <= tms ? UDR : PDR;
        PDR: ref_state <= tms ? E2DR : PDR;
        E2DR: ref_state <= tms ? UDR : SHDR;
        UDR: ref_state <= tms ? SDR : RTI;
        SIR: ref_state <= tms ? TLR : CIR;
        CIR: ref_state <= tms ? E1IR : SHIR;
        SHIR: ref_state <= tms ? E1IR : SHIR;
        E1IR: ref_state <= tms ? UIR : PIR;
        PIR: ref_state <= tms ? E2IR : PIR;
        E2IR: ref_state <= tms ? UIR : SHIR;
        UIR: ref_state <= tms ? SDR : RTI;
        default: ref_state <= TLR;
      endcase
    end
  end

  logic tdo_before_rise;
  always @(negedge tck) begin
    #2;
    checks++;
    if (trst_n && tdo_en !== (ref_state == SHDR || ref_state == SHIR)) begin
      $display("ERROR: tdo_en %b in state %s", tdo_en, ref_state.name());
      errors++;
    end
  end

  // tdo must hold across the rising edge
  always @(posedge tck) begin
    tdo_before_rise = tdo;
    #1;
    if (tdo !== tdo_before_rise) begin
      $display("ERROR: tdo changed at the rising edge of tck");
      errors++;
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      $display("ERROR: %s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  logic tap_req;
  assign tap_req = bist_req;

  `include "tap_tasks.svh"

  always @(posedge stub_rst_n) core_leaves = $realtime;

  task automatic core_reset();
    rst_n = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
  endtask

  initial begin
    logic [63:0] captured;
    logic [3:0] ir_captured;
    logic [19:0] status;
    int runs_before;
    realtime start;

    #3;
    trst_n = 1'b0;
    rst_n = 1'b0;
    #(reset_length + 20);
    rst_n = 1'b1;
    #40;
    trst_n = 1'b1;

    // IDCODE straight after reset, without an instruction scan
    go(1'b0);
    dr_scan(32, 64'd0, captured);
    check("IDCODE after reset", captured[31:0], IDCODE_VALUE);

    // instruction capture and IDCODE with trailing bits
    ir_scan(4'b0001, ir_captured);
    check("IR capture", {28'd0, ir_captured}, 32'h5);
    dr_scan(40, 64'hA5_0000_0000, captured);
    check("IDCODE", captured[31:0], IDCODE_VALUE);
    check("IDCODE trailing bits", {24'd0, captured[39:32]}, 32'h0);
    dr_scan(64, 64'hDEAD_BEEF_0000_0000, captured, 10);
    check("IDCODE through pause", captured[31:0], IDCODE_VALUE);
    check("IDCODE passes tdi after 32 bits", captured[63:32], 32'h0);
    dr_scan(64, 64'h0000_0000_1234_5678, captured);
    check("IDCODE shift in", captured[63:32], 32'h1234_5678);

    // BYPASS for 1111 and every unused code
    for (int code = 0; code < 16; code++) begin
      if (code == 1 || code == 8 || code == 9) begin
        continue;
      end
      set_ir(code[3:0]);
      dr_scan(16, 64'h0000_0000_0000_B3C5, captured);
      check($sformatf("BYPASS %b", code[3:0]), captured[15:0], 16'h678A);
    end

    // instruction scan through Pause-IR
    go(1'b1);
    go(1'b1);
    go(1'b0);
    go(1'b0);
    step(1'b0, 1'b1, ir_captured[0]);
    step(1'b1, 1'b0, ir_captured[1]);
    go(1'b0);
    go(1'b1);
    go(1'b0);
    step(1'b0, 1'b0, ir_captured[2]);
    step(1'b1, 1'b0, ir_captured[3]);
    go(1'b1);
    go(1'b0);
    check("IR capture through pause", {28'd0, ir_captured}, 32'h5);
    dr_scan(32, 64'd0, captured);
    check("IDCODE after a paused instruction scan", captured[31:0], IDCODE_VALUE);

    // Test-Logic-Reset through TMS loads IDCODE
    set_ir(4'b1111);
    tms_reset();
    dr_scan(32, 64'd0, captured);
    check("IDCODE after TMS reset", captured[31:0], IDCODE_VALUE);

    // MBIST_CTRL write and read back; bits 3:2 read zero
    write_ctrl(4'b1110);
    dr_scan(4, 64'd0, captured);
    check("MBIST_CTRL read back", captured[3:0], 4'b0010);
    check("no request for a background write", {31'd0, bist_req}, 32'd0);
    expect_status("status after reset", 20'd0);

    // a passing run with checkerboard background
    stub_mask = 16'h0000;
    stub_cycles = 200;
    runs_before = core_runs;
    write_ctrl(4'b0011);
    check("request", {31'd0, bist_req}, 32'd1);
    check("background", {31'd0, bist_background}, 32'd1);
    expect_status("status while busy", 20'b0100);
    wait_done();
    expect_status("status after a passing run", 20'b0001);
    check("stub background", {31'd0, stub_background}, 32'd1);
    check("one run", core_runs - runs_before, 1);
    write_ctrl(4'b0010);
    check("request lowered", {31'd0, bist_req}, 32'd0);
    repeat (8) go(1'b0);
    check("acknowledge lowered", {31'd0, bist_ack}, 32'd0);
    expect_status("done stays", 20'b0001);

    // a failing run with solid background
    stub_mask = 16'h8421;
    runs_before = core_runs;
    write_ctrl(4'b0001);
    check("background solid", {31'd0, bist_background}, 32'd0);
    wait_done();
    expect_status("status after a failing run", {16'h8421, 4'b0011});
    check("stub background solid", {31'd0, stub_background}, 32'd0);
    // request lowered and raised at once: the new request waits for the acknowledge to fall
    write_ctrl(4'b0000);
    write_ctrl(4'b0001);
    wait_done();
    expect_status("second failing run", {16'h8421, 4'b0011});
    check("two runs", core_runs - runs_before, 2);
    write_ctrl(4'b0000);

    // request lowered during a run: the run finishes and reads as done
    stub_mask = 16'h0010;
    stub_cycles = 2000;
    runs_before = core_runs;
    write_ctrl(4'b0001);
    write_ctrl(4'b0000);
    check("request held during the run", {31'd0, bist_req}, 32'd1);
    wait_done();
    expect_status("run finished after the request was lowered", {16'h0010, 4'b0011});
    check("request lowered after done", {31'd0, bist_req}, 32'd0);

    // core reset during a run: lost, busy until the request is lowered, never done
    stub_mask = 16'h0000;
    stub_cycles = 2000;
    runs_before = core_runs;
    write_ctrl(4'b0001);
    expect_status("busy before the core reset", 20'b0100);
    #7;
    core_reset();
    expect_status("lost", 20'b1100);
    repeat (100) go(1'b0);
    expect_status("still lost and busy", 20'b1100);
    check("the core does not restart on the held request", core_runs - runs_before, 1);
    write_ctrl(4'b0000);
    expect_status("lost after the request fell", 20'b1000);
    // the next run clears lost
    stub_cycles = 100;
    write_ctrl(4'b0001);
    wait_done();
    expect_status("run after a lost one", 20'b0001);
    check("a new run after the lost one", core_runs - runs_before, 2);
    write_ctrl(4'b0000);

    // core reset after a finished run keeps the result
    stub_mask = 16'h0200;
    write_ctrl(4'b0001);
    wait_done();
    #7;
    core_reset();
    expect_status("result kept over a core reset", {16'h0200, 4'b0011});
    write_ctrl(4'b0000);
    repeat (4) go(1'b0);

    // trst during a run: the request falls, the result is dropped, no new run starts
    stub_cycles = 400;
    runs_before = core_runs;
    write_ctrl(4'b0001);
    repeat (8) go(1'b0);
    check("run started before trst", {31'd0, core_busy}, 32'd1);
    @(negedge tck);
    #3;
    trst_n = 1'b0;
    #60;
    check("request low in trst", {31'd0, bist_req}, 32'd0);
    check("tdo_en low in trst", {31'd0, tdo_en}, 32'd0);
    trst_n = 1'b1;
    go(1'b0);
    expect_status("status after trst", 20'd0);
    wait (!core_busy);
    repeat (8) go(1'b0);
    expect_status("result of the cut run dropped", 20'd0);
    check("one run only", core_runs - runs_before, 1);

    // test mode holds the request low
    test_mode = 1'b1;
    runs_before = core_runs;
    write_ctrl(4'b0001);
    repeat (20) go(1'b0);
    check("request held low in test mode", {31'd0, bist_req}, 32'd0);
    expect_status("no run in test mode", 20'd0);
    test_mode = 1'b0;
    repeat (2) go(1'b0);
    check("request after test mode", {31'd0, bist_req}, 32'd1);
    wait_done();
    expect_status("run after test mode", {16'h0200, 4'b0011});
    check("one run after test mode", core_runs - runs_before, 1);
    write_ctrl(4'b0000);

    // trst_n with TCK stopped, the core's run finished or still going when TCK runs again
    stub_mask = 16'h0000;
    stub_cycles = 2000;
    trst_tck_stopped(6000);
    trst_tck_stopped(20);

    // where the run request rises, counted from the start of an MBIST_CTRL write
    start = $realtime;
    write_ctrl(4'b0001);
    request_offset = request_rise - start;
    wait_done();
    write_ctrl(4'b0000);
    repeat (8) go(1'b0);

    // rst_n released at every quarter clk period from two TCK periods and four clk periods before
    // the request rises
    stub_cycles = 40;
    for (realtime shift = -(4 * tck_half + 8 * clk_half); shift <= 6 * clk_half; shift += clk_half / 2) begin
      release_near_request(shift);
    end
    $display("release sweep: %0d runs done, %0d requests lost", sweep_runs, sweep_lost);
    $display("release sweep: requests rose %0d times before the core left reset, %0d times within two clk periods after, %0d times later",
             sweep_before, sweep_either, sweep_after);
    check("release sweep reached each side of the core reset", {29'd0, sweep_before > 0, sweep_either > 0, sweep_after > 0}, 32'd7);
    check("release sweep saw both outcomes", {30'd0, sweep_runs > 0, sweep_lost > 0}, 32'd3);

    if (errors == 0) begin
      $display("%0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
