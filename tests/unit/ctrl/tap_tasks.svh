// one tck cycle: inputs change on the falling edge, tdo is sampled on the rising edge
task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
  #1;
endtask

task automatic go(input logic tms_value);
  logic unused;
  step(tms_value, 1'b0, unused);
endtask

task automatic tms_reset();
  repeat (5) go(1'b1);
  go(1'b0);
endtask

// from Run-Test/Idle back to Run-Test/Idle
task automatic ir_scan(input logic [3:0] value, output logic [3:0] captured);
  go(1'b1);
  go(1'b1);
  go(1'b0);
  go(1'b0);
  for (int i = 0; i < 4; i++) begin
    step(i == 3, value[i], captured[i]);
  end
  go(1'b1);
  go(1'b0);
endtask

task automatic dr_scan(input int length, input logic [63:0] value, output logic [63:0] captured,
                       input int pause_at = -1);
  captured = '0;
  go(1'b1);
  go(1'b0);
  go(1'b0);
  for (int i = 0; i < length; i++) begin
    step(i == length - 1 || i == pause_at, value[i], captured[i]);
    if (i == pause_at) begin
      // Exit1-DR, Pause-DR twice, Exit2-DR, back to Shift-DR
      go(1'b0);
      go(1'b0);
      go(1'b1);
      go(1'b0);
    end
  end
  go(1'b1);
  go(1'b0);
endtask

task automatic set_ir(input logic [3:0] value);
  logic [3:0] captured;
  ir_scan(value, captured);
  check("instruction capture", {28'd0, captured}, 32'h5);
endtask

task automatic write_ctrl(input logic [3:0] value);
  logic [63:0] captured;
  set_ir(4'b1000);
  dr_scan(4, {60'd0, value}, captured);
  // the request register follows one cycle after the update
  go(1'b0);
endtask

// done never reads with busy or lost, and the fail bits show only with done
task automatic read_status(output logic [19:0] status);
  logic [63:0] captured;
  set_ir(4'b1001);
  dr_scan(20, 64'd0, captured);
  status = captured[19:0];
  checks++;
  if (status[0] && (status[2] || status[3])) begin
    $display("ERROR: %0t status %h reads done with busy or lost", $time, status);
    errors++;
  end
  if (!status[0] && (status[1] || status[19:4] != '0)) begin
    $display("ERROR: %0t status %h shows fail bits without done", $time, status);
    errors++;
  end
endtask

task automatic expect_status(input string what, input logic [19:0] want);
  logic [19:0] status;
  read_status(status);
  check(what, {12'd0, status}, {12'd0, want});
endtask

task automatic wait_done();
  logic [19:0] status;
  int tries;
  tries = 0;
  do begin
    read_status(status);
    tries++;
  end while (status[2] && tries < 200);
endtask

// a request may wait for the previous run's acknowledge, so this waits for done or lost
task automatic wait_result();
  logic [19:0] status;
  int tries;
  tries = 0;
  do begin
    read_status(status);
    tries++;
  end while (!status[0] && !status[3] && tries < 400);
endtask

// the bench sets core_leaves when the core leaves reset, and request_offset to where the request
// rises after the start of write_ctrl
realtime request_rise = 0;
realtime core_leaves = 0;
realtime request_offset;

always @(posedge tap_req) request_rise = $realtime;

// trst_n pulsed 1000 clk cycles into a run with TCK stopped low; TCK runs again after wait_cycles
// clk cycles
task automatic trst_tck_stopped(input int wait_cycles);
  int runs_before;
  runs_before = core_runs;
  write_ctrl(4'b0001);
  repeat (1000) @(posedge clk);
  check("run going before trst", {31'd0, core_busy}, 32'd1);
  @(negedge tck);
  tck_enable = 1'b0;
  repeat (20) @(posedge clk);
  tms = 1'b1;
  #3;
  trst_n = 1'b0;
  #60;
  trst_n = 1'b1;
  check("request low after trst", {31'd0, tap_req}, 32'd0);
  repeat (wait_cycles) @(posedge clk);
  tck_enable = 1'b1;
  go(1'b1);
  go(1'b0);
  expect_status($sformatf("status after trst with TCK stopped, %0d cycles", wait_cycles), 20'd0);
  write_ctrl(4'b0001);
  wait_result();
  expect_status($sformatf("run after trst with TCK stopped, %0d cycles", wait_cycles), 20'h00001);
  check($sformatf("one run after trst, %0d cycles", wait_cycles), core_runs - runs_before, 2);
  write_ctrl(4'b0000);
  repeat (8) go(1'b0);
endtask

// rst_n released at shift from the rise of the run request; the status must agree with the core
int sweep_runs = 0;
int sweep_lost = 0;
int sweep_before = 0;
int sweep_either = 0;
int sweep_after = 0;

task automatic release_near_request(input realtime shift);
  logic [19:0] status;
  realtime start;
  realtime release_at;
  int runs_before;
  logic seen_done;
  logic seen_lost;
  logic ran;
  runs_before = core_runs;
  start = $realtime;
  release_at = start + request_offset + shift;
  if (release_at - reset_length <= start) begin
    $display("ERROR: release at %0.3f ns cannot be reached", shift);
    errors++;
    return;
  end
  fork
    write_ctrl(4'b0001);
    begin
      #(release_at - reset_length - start);
      core_reset();
    end
  join
  seen_done = 1'b0;
  seen_lost = 1'b0;
  status = '0;
  for (int tries = 0; tries < 100 && !status[0] && !status[3]; tries++) begin
    read_status(status);
    seen_done |= status[0];
    seen_lost |= status[3];
    // busy alone until the run is done or the request is lost
    checks++;
    if (!status[0] && !status[3] && status != 20'h00004) begin
      $display("ERROR: release at %0.3f ns: status %h before done or lost", shift, status);
      errors++;
    end
  end
  repeat (2) begin
    read_status(status);
    seen_done |= status[0];
    seen_lost |= status[3];
  end
  ran = core_runs != runs_before;
  checks++;
  if (request_rise < start || core_leaves < start) begin
    $display("ERROR: release at %0.3f ns: the request rose or the core left reset before this attempt", shift);
    errors++;
  end
  checks++;
  if (ran && (!seen_done || seen_lost || status != 20'h00001)) begin
    $display("ERROR: release at %0.3f ns: the core ran, status %h, done seen %b, lost seen %b",
             shift, status, seen_done, seen_lost);
    errors++;
  end
  if (!ran && (!seen_lost || seen_done || status != 20'h0000C)) begin
    $display("ERROR: release at %0.3f ns: no run, status %h, done seen %b, lost seen %b",
             shift, status, seen_done, seen_lost);
    errors++;
  end
  // A request that rose before the core left reset (the second rising clk edge after rst_n rose)
  // is lost and never run, and one that rose more than two clk periods after that edge is run.
  // Either outcome is accepted in between, since whether the core saw the request low first
  // depends on its request synchronizer.
  checks++;
  if (request_rise < core_leaves) begin
    sweep_before++;
    if (ran) begin
      $display("ERROR: release at %0.3f ns: a request that rose %0.3f ns before the core left reset was run",
               shift, core_leaves - request_rise);
      errors++;
    end else if (!seen_lost) begin
      $display("ERROR: release at %0.3f ns: a request that rose %0.3f ns before the core left reset was not reported lost",
               shift, core_leaves - request_rise);
      errors++;
    end
  end else if (request_rise > core_leaves + 4 * clk_half) begin
    sweep_after++;
    if (!ran) begin
      $display("ERROR: release at %0.3f ns: a request that rose %0.3f ns after the core left reset was not run",
               shift, request_rise - core_leaves);
      errors++;
    end
  end else begin
    sweep_either++;
  end
  sweep_runs += int'(ran);
  sweep_lost += int'(!ran);
  write_ctrl(4'b0000);
  repeat (8) go(1'b0);
  expect_status($sformatf("release at %0.3f ns, after the request fell", shift), ran ? 20'h00001 : 20'h00008);
  check($sformatf("release at %0.3f ns, runs", shift), core_runs - runs_before, int'(ran));
  if (!ran) begin
    write_ctrl(4'b0001);
    wait_done();
    expect_status($sformatf("release at %0.3f ns, next run", shift), 20'h00001);
    write_ctrl(4'b0000);
    repeat (8) go(1'b0);
  end
endtask
