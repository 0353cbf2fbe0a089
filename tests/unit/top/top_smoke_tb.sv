`timescale 1ns / 1ps

module top_smoke_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_valid = 1'b0;
  logic        s_ready;
  logic [39:0] s_data = '0;
  logic        m_valid;
  logic        m_ready = 1'b0;
  logic [63:0] m_data;
  logic        m_last;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic [43:0] scan_out;

  fornax_feb dut (
    .hsel      (1'b0),
    .haddr     ('0),
    .htrans    ('0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hburst    ('0),
    .hprot     ('0),
    .hmastlock (1'b0),
    .hready    (1'b1),
    .hwdata    ('0),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .*
  );

  always #4.255 clk = ~clk;
  always #10 hclk = ~hclk;
  always #25 tck = ~tck;

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // case files
  logic [39:0]  stream [200000];
  logic [127:0] expected [64];
  logic [31:0]  meta [16];
  int beats;
  int estimates;
  int windows_limit;
  int ready_percent = 100;
  int gap_percent = 0;
  int hold_cycles = 0;

  // stream with optional gaps
  int sent = 0;
  bit streaming = 1'b1;
  always @(posedge clk) begin
    if (!streaming) begin
      s_valid <= 1'b0;
      sent <= 0;
    end else if (rst_n) begin
      if (s_valid && s_ready) begin
        sent <= sent + 1;
      end
      if (!(s_valid && !s_ready)) begin
        if (sent + int'(s_valid && s_ready) < beats && $urandom_range(99) >= gap_percent) begin
          s_valid <= 1'b1;
          s_data <= stream[sent + int'(s_valid && s_ready)];
        end else begin
          s_valid <= 1'b0;
        end
      end
      m_ready <= cycle >= hold_cycles && $urandom_range(99) < ready_percent;
    end
  end

  // results as {beat 0, beat 1}, matched on tag and ts0
  logic [63:0] first_beat;
  logic [127:0] received [$];
  always @(posedge clk) begin
    if (m_valid && m_ready) begin
      if (!m_last) begin
        first_beat <= m_data;
      end else begin
        received.push_back({first_beat, m_data});
      end
    end
  end

  // counter events
  int counted [7];
  always @(posedge clk) begin
    if (!streaming) counted = '{default: 0};
    counted[0] += int'(dut.evt_drop_tag);
    counted[1] += int'(dut.evt_drop_start);
    counted[2] += int'(dut.evt_drop_inactive);
    counted[3] += int'(dut.evt_drop_short);
    counted[4] += int'(dut.evt_drop_long);
    counted[5] += int'(dut.evt_window);
    counted[6] += int'(dut.evt_estimate);
  end

  // first window's path, for the log
  int first_dispatch = -1;
  int first_request = -1;
  int first_answer = -1;
  int first_return = -1;
  int lane0_beats = 0;
  int full_cycles = 0;
  always @(posedge clk) begin
    if (!dut.push_room) full_cycles++;
    if (dut.send_valid && first_dispatch < 0) first_dispatch = cycle;
    if (dut.win_valid[0]) lane0_beats++;
    if (|dut.clm_req && first_request < 0) first_request = cycle;
    if (|dut.clm_ack && first_answer < 0) first_answer = cycle;
    if (|dut.est_ack && first_return < 0) first_return = cycle;
  end

  // test access port, TDI and TMS change on the falling edge
  task automatic jtag_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic jtag_shift(input logic [3:0] entry, input int length, input logic [31:0] value,
                            output logic [31:0] captured);
    logic bit_out;
    // from Run-Test/Idle to Shift-IR or Shift-DR
    jtag_step(1'b1, 1'b0, bit_out);
    for (int index = 0; index < entry; index++) jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    captured = '0;
    for (int index = 0; index < length; index++) begin
      jtag_step(index == length - 1, value[index], bit_out);
      captured[index] = tdo;
    end
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic bist_run();
    logic [31:0] captured;
    int polls = 0;
    jtag_shift(1, 4, 32'b1000, captured);
    jtag_shift(0, 4, 32'b0001, captured);
    jtag_shift(1, 4, 32'b1001, captured);
    captured = '0;
    while (!captured[0] && polls < 200) begin
      repeat (50) @(posedge tck);
      jtag_shift(0, 20, '0, captured);
      polls++;
    end
    $display("bist status %05h after %0d polls", captured[19:0], polls);
    if (captured[3:0] != 4'b0001 || captured[19:4] != '0) fail($sformatf("bist status %05h", captured[19:0]));
    jtag_shift(1, 4, 32'b1000, captured);
    jtag_shift(0, 4, 32'b0000, captured);
  endtask

  initial begin
    string folder;
    int waited;
    int bist_at;
    logic unused_bit;
    if (!$value$plusargs("case=%s", folder)) folder = "tests/cases/missing_up";
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 0;
    for (int index = 0; index < 200000; index++) stream[index] = 'x;
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/meta.hex"}, meta);
    beats = meta[0];
    estimates = meta[1];
    $display("case %s: %0d beats, %0d estimates", folder, beats, estimates);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    trst_n <= 1'b1;
    jtag_step(1'b0, 1'b0, unused_bit);

    // a bist run in mid-traffic, then both resets, then the case from its start
    if ($value$plusargs("bist=%d", bist_at)) begin
      while (cycle < bist_at) @(posedge clk);
      bist_run();
      streaming = 1'b0;
      repeat (20) @(posedge clk);
      rst_n <= 1'b0;
      hresetn <= 1'b0;
      repeat (10) @(posedge clk);
      rst_n <= 1'b1;
      hresetn <= 1'b1;
      received.delete();
      repeat (5) @(posedge clk);
      streaming = 1'b1;
    end
    waited = 0;
    while ((sent < beats || received.size() < estimates || counted[5] < meta[7]) && waited < 3000000) begin
      @(posedge clk);
      waited++;
    end
    repeat (2000) @(posedge clk);
    $display("first window: dispatched at %0d, first request %0d, answer %0d, returned %0d", first_dispatch,
             first_request, first_answer, first_return);
    $display("sent %0d beats, lane 0 took %0d beats, %0d windows returned, %0d estimates", sent, lane0_beats,
             counted[5], received.size());
    $display("result FIFO full for %0d cycles", full_cycles);
    if (sent != beats) fail("stream not taken");
    if (received.size() != estimates) fail($sformatf("%0d estimates, expected %0d", received.size(), estimates));
    for (int index = 0; index < estimates; index++) begin
      bit found = 0;
      foreach (received[one]) begin
        if (received[one][127:123] == expected[index][127:123] && received[one][111:89] == expected[index][111:89]) begin
          found = 1;
          if (received[one] !== expected[index]) begin
            fail($sformatf("estimate %h, model %h", received[one], expected[index]));
          end
        end
      end
      if (!found) fail($sformatf("estimate %h missing", expected[index]));
    end
    for (int index = 0; index < 7; index++) begin
      if (counted[index] != meta[2 + index]) begin
        fail($sformatf("counter %0d counted %0d, model %0d", index, counted[index], meta[2 + index]));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
