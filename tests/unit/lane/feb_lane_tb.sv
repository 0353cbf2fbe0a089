`timescale 1ns / 1ps

module feb_lane_tb;

  localparam int WINDOWS = 6;
  localparam int RUNS_MAX = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // ports
  logic         win_valid = 1'b0;
  logic         win_first = 1'b0;
  logic [39:0]  win_data = '0;
  logic         win_credit;
  logic         clm_req;
  logic         clm_op;
  logic [4:0]   clm_tag;
  logic [1:0]   clm_kind;
  logic [22:0]  clm_ts;
  logic [8:0]   clm_bin;
  logic [8:0]   clm_coarse;
  logic         clm_ack = 1'b0;
  logic         clm_grant = 1'b0;
  logic [127:0] clm_ctx = '0;
  logic         est_valid;
  logic [4:0]   est_tag;
  logic [127:0] est_ctx;
  logic         est_final;
  logic [127:0] est_result;
  logic [15:0]  est_cycles;
  logic         est_ack = 1'b0;
  logic [2:0]   cfg_cand_max = 3'd4;
  logic         bist_mode = 1'b0;
  logic         bist_men = 1'b0;
  logic         bist_wen = 1'b0;
  logic         bist_ren = 1'b0;
  logic [8:0]   bist_addr = '0;
  logic [1:0]   bist_pattern = '0;
  logic         bist_check = 1'b0;
  logic         bist_clear = 1'b0;
  logic [2:0]   bist_fail;
  logic [7:0]   scan_out;

  feb_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .win_valid    (win_valid),
    .win_first    (win_first),
    .win_data     (win_data),
    .win_credit   (win_credit),
    .clm_req      (clm_req),
    .clm_op       (clm_op),
    .clm_tag      (clm_tag),
    .clm_kind     (clm_kind),
    .clm_ts       (clm_ts),
    .clm_bin      (clm_bin),
    .clm_coarse   (clm_coarse),
    .clm_ack      (clm_ack),
    .clm_grant    (clm_grant),
    .clm_ctx      (clm_ctx),
    .est_valid    (est_valid),
    .est_tag      (est_tag),
    .est_ctx      (est_ctx),
    .est_final    (est_final),
    .est_result   (est_result),
    .est_cycles   (est_cycles),
    .est_ack      (est_ack),
    .cfg_cand_max (cfg_cand_max),
    .bist_mode    (bist_mode),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // model dumps
  logic [39:0] header_word [WINDOWS];
  logic [31:0] samples [WINDOWS][512];
  logic [31:0] expected_bank [WINDOWS][10][512];
  logic [16:0] expected_magnitude [WINDOWS][512];
  int          cand_count [WINDOWS];
  int          cand_field [WINDOWS][4][4];
  int          expected_fine [WINDOWS];

  // runs
  int           runs;
  int           run_window [RUNS_MAX];
  int           run_grant [RUNS_MAX];
  int           run_cand_max [RUNS_MAX];
  logic [127:0] run_context [RUNS_MAX];
  logic         run_final [RUNS_MAX];
  logic [127:0] run_expected_context [RUNS_MAX];
  logic [127:0] run_expected_result [RUNS_MAX];
  logic [15:0]  run_expected_fine [RUNS_MAX];

  // order of the windows sent; with +test=bist the first one is aborted by a bist run
  int           schedule [RUNS_MAX + 1];
  int           scheduled;
  int           aborted = 0;
  logic         bist_test;

  int errors = 0;
  int checks = 0;
  string cases_dir;
  string extra_dir;
  string vectors_file;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, message);
  endtask

  task automatic read_hex(input string path, output logic [31:0] words [512]);
    logic [31:0] buffer [512];
    $readmemh(path, buffer);
    words = buffer;
  endtask

  initial begin
    int file;
    int count;
    logic [39:0] header_buffer [1];
    logic [31:0] bank_buffer [512];
    logic [16:0] magnitude_buffer [512];

    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases/lane";
    end
    if (!$value$plusargs("vectors=%s", vectors_file)) begin
      vectors_file = "build/unit/lane/vectors.txt";
    end
    if (!$value$plusargs("extra=%s", extra_dir)) begin
      extra_dir = "build/unit/lane";
    end

    // windows 4 and 5 are written by the vector generator
    for (int w = 0; w < WINDOWS; w++) begin
      string dir;
      dir = (w < 4) ? cases_dir : extra_dir;
      $readmemh($sformatf("%s/win%0d_header.hex", dir, w), header_buffer);
      header_word[w] = header_buffer[0];
      $readmemh($sformatf("%s/win%0d_samples.hex", dir, w), bank_buffer);
      samples[w] = bank_buffer;
      $readmemh($sformatf("%s/win%0d_dechirp.hex", dir, w), bank_buffer);
      expected_bank[w][0] = bank_buffer;
      for (int s = 0; s < 9; s++) begin
        $readmemh($sformatf("%s/win%0d_stage%0d.hex", dir, w, s), bank_buffer);
        expected_bank[w][s + 1] = bank_buffer;
      end
      $readmemh($sformatf("%s/win%0d_mag.hex", dir, w), magnitude_buffer);
      expected_magnitude[w] = magnitude_buffer;
      file = $fopen($sformatf("%s/win%0d_cand.txt", dir, w), "r");
      if (file == 0) begin
        $fatal(1, "cannot open the candidates of window %0d", w);
      end
      cand_count[w] = 0;
      while (cand_count[w] < 4 && $fscanf(file, "%d %d %d %d\n", cand_field[w][cand_count[w]][0], cand_field[w][cand_count[w]][1],
                                          cand_field[w][cand_count[w]][2], cand_field[w][cand_count[w]][3]) == 4) begin
        cand_count[w]++;
      end
      $fclose(file);
      file = $fopen($sformatf("%s/win%0d_fine.txt", dir, w), "r");
      count = $fscanf(file, "%d", expected_fine[w]);
      $fclose(file);
    end

    file = $fopen(vectors_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vectors_file);
    end
    runs = 0;
    while (runs < RUNS_MAX && $fscanf(file, "%h %h %h %h %h %h %h %h\n", run_window[runs], run_grant[runs], run_cand_max[runs],
                                      run_context[runs], run_final[runs], run_expected_context[runs],
                                      run_expected_result[runs], run_expected_fine[runs]) == 8) begin
      runs++;
    end
    $fclose(file);
    bist_test = $test$plusargs("test=bist");
    scheduled = 0;
    if (bist_test) begin
      schedule[scheduled++] = 0;
      aborted = 1;
    end
    for (int r = 0; r < runs; r++) begin
      schedule[scheduled++] = r;
    end
    $display("BENCH read %0d windows and %0d runs", WINDOWS, runs);
  end

  // window sender, one credit after reset and one for every win_credit pulse
  int credits = 1;
  int sent = 0;
  int gap_seed = 11;

  always @(posedge clk) begin
    if (win_credit) begin
      credits <= credits + 1;
    end
  end

  task automatic send_window(input int w);
    win_valid <= 1'b1;
    win_first <= 1'b1;
    win_data <= header_word[w];
    @(posedge clk);
    for (int n = 0; n < 512; n++) begin
      if (($urandom(gap_seed + n) % 13) == 0) begin
        win_valid <= 1'b0;
        win_first <= 1'b0;
        @(posedge clk);
      end
      win_valid <= 1'b1;
      win_first <= 1'b0;
      win_data <= {8'd0, samples[w][n]};
      @(posedge clk);
    end
    win_valid <= 1'b0;
    win_data <= '0;
  endtask

  // claim table: answers a context read with the run's context and grants the run's candidate
  int started = 0;
  int attempt = 0;
  int answer_delay = 0;
  int current;
  logic answer_due = 1'b0;
  logic answer_grant;
  logic [127:0] answer_context;
  int answer_count = 0;

  always @(posedge clk) begin
    clm_ack <= 1'b0;
    clm_grant <= 1'b0;
    if (answer_due) begin
      if (answer_count == 0) begin
        clm_ack <= 1'b1;
        clm_grant <= answer_grant;
        clm_ctx <= answer_context;
        answer_due <= 1'b0;
      end else begin
        answer_count <= answer_count - 1;
      end
    end
    if (clm_req) begin
      if (answer_due) begin
        fail("claim request while one is open");
      end
      answer_due <= 1'b1;
      answer_count <= 1 + (answer_delay % 5);
      answer_delay <= answer_delay + 3;
      if (!clm_op) begin
        current = schedule[started];
        started <= started + 1;
        attempt <= 0;
        answer_context <= run_context[current];
        answer_grant <= 1'b0;
        check_header(current);
      end else begin
        current = schedule[started - 1];
        answer_grant <= attempt == run_grant[current];
        attempt <= attempt + 1;
        checks++;
        if (attempt >= cand_count[run_window[current]] || clm_bin != 9'(cand_field[run_window[current]][attempt][0])) begin
          fail($sformatf("run %0d claim %0d for bin %0d", current, attempt, clm_bin));
        end
        check_header(current);
      end
    end
  end

  task automatic check_header(input int r);
    logic [39:0] word;
    word = header_word[run_window[r]];
    if (clm_kind != word[38:37] || clm_tag != word[36:32] || clm_ts != word[31:9] || clm_coarse != word[8:0]) begin
      fail($sformatf("run %0d request fields %0d %0d %0d %0d", r, clm_kind, clm_tag, clm_ts, clm_coarse));
    end
  endtask

  // banks after the dechirp and after every stage
  logic check_due = 1'b0;
  int   check_pass;
  int   check_run = 0;

  always @(posedge clk) begin
    check_due <= 1'b0;
    if (rst_n && dut.u_seq.state_q == 2'd2 && dut.u_seq.tag_valid_q == '0 && !dut.u_seq.b_pending_q) begin
      check_due <= 1'b1;
      check_pass <= int'(dut.u_seq.pass_q);
    end
  end

  always @(negedge clk) begin
    if (check_due) begin
      int w;
      int mismatches;
      logic [31:0] word;
      w = run_window[schedule[started - 1]];
      mismatches = 0;
      for (int i = 0; i < 512; i++) begin
        if (check_pass != 0 && check_pass % 2 == 1) begin
          word = dut.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i];
        end else begin
          word = dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i];
        end
        if (word != expected_bank[w][check_pass][i]) begin
          if (mismatches < 4) begin
            fail($sformatf("run %0d window %0d pass %0d bin %0d: %08x, model %08x", started - 1, w, check_pass, i, word,
                           expected_bank[w][check_pass][i]));
          end
          mismatches++;
        end
      end
      checks++;
      if (mismatches != 0) begin
        fail($sformatf("run %0d pass %0d: %0d words differ", started - 1, check_pass, mismatches));
      end
    end
  end

  // magnitudes on the stage 8 write stream
  int magnitude_errors = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_search.mag_valid_q) begin
      int w;
      w = run_window[schedule[started - 1]];
      if (dut.u_search.mag_q != expected_magnitude[w][dut.u_search.mag_bin_q]) begin
        if (magnitude_errors < 4) begin
          fail($sformatf("window %0d magnitude of bin %0d: %0d, model %0d", w, dut.u_search.mag_bin_q, dut.u_search.mag_q,
                         expected_magnitude[w][dut.u_search.mag_bin_q]));
        end
        magnitude_errors++;
      end
      if (dut.u_search.mag_bin_q == 9'd511) begin
        checks++;
      end
    end
  end

  // candidates and fine bin
  always @(posedge clk) begin
    if (rst_n && dut.u_ctrl.state_q == 3'd1 && dut.search_ready && !dut.u_ctrl.answer_wait_q) begin
      int w;
      w = run_window[schedule[started - 1]];
      checks++;
      for (int c = 0; c < 4; c++) begin
        if (dut.cand_valid[c] != (c < cand_count[w])) begin
          fail($sformatf("run %0d candidate %0d valid %0d", started - 1, c, dut.cand_valid[c]));
        end else if (c < cand_count[w] && (dut.cand_bin[c] != 9'(cand_field[w][c][0]) || dut.cand_left[c] != 17'(cand_field[w][c][1])
                     || dut.cand_centre[c] != 17'(cand_field[w][c][2]) || dut.cand_right[c] != 17'(cand_field[w][c][3]))) begin
          fail($sformatf("run %0d candidate %0d: %0d %0d %0d %0d, model %0d %0d %0d %0d", started - 1, c, dut.cand_bin[c],
                         dut.cand_left[c], dut.cand_centre[c], dut.cand_right[c], cand_field[w][c][0], cand_field[w][c][1],
                         cand_field[w][c][2], cand_field[w][c][3]));
        end
      end
    end
    if (rst_n && dut.interp_done) begin
      int r;
      r = schedule[started - 1];
      checks++;
      if (dut.fine != run_expected_fine[r][14:0]) begin
        fail($sformatf("run %0d fine %0d, model %0d", r, dut.fine, run_expected_fine[r]));
      end
      if (run_grant[r] == 0 && dut.fine != 15'(expected_fine[run_window[r]])) begin
        fail($sformatf("run %0d fine %0d, dump %0d", r, dut.fine, expected_fine[run_window[r]]));
      end
    end
  end

  // results
  int results = 0;
  int ack_count = -1;
  int worst_cycles = 0;

  always @(posedge clk) begin
    est_ack <= 1'b0;
    if (ack_count > 0) begin
      ack_count <= ack_count - 1;
    end else if (ack_count == 0) begin
      est_ack <= 1'b1;
      ack_count <= -1;
    end
    if (est_valid) begin
      int r;
      r = schedule[results + aborted];
      results <= results + 1;
      ack_count <= 2 + (r % 4);
      checks++;
      $display("BENCH run %0d window %0d: %0d cycles, final %0d", r, run_window[r], est_cycles, est_final);
      if (int'(est_cycles) > worst_cycles) begin
        worst_cycles = int'(est_cycles);
      end
      if (est_tag != header_word[run_window[r]][36:32]) begin
        fail($sformatf("run %0d tag %0d", r, est_tag));
      end
      if (est_ctx != run_expected_context[r]) begin
        fail($sformatf("run %0d context %032x, model %032x", r, est_ctx, run_expected_context[r]));
      end
      if (est_final != run_final[r]) begin
        fail($sformatf("run %0d final %0d, model %0d", r, est_final, run_final[r]));
      end
      if (est_final && est_result != run_expected_result[r]) begin
        fail($sformatf("run %0d result %032x, model %032x", r, est_result, run_expected_result[r]));
      end
      if (est_cycles > 16'd6000) begin
        fail($sformatf("run %0d took %0d cycles", r, est_cycles));
      end
    end
  end

  // memory bist through the lane's bist port
  task automatic bist_command(input logic write, input logic [8:0] address, input logic [1:0] pattern, input logic check);
    bist_men <= 1'b1;
    bist_wen <= write;
    bist_ren <= !write;
    bist_addr <= address;
    bist_pattern <= pattern;
    bist_check <= check;
    @(posedge clk);
    bist_men <= 1'b0;
    bist_wen <= 1'b0;
    bist_ren <= 1'b0;
    bist_check <= 1'b0;
  endtask

  task automatic march(input logic [1:0] zero, input logic [1:0] one, input int fault_address);
    for (int a = 0; a < 512; a++) begin
      bist_command(1'b1, 9'(a), zero, 1'b0);
    end
    if (fault_address >= 0) begin
      dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address] ^= 32'h0000_0008;
    end
    for (int a = 0; a < 512; a++) begin
      bist_command(1'b0, 9'(a), zero, 1'b1);
      bist_command(1'b1, 9'(a), one, 1'b0);
    end
    for (int a = 0; a < 512; a++) begin
      bist_command(1'b0, 9'(a), one, 1'b1);
      bist_command(1'b1, 9'(a), zero, 1'b0);
    end
    for (int a = 511; a >= 0; a--) begin
      bist_command(1'b0, 9'(a), zero, 1'b1);
      bist_command(1'b1, 9'(a), one, 1'b0);
    end
    for (int a = 511; a >= 0; a--) begin
      bist_command(1'b0, 9'(a), one, 1'b1);
      bist_command(1'b1, 9'(a), zero, 1'b0);
    end
    for (int a = 0; a < 512; a++) begin
      bist_command(1'b0, 9'(a), zero, 1'b1);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic abort_and_test_memories();
    credits = credits - 1;
    cfg_cand_max <= 3'(run_cand_max[0]);
    send_window(run_window[0]);
    while (dut.u_seq.pass_q != 4'd4) begin
      @(posedge clk);
    end
    bist_mode <= 1'b1;
    repeat (6) @(posedge clk);
    checks++;
    if (dut.u_ctrl.state_q != 3'd0 || dut.window_full || dut.u_seq.state_q != 2'd0) begin
      fail("the lane did not stop for the bist");
    end

    // solid background with a fault in bank 0, then a clean checkerboard
    march(2'd0, 2'd1, 100);
    checks++;
    if (bist_fail != 3'b010) begin
      fail($sformatf("bist flags %03b after a fault in bank 0", bist_fail));
    end
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    repeat (3) @(posedge clk);
    march(2'd2, 2'd3, -1);
    checks++;
    if (bist_fail != 3'b000) begin
      fail($sformatf("bist flags %03b on good memories", bist_fail));
    end

    bist_mode <= 1'b0;
    repeat (6) @(posedge clk);
    credits = 1;
  endtask

  // no request or result while the lane is stopped
  always @(posedge clk) begin
    if (rst_n && bist_mode && (clm_req || est_valid || win_credit)) begin
      fail("lane output while in bist");
    end
  end

  // sequence
  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (bist_test) begin
      abort_and_test_memories();
    end
    for (int r = 0; r < runs; r++) begin
      while (credits == 0) begin
        @(posedge clk);
      end
      credits = credits - 1;
      cfg_cand_max <= 3'(run_cand_max[r]);
      send_window(run_window[r]);
      sent++;
    end
    while (results < runs) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $display("FIGURE lane_cycles %0d", worst_cycles);
    if (errors == 0) begin
      $display("BENCH PASS %0d checks", checks);
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
