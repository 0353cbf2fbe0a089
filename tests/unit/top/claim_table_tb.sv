`timescale 1ns / 1ps

module claim_table_tb;

  parameter int CLAIM_ENTRIES = 16;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     scan_en = 1'b0;
  logic                     func_stop = 1'b0;
  logic                     func_clear = 1'b0;
  logic [3:0]               cfg_claim_tol = 4'd1;
  logic [3:0]               cfg_track_tol = 4'd3;
  logic [CLAIM_ENTRIES-1:0] entry_free;
  logic [CLAIM_ENTRIES-1:0] entry_active;
  logic                     hdr_start = 1'b0;
  logic                     hdr_window = 1'b0;
  logic                     hdr_release = 1'b0;
  logic [4:0]               hdr_tag = '0;
  logic [22:0]              hdr_ts = '0;
  logic                     short_drop = 1'b0;
  logic [4:0]               short_tag = '0;
  logic [3:0]               clm_req = '0;
  logic [3:0]               clm_op = '0;
  logic [3:0][4:0]          clm_tag = '0;
  logic [3:0][1:0]          clm_kind = '0;
  logic [3:0][22:0]         clm_ts = '0;
  logic [3:0][8:0]          clm_bin = '0;
  logic [3:0][8:0]          clm_coarse = '0;
  logic [3:0]               clm_ack;
  logic [3:0]               clm_grant;
  logic [3:0][127:0]        clm_ctx;
  logic [3:0]               est_valid = '0;
  logic [3:0][4:0]          est_tag = '0;
  logic [3:0][127:0]        est_ctx = '0;
  logic [3:0]               est_final = '0;
  logic [3:0][127:0]        est_result = '0;
  logic [3:0][15:0]         est_cycles = '0;
  logic [3:0]               est_ack;
  logic                     push_room = 1'b1;
  logic                     push_valid;
  logic [102:0]             push_estimate;
  logic [5:0]               free_entries;
  logic                     evt_window;
  logic [15:0]              evt_window_cycles;

  feb_claim_table #(.CLAIM_ENTRIES(CLAIM_ENTRIES)) dut (.*);

  always #4.255 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // writer commands last one cycle
  task automatic header(input int op, input int tag, input int ts);
    hdr_start = op == 1;
    hdr_window = op == 2;
    hdr_release = op == 3;
    hdr_tag = 5'(tag);
    hdr_ts = 23'(ts);
    tick();
    hdr_start = 1'b0;
    hdr_window = 1'b0;
    hdr_release = 1'b0;
  endtask

  task automatic drop(input int tag);
    short_drop = 1'b1;
    short_tag = 5'(tag);
    tick();
    short_drop = 1'b0;
  endtask

  // one lane's request, answered within four cycles when it asks alone
  task automatic request(input int lane, input logic op, input int tag, input int kind, input int ts,
                         input int coarse, input int cand, output logic granted, output logic [127:0] ctx_word);
    int waited;
    clm_req[lane] = 1'b1;
    clm_op[lane] = op;
    clm_tag[lane] = 5'(tag);
    clm_kind[lane] = 2'(kind);
    clm_ts[lane] = 23'(ts);
    clm_bin[lane] = 9'(cand);
    clm_coarse[lane] = 9'(coarse);
    tick();
    clm_req[lane] = 1'b0;
    waited = 1;
    while (!clm_ack[lane] && waited < 20) begin
      tick();
      waited++;
    end
    if (!clm_ack[lane]) begin
      fail($sformatf("lane %0d: no answer", lane));
    end else if (waited > 4) begin
      fail($sformatf("lane %0d: answer after %0d cycles", lane, waited));
    end
    granted = clm_grant[lane];
    ctx_word = clm_ctx[lane];
    tick();
  endtask

  task automatic give_back(input int lane, input int tag, input logic [127:0] ctx_word, input logic final_window,
                           input logic [127:0] result);
    int waited;
    est_valid[lane] = 1'b1;
    est_tag[lane] = 5'(tag);
    est_ctx[lane] = ctx_word;
    est_final[lane] = final_window;
    est_result[lane] = result;
    est_cycles[lane] = 16'(5000 + lane);
    tick();
    est_valid[lane] = 1'b0;
    waited = 1;
    while (!est_ack[lane] && waited < 20) begin
      tick();
      waited++;
    end
    if (!est_ack[lane]) begin
      fail($sformatf("lane %0d: return not acknowledged", lane));
    end
    tick();
  endtask

  // push and counter events
  int pushes = 0;
  int windows = 0;
  logic [102:0] last_push;
  always @(posedge clk) begin
    if (push_valid) begin
      pushes++;
      last_push = push_estimate;
    end
    if (evt_window) begin
      windows++;
    end
  end

  // operations from the reference model
  task automatic replay(input string path);
    int file;
    int op, lane, tag, kind, ts, coarse, cand, expect_value;
    logic [CLAIM_ENTRIES-1:0] free_mask;
    logic [CLAIM_ENTRIES-1:0] active_mask;
    logic [127:0] ctx_word;
    logic [127:0] answer;
    logic granted;
    int lines = 0;
    int grants = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", op, lane, tag, kind, ts, coarse, cand,
                   expect_value, free_mask, active_mask, ctx_word) == 11) begin
      lines++;
      case (op)
        1, 2, 3: header(op, tag, ts);
        4: drop(tag);
        5: give_back(lane, tag, ctx_word, 1'b0, '0);
        6: begin
          request(lane, 1'b1, tag, kind, ts, coarse, cand, granted, answer);
          grants += int'(granted);
          if (granted !== expect_value[0]) begin
            fail($sformatf("line %0d: claim tag %0d kind %0d ts %h coarse %0d cand %0d: grant %0d, model %0d",
                           lines, tag, kind, ts, coarse, cand, granted, expect_value));
          end
        end
        7: begin
          request(lane, 1'b0, tag, 0, 0, 0, 0, granted, answer);
          if (answer !== ctx_word) begin
            fail($sformatf("line %0d: ctx_word of tag %0d is %h, model %h", lines, tag, answer, ctx_word));
          end
        end
        9: begin
          cfg_claim_tol = 4'(tag);
          cfg_track_tol = 4'(kind);
        end
        default: ;
      endcase
      // let freeing and the sweep settle pushes_before comparing states
      tick(CLAIM_ENTRIES + 3);
      if (entry_free !== free_mask || entry_active !== active_mask) begin
        fail($sformatf("line %0d: free %h active %h, model free %h active %h", lines, entry_free, entry_active,
                       free_mask, active_mask));
      end
      if (free_entries !== 6'($countones(free_mask))) begin
        fail($sformatf("line %0d: free_entries %0d", lines, free_entries));
      end
    end
    $fclose(file);
    $display("replayed %0d operations, %0d grants", lines, grants);
    if (lines < 100) begin
      fail("too few operations");
    end
  endtask

  // lanes asking together
  task automatic together();
    int answered [4];
    int waited;
    logic [3:0] seen;
    // tags 2 and 3 are active and overlapping; lanes 1 and 2 ask for one tone in the same cycle
    header(1, 2, 1000);
    header(2, 2, 1000);
    header(1, 3, 1200);
    header(2, 3, 1200);
    header(2, 3, 1712);
    tick(4);
    for (int lane = 1; lane <= 2; lane++) begin
      clm_req[lane] = 1'b1;
      clm_op[lane] = 1'b1;
      clm_tag[lane] = 5'(lane + 1);
      clm_kind[lane] = 2'd0;
      clm_ts[lane] = 23'd1200;
      clm_bin[lane] = 9'd40;
      clm_coarse[lane] = 9'd40;
    end
    tick();
    clm_req = '0;
    seen = '0;
    waited = 1;
    while (seen != 4'b0110 && waited < 20) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (clm_ack[lane]) begin
          seen[lane] = 1'b1;
          answered[lane] = waited;
          if (lane == 1 && !clm_grant[lane]) fail("first lane not granted");
          if (lane == 2 && clm_grant[lane]) fail("second lane granted the same tone");
        end
      end
      tick();
      waited++;
    end
    if (seen != 4'b0110) fail("lanes 1 and 2 not both answered");
    if (answered[1] != 4 || answered[2] != 5) begin
      fail($sformatf("answers after %0d and %0d cycles", answered[1], answered[2]));
    end

    // tag 2's tone, moved by 512 samples, stays claimed against tag 3
    clm_req[2] = 1'b1;
    clm_ts[2] = 23'd1712;
    clm_bin[2] = 9'(40 + 512);
    tick();
    clm_req[2] = 1'b0;
    tick(3);
    if (!clm_ack[2] || clm_grant[2]) fail("tag 3 granted tag 2's moved tone");
    tick();

    // all four lanes at once: each answered within seven cycles, in round-robin order
    header(1, 4, 1300);
    header(2, 4, 1300);
    header(1, 5, 1400);
    header(2, 5, 1400);
    tick(2);
    for (int lane = 0; lane < 4; lane++) begin
      clm_req[lane] = 1'b1;
      clm_op[lane] = 1'b0;
      clm_tag[lane] = 5'(lane + 2);
    end
    tick();
    clm_req = '0;
    seen = '0;
    waited = 1;
    while (seen != 4'hf && waited < 20) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (clm_ack[lane]) begin
          seen[lane] = 1'b1;
          answered[lane] = waited;
          if (clm_ctx[lane][127:105] != 23'(lane == 0 ? 1000 : 1100 + 100 * lane)) begin
            fail($sformatf("lane %0d read ts0 %0d", lane, clm_ctx[lane][127:105]));
          end
        end
      end
      tick();
      waited++;
    end
    if (seen != 4'hf) fail("not every lane answered");
    for (int lane = 0; lane < 4; lane++) begin
      if (answered[lane] > 7) fail($sformatf("lane %0d answered after %0d cycles", lane, answered[lane]));
      for (int other = lane + 1; other < 4; other++) begin
        if (answered[lane] == answered[other]) fail("two answers in one cycle");
      end
    end
  endtask

  // a ctx_word read waits for its own lane's return; a final return waits for room
  task automatic ordering();
    logic granted;
    logic [127:0] answer;
    logic [127:0] ctx_word;
    logic [127:0] result;
    int waited;
    int pushes_before;
    ctx_word = {$urandom, $urandom, $urandom, $urandom};
    result = {$urandom, $urandom, $urandom, $urandom};
    header(2, 4, 1812);
    tick(2);
    push_room = 1'b0;
    pushes_before = pushes;
    est_valid[1] = 1'b1;
    est_tag[1] = 5'd4;
    est_ctx[1] = ctx_word;
    est_final[1] = 1'b1;
    est_result[1] = result;
    tick();
    est_valid[1] = 1'b0;
    clm_req[1] = 1'b1;
    clm_op[1] = 1'b0;
    clm_tag[1] = 5'd4;
    tick();
    clm_req[1] = 1'b0;
    tick(10);
    if (est_ack[1] || clm_ack[1]) fail("return or read went ahead without room");
    // a plain return from another lane passes meanwhile
    give_back(2, 5, '0, 1'b0, '0);
    push_room = 1'b1;
    waited = 0;
    while (!est_ack[1] && waited < 10) begin
      tick();
      waited++;
    end
    if (!est_ack[1]) fail("final return not acknowledged");
    if (pushes != pushes_before + 1) fail("estimate not pushed once");
    if (last_push !== {result[127:80], result[63:25], result[15:0]}) fail("pushed estimate differs");
    waited = 0;
    while (!clm_ack[1] && waited < 10) begin
      tick();
      waited++;
    end
    if (!clm_ack[1]) fail("ctx_word read not answered after the return");
    if (clm_ctx[1][101:0] !== ctx_word[101:0] || clm_ctx[1][104:102] !== 3'd0 || clm_ctx[1][127:105] !== 23'd1300) begin
      fail($sformatf("ctx_word read %h does not hold the return", clm_ctx[1]));
    end
    tick();
    request(3, 1'b0, 5, 0, 0, 0, 0, granted, answer);
  endtask

  // packet E's claims, then empty starts stepping the timestamp by 2^21 - 1 back to back, then
  // packet F's windows in E's old sections after the wrap; idle shifts the burst by whole cycles
  int burst_grants = 0;

  task automatic header_burst(input int idle, input int base);
    localparam int WRAP = 1 << 23;
    localparam int STEP = (1 << 21) - 1;
    logic granted;
    logic [127:0] answer;
    int up_tone;
    int down_tone;
    int h0;
    up_tone = 100 + idle;
    down_tone = 300 + 2 * idle;

    // E: start window at base, down-chirp window k = 8 at base + 4096, E stays active
    header(1, 0, base);
    request(0, 1'b1, 0, 0, base, up_tone, up_tone, granted, answer);
    if (!granted) fail("burst: E's start window refused");
    give_back(0, 0, '0, 1'b0, '0);
    header(2, 0, base + 4096);
    request(1, 1'b1, 0, 2, base + 4096, down_tone, down_tone, granted, answer);
    if (!granted) fail("burst: E's down-chirp window refused");
    give_back(1, 0, '0, 1'b0, '0);

    // one empty start just before E's up section is 2^20 old, then four back to back
    tick(CLAIM_ENTRIES + 3);
    h0 = base + 4096 + (1 << 20) - 1;
    header(1, 1, h0);
    tick(CLAIM_ENTRIES + 3 + idle);
    header(1, 2, h0 + STEP);
    header(1, 3, h0 + 2 * STEP);
    header(1, 4, h0 + 3 * STEP);
    header(1, 5, base + WRAP + 50);
    for (int tag = 1; tag <= 5; tag++) begin
      drop(tag);
    end
    tick(CLAIM_ENTRIES + 3);

    // F on tag 6 asks for the bins that E's old claims predict, inside E's old sections
    header(1, 6, base + WRAP + 100);
    request(2, 1'b1, 6, 0, base + WRAP + 100, up_tone + 100, up_tone + 100, granted, answer);
    burst_grants += int'(granted);
    if (!granted) fail($sformatf("burst at %h, idle %0d: F's start window refused", base, idle));
    give_back(2, 6, '0, 1'b0, '0);
    for (int k = 8; k <= 9; k++) begin
      header(2, 6, base + WRAP + 100 + 512 * k);
      request(3, 1'b1, 6, 2, base + WRAP + 100 + 512 * k, down_tone - 100, down_tone - 100, granted, answer);
      burst_grants += int'(granted);
      if (!granted) begin
        fail($sformatf("burst at %h, idle %0d: F's down-chirp window k = %0d refused", base, idle, k));
      end
      give_back(3, 6, '0, 1'b0, '0);
    end

    // releases of tags 1 to 6, then of E
    for (int tag = 1; tag <= 6; tag++) begin
      header(3, tag, base + WRAP + 6000);
    end
    header(3, 0, base + WRAP + 6000);
    tick(CLAIM_ENTRIES + 3);
    if (entry_free !== '1) fail($sformatf("burst at %h, idle %0d: entries not freed", base, idle));
  endtask

  // the stop and clear of a memory bist run
  task automatic clear_all();
    func_stop = 1'b1;
    tick(3);
    func_clear = 1'b1;
    tick();
    func_clear = 1'b0;
    tick(2);
    func_stop = 1'b0;
    tick(2);
    if (entry_free !== '1 || free_entries != 6'(CLAIM_ENTRIES)) fail("entries not freed by the clear");
  endtask

  initial begin
    string path;
    tick(3);
    rst_n = 1'b1;
    tick(3);
    if (free_entries != 6'(CLAIM_ENTRIES)) fail("free_entries after reset");
    if (!$value$plusargs("cases=%s", path)) begin
      fail("no +cases file");
    end else begin
      replay(path);
    end
    clear_all();
    cfg_claim_tol = 4'd1;
    cfg_track_tol = 4'd3;
    together();
    ordering();
    clear_all();
    // the burst at each offset below the table size, to meet a scan of the entries at every phase
    for (int idle = 0; idle < CLAIM_ENTRIES; idle++) begin
      header_burst(idle, 23'($urandom));
    end
    $display("header bursts: %0d of %0d windows of F granted", burst_grants, 3 * CLAIM_ENTRIES);
    if (windows == 0) fail("no window events");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
