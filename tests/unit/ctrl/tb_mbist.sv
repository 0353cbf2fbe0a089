`timescale 1ns/1ps

module tb_mbist;

  logic         clk = 1'b0;
  logic         rst_n_raw = 1'b1;
  logic         rst_n;
  logic         bist_req = 1'b0;
  logic         bist_background = 1'b0;
  logic         bist_ack;
  logic         bist_run;
  logic         bist_refused;
  logic [15:0]  bist_result;
  logic         func_stop;
  logic         func_clear;
  logic         ring_bist_en;
  logic         ring_bist_wr_men;
  logic [8:0]   ring_bist_wr_addr;
  logic [31:0]  ring_bist_wr_data;
  logic         ring_bist_rd_men;
  logic [8:0]   ring_bist_rd_addr;
  logic [127:0] ring_rd_data;
  logic [127:0] ring_rd_raw;
  logic         lane_bist_mode;
  logic         lane_bist_men;
  logic         lane_bist_wen;
  logic         lane_bist_ren;
  logic [8:0]   lane_bist_addr;
  logic [1:0]   lane_bist_pattern;
  logic         lane_bist_check;
  logic         lane_bist_clear;
  logic [11:0]  lane_bist_fail;

  int errors = 0;
  int checks = 0;

  realtime clk_half = 4.255;
  always #(clk_half) clk = ~clk;

  // the TAP in front of the core for the reset cases; TCK stops low while tck_enable is low
  realtime tck_half = 25.0;
  realtime reset_length;
  logic    tck = 1'b0;
  logic    tck_enable = 1'b1;
  logic    trst_n = 1'b1;
  logic    tms = 1'b1;
  logic    tdi = 1'b0;
  logic    tdo;
  logic    tdo_en;
  logic    tap_mode = 1'b0;
  logic    tap_req;
  logic    tap_background;
  logic    core_req;
  logic    core_background;

  always begin
    #(tck_half);
    if (tck_enable || tck) tck = ~tck;
  end

  assign core_req = tap_mode ? tap_req : bist_req;
  assign core_background = tap_mode ? tap_background : bist_background;

  feb_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .test_mode       (1'b0),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .bist_req        (tap_req),
    .bist_background (tap_background),
    .bist_ack        (bist_ack),
    .bist_run        (bist_run),
    .bist_refused    (bist_refused),
    .bist_result     (bist_result)
  );

  feb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_raw),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  feb_mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .bist_req          (core_req),
    .bist_background   (core_background),
    .bist_ack          (bist_ack),
    .bist_run          (bist_run),
    .bist_refused      (bist_refused),
    .bist_result       (bist_result),
    .func_stop         (func_stop),
    .func_clear        (func_clear),
    .ring_bist_en      (ring_bist_en),
    .ring_bist_wr_men  (ring_bist_wr_men),
    .ring_bist_wr_addr (ring_bist_wr_addr),
    .ring_bist_wr_data (ring_bist_wr_data),
    .ring_bist_rd_men  (ring_bist_rd_men),
    .ring_bist_rd_addr (ring_bist_rd_addr),
    .ring_rd_data      (ring_rd_data),
    .lane_bist_mode    (lane_bist_mode),
    .lane_bist_men     (lane_bist_men),
    .lane_bist_wen     (lane_bist_wen),
    .lane_bist_ren     (lane_bist_ren),
    .lane_bist_addr    (lane_bist_addr),
    .lane_bist_pattern (lane_bist_pattern),
    .lane_bist_check   (lane_bist_check),
    .lane_bist_clear   (lane_bist_clear),
    .lane_bist_fail    (lane_bist_fail)
  );

  // ring slots with functional traffic that stops the cycle after func_stop
  logic [3:0] ring_men;
  logic       func_wr_men;
  logic       func_rd_men;
  logic [8:0] func_wr_addr;
  logic [8:0] func_rd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      func_wr_men <= 1'b0;
      func_rd_men <= 1'b0;
    end else begin
      func_wr_men <= !func_stop && ($urandom_range(0, 1) == 0);
      func_rd_men <= !func_stop && ($urandom_range(0, 1) == 0);
    end
  end

  always_ff @(posedge clk) begin
    func_wr_addr <= 9'($urandom);
    func_rd_addr <= 9'($urandom);
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_ring
    feb_sram_2p u_slot (
      .clk          (clk),
      .scan_en      (1'b0),
      .wr_men       (func_wr_men),
      .wr_addr      (func_wr_addr),
      .wr_data      (32'hFEED_0000 | slot),
      .rd_men       (func_rd_men),
      .rd_addr      (func_rd_addr),
      .rd_data      (ring_rd_raw[32*slot +: 32]),
      .bist_en      (ring_bist_en),
      .bist_wr_men  (ring_bist_wr_men),
      .bist_wr_addr (ring_bist_wr_addr),
      .bist_wr_data (ring_bist_wr_data),
      .bist_rd_men  (ring_bist_rd_men),
      .bist_rd_addr (ring_bist_rd_addr)
    );
    assign ring_men[slot] = func_wr_men || func_rd_men || ring_bist_wr_men || ring_bist_rd_men;
  end

  // ring faults on the read data, by slot and read address
  int          ring_stuck_slot = -1;
  int          ring_stuck_address = 0;
  logic [31:0] ring_stuck_mask = '0;
  logic        ring_stuck_value = 1'b0;
  int          ring_bridge_slot = -1;
  int          ring_bridge_address = 0;
  logic [8:0]  ring_read_address;

  always_ff @(posedge clk) begin
    if (ring_bist_rd_men) begin
      ring_read_address <= ring_bist_rd_addr;
    end
  end

  // the ring registers read data at the slot pins before the bist sees it
  logic [127:0] ring_rd_faulty;

  always_ff @(posedge clk) begin
    ring_rd_data <= ring_rd_faulty;
  end

  always_comb begin
    ring_rd_faulty = ring_rd_raw;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot == ring_stuck_slot && ring_read_address == 9'(ring_stuck_address)) begin
        if (ring_stuck_value) begin
          ring_rd_faulty[32*slot +: 32] = ring_rd_raw[32*slot +: 32] | ring_stuck_mask;
        end else begin
          ring_rd_faulty[32*slot +: 32] = ring_rd_raw[32*slot +: 32] & ~ring_stuck_mask;
        end
      end
      // bits 0 and 1 bridged as a wired AND: seen only with a checkerboard background
      if (slot == ring_bridge_slot && ring_read_address == 9'(ring_bridge_address)) begin
        ring_rd_faulty[32*slot] = ring_rd_raw[32*slot] & ring_rd_raw[32*slot + 1];
        ring_rd_faulty[32*slot + 1] = ring_rd_raw[32*slot] & ring_rd_raw[32*slot + 1];
      end
    end
  end

  // lanes
  logic [2:0] lane_men [4];
  logic [2:0] lane_en [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tb_lane_bist_stub u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .bist_mode    (lane_bist_mode),
      .bist_men     (lane_bist_men),
      .bist_wen     (lane_bist_wen),
      .bist_ren     (lane_bist_ren),
      .bist_addr    (lane_bist_addr),
      .bist_pattern (lane_bist_pattern),
      .bist_check   (lane_bist_check),
      .bist_clear   (lane_bist_clear),
      .bist_fail    (lane_bist_fail[3*lane +: 3]),
      .any_men      (lane_men[lane]),
      .bist_en      (lane_en[lane])
    );
  end

  // every memory: no access in the cycle before, at and after a BIST enable change
  logic [15:0] memory_men;
  logic [15:0] memory_en;
  logic [15:0] men_past;
  logic [15:0] en_past;
  logic [15:0] changed_past;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      memory_men[slot] = ring_men[slot];
      memory_en[slot] = ring_bist_en;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int m = 0; m < 3; m++) begin
        memory_men[4 + 3*lane + m] = lane_men[lane][m];
        memory_en[4 + 3*lane + m] = lane_en[lane][m];
      end
    end
  end

  // a core reset drops every enable at once, so the rule is judged only out of reset
  int enable_changes = 0;
  logic reset_past = 1'b1;
  always @(posedge clk) begin
    reset_past <= !rst_n;
    for (int i = 0; i < 16 && rst_n && !reset_past; i++) begin
      if (memory_en[i] !== en_past[i]) begin
        enable_changes++;
        if (memory_men[i] || men_past[i]) begin
          $display("ERROR: %0t memory %0d accessed next to a BIST enable change", $time, i);
          errors++;
        end
      end
      if (changed_past[i] && memory_men[i]) begin
        $display("ERROR: %0t memory %0d accessed in the cycle after a BIST enable change", $time, i);
        errors++;
      end
    end
    changed_past <= memory_en ^ en_past;
    men_past <= memory_men;
    en_past <= memory_en;
  end

  // command stream against March C-: one entry per BIST cycle, compared as it goes
  int          op_index = 0;
  int          op_total = 0;
  logic        recording = 1'b0;
  logic        expect_write [5120];
  logic [8:0]  expect_address [5120];
  logic        expect_value [5120];

  initial begin
    int n;
    n = 0;
    for (int e = 0; e < 6; e++) begin
      for (int k = 0; k < 512; k++) begin
        int a;
        a = (e == 3 || e == 4) ? 511 - k : k;
        case (e)
          0: begin
            expect_write[n] = 1; expect_address[n] = 9'(a); expect_value[n] = 0; n++;
          end
          5: begin
            expect_write[n] = 0; expect_address[n] = 9'(a); expect_value[n] = 0; n++;
          end
          default: begin
            expect_write[n] = 0; expect_address[n] = 9'(a); expect_value[n] = (e == 2 || e == 4); n++;
            expect_write[n] = 1; expect_address[n] = 9'(a); expect_value[n] = (e == 1 || e == 3); n++;
          end
        endcase
      end
    end
  end

  function automatic logic [31:0] expand(input logic [1:0] pattern);
    case (pattern)
      2'd0: return 32'h0000_0000;
      2'd1: return 32'hFFFF_FFFF;
      2'd2: return 32'h5555_5555;
      default: return 32'hAAAA_AAAA;
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n && (lane_bist_men || ring_bist_wr_men || ring_bist_rd_men)) begin
      op_total++;
      checks++;
      if (op_index >= 5120) begin
        $display("ERROR: more than 5120 BIST cycles");
        errors++;
      end else if (lane_bist_wen !== expect_write[op_index]
          || lane_bist_ren !== !expect_write[op_index]
          || lane_bist_check !== !expect_write[op_index]
          || lane_bist_addr !== expect_address[op_index]
          || lane_bist_pattern !== {bist_background_run, expect_value[op_index]}
          || ring_bist_wr_men !== expect_write[op_index]
          || ring_bist_rd_men !== !expect_write[op_index]
          || (expect_write[op_index] && ring_bist_wr_addr !== expect_address[op_index])
          || (!expect_write[op_index] && ring_bist_rd_addr !== expect_address[op_index])
          || (expect_write[op_index] && ring_bist_wr_data !== expand(lane_bist_pattern))) begin
        $display("ERROR: BIST cycle %0d: wen %b ren %b addr %0d pattern %0d, expected write %b addr %0d value %b",
                 op_index, lane_bist_wen, lane_bist_ren, lane_bist_addr, lane_bist_pattern,
                 expect_write[op_index], expect_address[op_index], expect_value[op_index]);
        errors++;
      end
      op_index++;
    end
  end

  // sequence of the control outputs
  logic bist_background_run;
  int   cycle = 0;
  int   stop_cycle;
  int   ring_on_cycle;
  int   first_op_cycle;
  int   last_op_cycle;
  int   ring_off_cycle;
  int   mode_off_cycle;
  int   clear_cycle;
  int   clear_count;
  int   resume_cycle;
  int   ack_cycle;
  logic first_op_seen;

  always @(posedge clk) begin
    cycle++;
    if ($rose(func_stop)) stop_cycle = cycle;
    if ($rose(ring_bist_en)) ring_on_cycle = cycle;
    if ($fell(ring_bist_en)) ring_off_cycle = cycle;
    if ($fell(lane_bist_mode)) mode_off_cycle = cycle;
    if (func_clear) begin
      clear_cycle = cycle;
      clear_count++;
      if (!func_stop) begin
        $display("ERROR: func_clear without func_stop");
        errors++;
      end
    end
    if ($fell(func_stop)) resume_cycle = cycle;
    if ($rose(bist_ack)) ack_cycle = cycle;
    if (lane_bist_men && !first_op_seen) begin
      first_op_cycle = cycle;
      first_op_seen = 1'b1;
    end
    if (lane_bist_men) last_op_cycle = cycle;
  end

  task automatic check(input string what, input int got, input int want);
    checks++;
    if (got !== want) begin
      $display("ERROR: %s: got %0d (%h), expected %0d (%h)", what, got, got, want, want);
      errors++;
    end
  endtask

  task automatic check_true(input string what, input logic condition);
    checks++;
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  // runs through the TAP: each starts a new command stream and ends with all of it
  int   core_runs = 0;
  logic core_busy;

  assign core_busy = func_stop;

  always @(posedge func_stop) begin
    core_runs++;
    if (tap_mode) begin
      op_index = 0;
      bist_background_run = 1'b0;
    end
  end

  always @(posedge bist_ack) begin
    if (tap_mode) begin
      check("BIST cycles of a run through the TAP", op_index, 5120);
    end
  end

  `include "tap_tasks.svh"

  always @(posedge rst_n) core_leaves = $realtime;

  task automatic core_reset();
    rst_n_raw = 1'b0;
    #(reset_length);
    rst_n_raw = 1'b1;
  endtask

  task automatic clear_faults();
    ring_stuck_slot = -1;
    ring_bridge_slot = -1;
    for (int lane = 0; lane < 4; lane++) begin
      case (lane)
        0: begin g_lane[0].u_lane.stuck_memory = -1; g_lane[0].u_lane.alias_memory = -1; end
        1: begin g_lane[1].u_lane.stuck_memory = -1; g_lane[1].u_lane.alias_memory = -1; end
        2: begin g_lane[2].u_lane.stuck_memory = -1; g_lane[2].u_lane.alias_memory = -1; end
        default: begin g_lane[3].u_lane.stuck_memory = -1; g_lane[3].u_lane.alias_memory = -1; end
      endcase
    end
  endtask

  // one run: request, wait for the acknowledge, check the sequence, lower the request
  task automatic run(input string what, input logic background, input logic [15:0] want);
    bist_background_run = background;
    op_index = 0;
    clear_count = 0;
    first_op_seen = 1'b0;
    @(posedge clk);
    #1;
    bist_background = background;
    bist_req = 1'b1;
    // the setting may change once the run has started
    wait (func_stop);
    #1;
    bist_background = !background;
    wait (bist_ack);
    @(posedge clk);
    #1;
    check({what, ": result"}, bist_result, want);
    check({what, ": BIST cycles"}, op_index, 5120);
    check({what, ": func_clear pulses"}, clear_count, 1);
    check_true({what, ": two quiet cycles before the ring enable"}, ring_on_cycle - stop_cycle >= 3);
    check_true({what, ": a quiet cycle after the ring enable"}, first_op_cycle - ring_on_cycle >= 2);
    check_true({what, ": quiet cycles before the ring enable falls"}, ring_off_cycle - last_op_cycle >= 2);
    check_true({what, ": quiet cycles before the lane mode falls"}, mode_off_cycle - ring_off_cycle >= 2);
    check_true({what, ": clear after the lane mode"}, clear_cycle > mode_off_cycle);
    check_true({what, ": function resumes after the clear"}, resume_cycle == clear_cycle + 1);
    check_true({what, ": acknowledge after the function resumes"}, ack_cycle >= resume_cycle);
    check({what, ": run length"}, ack_cycle - stop_cycle, 5120 + 16 * 5 + 1);
    repeat (20) @(posedge clk);
    check({what, ": acknowledge held"}, bist_ack, 1);
    check({what, ": run flag held"}, bist_run, 1);
    check({what, ": not refused"}, bist_refused, 0);
    #1;
    bist_req = 1'b0;
    wait (!bist_ack);
    check({what, ": run flag falls with the acknowledge"}, bist_run, 0);
    repeat (3) @(posedge clk);
    #1;
  endtask

  initial begin
    int ops_before;
    realtime start;

    // rst_n lasts the longer of four clk periods and four hclk periods; with no hclk here, four
    // periods of its rated 20 ns are taken
    reset_length = (8 * clk_half > 80.0) ? 8 * clk_half : 80.0;
    #2;
    rst_n_raw = 1'b0;
    #(reset_length);
    rst_n_raw = 1'b1;
    repeat (5) @(posedge clk);

    check("idle func_stop", func_stop, 0);
    check("idle lane_bist_mode", lane_bist_mode, 0);
    check("idle ring_bist_en", ring_bist_en, 0);

    // good memories
    run("solid", 1'b0, 16'h0000);
    $display("%0t: run of %0d cycles", $time, ack_cycle - stop_cycle);
    run("checkerboard", 1'b1, 16'h0000);

    // ring slot 2, bit 5 stuck at 1 at address 100
    ring_stuck_slot = 2;
    ring_stuck_address = 100;
    ring_stuck_mask = 32'h0000_0020;
    ring_stuck_value = 1'b1;
    run("ring stuck at 1", 1'b0, 16'h0004);
    clear_faults();

    // lane 1 bank 1, bit 31 stuck at 0 at address 511
    g_lane[1].u_lane.stuck_memory = 2;
    g_lane[1].u_lane.stuck_address = 511;
    g_lane[1].u_lane.stuck_mask = 32'h8000_0000;
    g_lane[1].u_lane.stuck_value = 1'b0;
    run("lane stuck at 0", 1'b1, 16'h0200);
    clear_faults();

    // lane 3 window memory, address 8 reads what was written to address 7
    g_lane[3].u_lane.alias_memory = 0;
    g_lane[3].u_lane.alias_from = 7;
    g_lane[3].u_lane.alias_to = 8;
    run("lane address fault", 1'b0, 16'h2000);
    clear_faults();

    // a bridge between bits 0 and 1 of ring slot 1, seen only with the checkerboard
    ring_bridge_slot = 1;
    ring_bridge_address = 33;
    run("bridge with solid background", 1'b0, 16'h0000);
    run("bridge with checkerboard", 1'b1, 16'h0002);
    clear_faults();

    // several at once, and the sticky flags cleared by the next run
    ring_stuck_slot = 0;
    ring_stuck_address = 0;
    ring_stuck_mask = 32'h0001_0000;
    ring_stuck_value = 1'b1;
    g_lane[0].u_lane.stuck_memory = 1;
    g_lane[0].u_lane.stuck_address = 256;
    g_lane[0].u_lane.stuck_mask = 32'h0000_0001;
    g_lane[0].u_lane.stuck_value = 1'b1;
    g_lane[2].u_lane.stuck_memory = 0;
    g_lane[2].u_lane.stuck_address = 3;
    g_lane[2].u_lane.stuck_mask = 32'h0000_0100;
    g_lane[2].u_lane.stuck_value = 1'b0;
    run("several faults", 1'b1, 16'h0421);
    clear_faults();
    run("flags cleared", 1'b0, 16'h0000);

    // request lowered during the run: the run finishes, the acknowledge pulses
    bist_background_run = 1'b0;
    op_index = 0;
    @(posedge clk);
    #1;
    bist_background = 1'b0;
    bist_req = 1'b1;
    repeat (100) @(posedge clk);
    #1;
    bist_req = 1'b0;
    wait (bist_ack);
    check("run with the request lowered", op_index, 5120);
    repeat (4) @(posedge clk);
    check("acknowledge falls", bist_ack, 0);
    repeat (10) @(posedge clk);

    // core reset during the run: everything back to reset values, no restart on the held request
    op_index = 0;
    @(posedge clk);
    #1;
    bist_req = 1'b1;
    repeat (2000) @(posedge clk);
    #3;
    rst_n_raw = 1'b0;
    #1;
    check("reset func_stop", func_stop, 0);
    check("reset lane_bist_mode", lane_bist_mode, 0);
    check("reset ring_bist_en", ring_bist_en, 0);
    check("reset enables", {lane_bist_men, ring_bist_wr_men, ring_bist_rd_men}, 0);
    check("reset result", bist_result, 0);
    #(reset_length - 1);
    rst_n_raw = 1'b1;
    ops_before = op_total;
    check("no run flag in reset", bist_run, 0);
    check("no refusal in reset", bist_refused, 0);
    repeat (6000) @(posedge clk);
    check("no run on a request held over the reset", op_total - ops_before, 0);
    check("no stop on a request held over the reset", func_stop, 0);
    check("request held over the reset refused", bist_refused, 1);
    check("no run flag on a refused request", bist_run, 0);
    #1;
    bist_req = 1'b0;
    repeat (5) @(posedge clk);
    check("refusal falls with the request", bist_refused, 0);
    run("after a core reset", 1'b1, 16'h0000);

    // through the TAP: trst_n with TCK stopped, the run finished or still going when TCK runs again
    tap_mode = 1'b1;
    trst_n = 1'b0;
    #60;
    trst_n = 1'b1;
    go(1'b0);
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
    for (realtime shift = -(4 * tck_half + 8 * clk_half); shift <= 6 * clk_half; shift += clk_half / 2) begin
      release_near_request(shift);
    end
    $display("release sweep: %0d runs done, %0d requests lost", sweep_runs, sweep_lost);
    $display("release sweep: requests rose %0d times before the core left reset, %0d times within two clk periods after, %0d times later",
             sweep_before, sweep_either, sweep_after);
    check("release sweep reached each side of the core reset", {29'd0, sweep_before > 0, sweep_either > 0, sweep_after > 0}, 32'd7);
    check("release sweep saw runs", int'(sweep_runs > 0), 1);
    check("release sweep saw lost requests", int'(sweep_lost > 0), 1);

    if (errors == 0) begin
      $display("%0d checks, %0d enable changes seen", checks, enable_changes);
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
