`timescale 1ns / 1ps

module fornax_feb_tb;

  import feb_tb_pkg::*;

  localparam real TCK_PERIOD       = 50.0;
  localparam real HCLK_SLOW_PERIOD = 60.0;
  localparam real CLK_START        = 3.0;
  localparam real HCLK_START       = 7.0;
  localparam real TCK_START        = 13.0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG   = 2;
  localparam int READY_LOW    = 3;

  localparam int META_BEATS     = 0;
  localparam int META_ESTIMATES = 1;
  localparam int META_WINDOWS   = 7;
  localparam int META_COUNT     = 8;

  real     clk_period    = 8.51;
  real     hclk_period   = 20.0;
  string   test_name     = "workload";
  string   case_root     = "tests/cases";
  string   traffic_case  = "workload";
  realtime watchdog_ns   = 1.0e6;
  int      gap_override  = -1;
  int      stall_override = -1;
  int      seed          = 1;

  // clocks
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic tck  = 1'b0;
  bit   tck_enable = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(CLK_START);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  // a new hclk period takes effect at a rising edge, so no phase is shorter than either period
  real     hclk_next_period = 20.0;
  realtime hclk_origin      = HCLK_START;

  initial begin
    #(HCLK_START);
    forever begin
      if (hclk_next_period != hclk_period) begin
        hclk_period = hclk_next_period;
        hclk_origin = $realtime;
      end
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
    end
  end

  task automatic set_hclk_period(input real period);
    hclk_next_period = period;
    while (hclk_period != period) begin
      @(posedge hclk);
    end
    @(posedge hclk);
    $display("hclk period %0.1f ns from %0.1f ns", hclk_period, hclk_origin);
  endtask

  initial begin
    #(TCK_START);
    forever begin
      tck = tck_enable;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  longint core_cycle = 0;

  always @(posedge clk) begin
    core_cycle++;
  end

  // resets fall at 1 ns so that every asynchronous reset sees an edge
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n  = 1'b1;

  logic        s_valid;
  logic        s_ready;
  logic [39:0] s_data;
  logic        m_valid;
  logic        m_ready;
  logic [63:0] m_data;
  logic        m_last;
  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [43:0] scan_in   = '0;
  logic [43:0] scan_out;

  // the only slave on the bus
  assign hready = hreadyout;

  fornax_feb dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .s_valid   (s_valid),
    .s_ready   (s_ready),
    .s_data    (s_data),
    .m_valid   (m_valid),
    .m_ready   (m_ready),
    .m_data    (m_data),
    .m_last    (m_last),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hready    (hready),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  feb_stream_driver u_stream (
    .clk     (clk),
    .rst_n   (rst_n),
    .s_valid (s_valid),
    .s_data  (s_data),
    .s_ready (s_ready)
  );

  feb_result_checker u_results (
    .clk     (clk),
    .rst_n   (rst_n),
    .m_valid (m_valid),
    .m_ready (m_ready),
    .m_data  (m_data),
    .m_last  (m_last)
  );

  feb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  feb_tap_driver u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // run control
  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  function automatic string register_name(input logic [31:0] addr);
    case (addr[7:0])
      8'h00:   return "ID";
      8'h04:   return "CORE_STATUS";
      8'h08:   return "CLAIM_TOL";
      8'h0C:   return "CAND_MAX";
      8'h10:   return "ENTRIES";
      8'h14:   return "DROP_TAG";
      8'h18:   return "DROP_START";
      8'h1C:   return "DROP_INACTIVE";
      8'h20:   return "DROP_SHORT";
      8'h24:   return "DROP_LONG";
      8'h28:   return "WINDOWS";
      8'h2C:   return "ESTIMATES";
      8'h30:   return "MAX_WINDOW_CYCLES";
      default: return $sformatf("0x%08h", addr);
    endcase
  endfunction

  function automatic string reset_name(input bit test_reset);
    return test_reset ? "trst_n" : "rst_n";
  endfunction

  function automatic string transfer_name(input bit write);
    return write ? "write" : "read";
  endfunction

  function automatic string status_name(input int status);
    case (status)
      AHB_OKAY:      return "OKAY";
      AHB_ERROR:     return "ERROR";
      AHB_ABANDONED: return "abandoned";
      default:       return "no response";
    endcase
  endfunction

  // register access
  task automatic read_okay(input logic [31:0] addr, output logic [31:0] data);
    int status;
    u_ahb.read(addr, data, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("read of %s: expected OKAY, seen %s", register_name(addr), status_name(status)));
    end
  endtask

  task automatic write_okay(input logic [31:0] addr, input logic [31:0] data);
    int status;
    u_ahb.write(addr, data, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("write of %s: expected OKAY, seen %s", register_name(addr), status_name(status)));
    end
  endtask

  task automatic expect_register(input logic [31:0] addr, input logic [31:0] value);
    logic [31:0] data;
    int status;
    u_ahb.read(addr, data, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("read of %s: expected OKAY, seen %s", register_name(addr), status_name(status)));
    end else if (data !== value) begin
      fail($sformatf("%s: expected 0x%08h, seen 0x%08h", register_name(addr), value, data));
    end
  endtask

  task automatic expect_error(input bit write, input logic [31:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata);
    logic [31:0] data;
    int status;
    int waits;
    u_ahb.access(write, addr, size, wdata, data, status, waits);
    if (status != AHB_ERROR) begin
      fail($sformatf("%s of %s with hsize %0d: expected ERROR, seen %s", write ? "write" : "read",
                     register_name(addr), size, status_name(status)));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int status;
    for (int i = 0; i < 40; i++) begin
      u_ahb.read(REG_CORE_STATUS, data, status);
      if (status == AHB_OKAY && data === 32'h0) begin
        return;
      end
      if (status == AHB_OKAY && data !== 32'h1) begin
        fail($sformatf("CORE_STATUS: expected 0 or 1, seen 0x%08h", data));
        return;
      end
    end
    fail("CORE_STATUS still shows the core in reset after 40 reads");
  endtask

  // the register port's view of the core after rst_n rises
  localparam int CORE_ERROR  = 0;
  localparam int CORE_EITHER = 1;
  localparam int CORE_SERVED = 2;

  realtime core_fall_time    = 0;
  realtime core_release_time = 0;

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    core_release_time = $realtime;
  end

  function automatic realtime edge_after(input realtime after, input real start, input real period);
    return start + ($floor((after - start) / period) + 1.0) * period;
  endfunction

  function automatic realtime hclk_edge_after(input realtime after);
    return edge_after(after, hclk_origin, hclk_period);
  endfunction

  // the core is ready after the fifth rising clk edge after rst_n rises (the sixth if the reset
  // synchronizer resolves late); an access sampled on the first or second hclk edge after that
  // ends with ERROR, and one from the fourth is served. An hclk edge at the same time as the fifth
  // or sixth clk edge counts either way, since the port's synchronizer races there.
  function automatic int core_access_outcome(input realtime sampled);
    realtime first_edge;
    realtime error_until;
    realtime served_from;
    if (core_fall_time > core_release_time || sampled < core_release_time) begin
      return CORE_ERROR;
    end
    first_edge  = edge_after(core_release_time, CLK_START, clk_period);
    error_until = hclk_edge_after(first_edge + 4.0 * clk_period - 0.01) + hclk_period;
    served_from = hclk_edge_after(first_edge + 5.0 * clk_period + 0.01) + 3.0 * hclk_period;
    if (sampled < error_until + 0.01) begin
      return CORE_ERROR;
    end
    if (sampled > served_from - 0.01) begin
      return CORE_SERVED;
    end
    return CORE_EITHER;
  endfunction

  function automatic bit outcome_allows(input int outcome, input int status);
    case (outcome)
      CORE_ERROR:  return status == AHB_ERROR;
      CORE_SERVED: return status == AHB_OKAY;
      default:     return status == AHB_ERROR || status == AHB_OKAY;
    endcase
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      CORE_ERROR:  return "ERROR";
      CORE_SERVED: return "OKAY";
      default:     return "OKAY or ERROR";
    endcase
  endfunction

  // core register reads from the first free hclk cycle after rst_n rises until one is served;
  // each ends as the port's view of the core allows and a served read returns the reset value
  task automatic reads_after_core_reset(input logic [31:0] addr, input logic [31:0] reset_value,
                                        input string when);
    logic [31:0] data;
    int          status;
    int          waits;
    int          outcome;
    int          refused;

    refused = 0;
    for (int i = 0; i < 20; i++) begin
      u_ahb.access(1'b0, addr, 3'd2, 32'h0, data, status, waits);
      outcome = core_access_outcome(u_ahb.sampled_time);
      if (!outcome_allows(outcome, status)) begin
        fail($sformatf("read of %s taken %0.1f ns after rst_n rose (%s): expected %s, seen %s",
                       register_name(addr), u_ahb.sampled_time - core_release_time, when,
                       outcome_name(outcome), status_name(status)));
      end
      if (status == AHB_OKAY) begin
        if (data !== reset_value) begin
          fail($sformatf("read of %s after rst_n (%s): 0x%08h, expected 0x%08h", register_name(addr), when,
                         data, reset_value));
        end
        return;
      end
      refused++;
    end
    fail($sformatf("read of %s after rst_n (%s): still ERROR after %0d reads", register_name(addr), when, refused));
  endtask

  // resets at their minimum lengths; rst_n lasts 4 clk periods and 4 hclk periods, so the longer
  // of the two at the periods running
  function automatic real rst_n_length();
    return 4.0 * (clk_period > hclk_period ? clk_period : hclk_period);
  endfunction

  // a release time moved at most 1 ns later, off a rising clk edge, where the reset synchronizer's
  // first flop would race
  function automatic realtime clear_of_clk(input realtime release_at);
    realtime clk_edge;
    clk_edge = edge_after(release_at - 0.5, CLK_START, clk_period);
    return clk_edge < release_at + 0.5 ? clk_edge + 0.5 : release_at;
  endfunction

  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #(rst_n_length());
    rst_n = 1'b1;
  endtask

  // hresetn is released on a rising hclk edge, HRESETN_DELAY after it, as a bus reset controller
  // drives it; it may be asserted at any time
  localparam real HRESETN_DELAY = 2.0;

  task automatic release_hresetn(input realtime earliest);
    forever begin
      @(posedge hclk);
      if ($realtime + HRESETN_DELAY > earliest - 0.01) begin
        break;
      end
    end
    #(HRESETN_DELAY);
    hresetn = 1'b1;
  endtask

  task automatic pulse_hresetn();
    hresetn = 1'b0;
    release_hresetn($realtime + 4.0 * hclk_period);
  endtask

  task automatic pulse_trst_n();
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    u_tap.abort = 0;
  endtask

  // rst_n released 2 ns after a rising hclk edge, so that the next access has its address phase
  // in the first hclk cycle after the reset
  function automatic real hclk_lead(input real length);
    int periods;
    periods = int'($ceil(length / hclk_period));
    return periods * hclk_period + 2.0 - length;
  endfunction

  task automatic pulse_rst_n_aligned();
    @(posedge hclk);
    #(hclk_lead(rst_n_length()));
    pulse_rst_n();
  endtask

  task automatic pulse_hresetn_aligned();
    @(posedge hclk);
    #(HRESETN_DELAY);
    pulse_hresetn();
  endtask

  // trst_n released in the low phase of tck with TMS high; the next rising edge already has
  // TMS low, so the controller must leave Test-Logic-Reset on the first edge
  task automatic trst_then_idcode();
    logic [63:0] data;
    @(negedge tck);
    #5.0;
    pulse_trst_n();
    u_tap.step_now(1'b0);
    u_tap.shift_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE from the first edge after trst_n: expected 0x%08h, seen 0x%08h",
                     IDCODE_VALUE, data[31:0]));
    end
  endtask

  task automatic power_on(input bit release_core);
    #1.0;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    #100.0;
    trst_n = 1'b1;
    @(posedge hclk);
    #(HRESETN_DELAY);
    hresetn = 1'b1;
    u_tap.go_idle();
    if (release_core) begin
      rst_n = 1'b1;
      wait_core_ready();
    end
  endtask

  // test access port
  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    u_tap.shift_ir(code, captured);
    if (!u_tap.abort && captured !== IR_CAPTURE) begin
      fail($sformatf("Capture-IR: expected %b, seen %b", IR_CAPTURE, captured));
    end
  endtask

  task automatic bist_control(input logic [3:0] value, output logic [3:0] previous);
    logic [63:0] data;
    tap_instruction(IR_MBIST_CTRL);
    u_tap.shift_dr(4, {60'h0, value}, data);
    previous = data[3:0];
  endtask

  task automatic bist_status(output logic [19:0] status);
    logic [63:0] data;
    tap_instruction(IR_MBIST_STATUS);
    u_tap.shift_dr(20, 64'h0, data);
    status = data[19:0];
  endtask

  task automatic wait_s_ready(input logic value, input int limit, output int cycles);
    cycles = 0;
    forever begin
      @(negedge clk);
      if (s_ready === value) begin
        return;
      end
      cycles++;
      if (cycles > limit) begin
        cycles = -1;
        return;
      end
    end
  endtask

  // no memory BIST run starts: s_ready stays high
  task automatic expect_no_run(input int length, input string when);
    int cycles;
    wait_s_ready(1'b1, 200, cycles);
    if (cycles < 0) begin
      fail($sformatf("s_ready low 200 cycles %s", when));
      return;
    end
    repeat (length) begin
      @(negedge clk);
      if (s_ready !== 1'b1) begin
        fail($sformatf("s_ready fell %s: a memory BIST run started by itself", when));
        return;
      end
    end
  endtask

  realtime s_ready_fall_time = 0;
  realtime s_ready_rise_time = 0;
  realtime run_start_latency = 0;
  realtime last_run_time     = 0;

  always @(negedge s_ready) begin
    s_ready_fall_time = $realtime;
  end

  always @(posedge s_ready) begin
    s_ready_rise_time = $realtime;
  end

  // one complete run: s_ready falls, busy, then done and pass
  task automatic bist_run(input bit checkerboard, output int run_cycles);
    logic [3:0]  previous;
    logic [19:0] status;
    longint      start;
    realtime     request_time;
    int          cycles;
    bit          done;

    bist_control({2'b00, checkerboard, 1'b1}, previous);
    request_time = u_tap.update_dr_time;
    start        = core_cycle;
    wait_s_ready(1'b0, 100, cycles);
    if (cycles < 0) begin
      fail("s_ready did not fall within 100 cycles of a memory BIST start");
    end
    done = 0;
    for (int poll = 0; poll < 200 && !done; poll++) begin
      bist_status(status);
      if (status[0]) begin
        done = 1;
      end else if (status[2] !== 1'b1 || status[1] !== 1'b0 || status[3] !== 1'b0) begin
        fail($sformatf("MBIST_STATUS during a run: expected busy alone, seen 0x%05h", status));
      end
    end
    if (!done) begin
      fail("memory BIST not done after 200 status reads");
      run_cycles = -1;
      return;
    end
    if (status !== 20'h00001) begin
      fail($sformatf("MBIST_STATUS after a run (%s): expected 0x00001 (done, pass), seen 0x%05h",
                     checkerboard ? "checkerboard" : "solid", status));
    end
    wait_s_ready(1'b1, 5000, cycles);
    if (cycles < 0) begin
      fail("s_ready did not rise within 5000 cycles of the BIST result");
    end
    run_cycles        = int'(core_cycle - start);
    run_start_latency = s_ready_fall_time - request_time;
    last_run_time     = s_ready_rise_time - request_time;
    if (run_cycles < 5120) begin
      fail($sformatf("memory BIST run of %0d cycles, shorter than the 5120 accesses of March C-", run_cycles));
    end
  endtask

  // case files
  localparam int MAX_PAUSES   = 8;
  localparam int PAUSE_CYCLES = 500;

  logic [31:0] meta [9];
  bit          parse_agrees;
  logic [63:0] pauses [MAX_PAUSES];
  int          pause_count;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 0;
    end
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string directory;
    int    parsed [7];
    string names [7];

    directory = {case_root, "/", name};
    ok = file_exists({directory, "/stream.hex"}) && file_exists({directory, "/expected.hex"}) &&
         file_exists({directory, "/meta.hex"});
    if (!ok) begin
      fail($sformatf("case %s: stream.hex, expected.hex or meta.hex missing in %s", name, directory));
      return;
    end
    for (int i = 0; i < 9; i++) begin
      meta[i] = 'x;
    end
    $readmemh({directory, "/meta.hex"}, meta);
    for (int i = 0; i < 9; i++) begin
      if ($isunknown(meta[i])) begin
        fail($sformatf("case %s: meta.hex has no value %0d", name, i));
        ok = 0;
        return;
      end
    end
    if (meta[META_BEATS] > u_stream.MAX_BEATS || meta[META_ESTIMATES] > u_results.MAX_ESTIMATES) begin
      fail($sformatf("case %s: %0d beats or %0d estimates exceed the bench's memories", name,
                     meta[META_BEATS], meta[META_ESTIMATES]));
      ok = 0;
      return;
    end
    u_stream.load({directory, "/stream.hex"}, meta[META_BEATS]);
    u_results.load({directory, "/expected.hex"}, meta[META_ESTIMATES]);
    // all ones marks the end, since a two-state simulator reads no X
    pause_count = 0;
    if (file_exists({directory, "/pauses.hex"})) begin
      for (int i = 0; i < MAX_PAUSES; i++) begin
        pauses[i] = '1;
      end
      $readmemh({directory, "/pauses.hex"}, pauses);
      while (pause_count < MAX_PAUSES && pauses[pause_count] !== '1) begin
        pause_count++;
      end
    end

    // the bench's own reading of the header checks, against the model's
    parsed = '{u_stream.parsed_drop_tag, u_stream.parsed_drop_start, u_stream.parsed_drop_inactive,
               u_stream.parsed_drop_short, u_stream.parsed_drop_long, u_stream.parsed_windows, -1};
    names  = '{"DROP_TAG", "DROP_START", "DROP_INACTIVE", "DROP_SHORT", "DROP_LONG", "WINDOWS", ""};
    parse_agrees = 1;
    for (int i = 0; i < 6; i++) begin
      if (parsed[i] != meta[2 + i]) begin
        note($sformatf("case %s: %s is %0d in meta.hex, %0d by the bench's reading of the stream",
                       name, names[i], meta[2 + i], parsed[i]));
        parse_agrees = 0;
      end
    end
    $display("case %s: %0d beats, %0d estimates, %0d windows", name, meta[META_BEATS],
             meta[META_ESTIMATES], meta[META_WINDOWS]);
  endtask

  // counters against the model
  task automatic check_counters();
    logic [31:0] data;
    logic [31:0] addresses [7];
    addresses = '{REG_DROP_TAG, REG_DROP_START, REG_DROP_INACTIVE, REG_DROP_SHORT, REG_DROP_LONG,
                  REG_WINDOWS, REG_ESTIMATES};
    for (int i = 0; i < 7; i++) begin
      expect_register(addresses[i], meta[2 + i]);
    end
    if (parse_agrees) begin
      expect_register(REG_ENTRIES, (32'(u_stream.parsed_free) << 16) | CLAIM_ENTRIES);
    end
    expect_register(REG_CORE_STATUS, 32'h0);
    read_okay(REG_MAX_WINDOW_CYCLES, data);
    if (data[31:16] !== 16'h0) begin
      fail($sformatf("MAX_WINDOW_CYCLES: bits 31:16 are 0x%04h", data[31:16]));
    end
    if (meta[META_WINDOWS] != 0 && (data == 0 || data > 6000)) begin
      fail($sformatf("MAX_WINDOW_CYCLES is %0d after %0d windows, outside 1 to 6000", data,
                     meta[META_WINDOWS]));
    end
  endtask

  // traffic
  task automatic start_traffic(input int gap, input int ready_mode, input int stall);
    u_results.new_epoch();
    u_stream.gap_percent    = gap;
    u_results.ready_mode    = ready_mode;
    u_results.stall_percent = stall;
    u_stream.sending        = 1;
    fork
      u_stream.send(0, u_stream.beat_count);
    join_none
  endtask

  task automatic wait_accepted(input int beats);
    while (u_stream.sending && u_stream.accepted < beats) begin
      @(negedge clk);
    end
  endtask

  // until every window and estimate is out, or nothing moves for 40,000 cycles
  task automatic wait_drain();
    logic [31:0] windows;
    logic [31:0] estimates;
    longint      last_progress;
    int          last_received;
    int          last_accepted;
    logic [31:0] last_windows;

    last_progress = core_cycle;
    last_received = -1;
    last_accepted = -1;
    last_windows  = '1;
    forever begin
      repeat (1000) @(posedge clk);
      read_okay(REG_WINDOWS, windows);
      read_okay(REG_ESTIMATES, estimates);
      if (!u_stream.sending && u_results.received >= u_results.expected_count &&
          windows == meta[META_WINDOWS] && estimates == meta[META_COUNT]) begin
        break;
      end
      if (u_results.received != last_received || u_stream.accepted != last_accepted ||
          windows != last_windows) begin
        last_progress = core_cycle;
        last_received = u_results.received;
        last_accepted = u_stream.accepted;
        last_windows  = windows;
      end else if (core_cycle - last_progress > 40000) begin
        fail($sformatf("no progress for 40000 cycles: %0d of %0d beats taken, %0d of %0d estimates, WINDOWS %0d of %0d",
                       u_stream.accepted, u_stream.beat_count, u_results.received,
                       u_results.expected_count, windows, meta[META_WINDOWS]));
        u_stream.stop();
        break;
      end
    end
    repeat (500) @(posedge clk);
  endtask

  task automatic finish_traffic();
    wait_drain();
    check_counters();
    void'(u_results.finish_epoch(1));
  endtask

  function automatic int plusarg_or(input string name, input int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) begin
      return value;
    end
    return fallback;
  endfunction

  // the dechirp writes and stage 0 reads share bank 0's single port, then eight stages of 512
  localparam int WINDOW_MIN_CYCLES = 2 * 512 + 8 * 512;

  // runs
  task automatic test_workload();
    bit          ok;
    logic [31:0] symbol_cycles;
    logic [31:0] windows;
    longint      last_offer;
    longint      preamble;
    longint      preamble_up;
    longint      start;
    longint      window_cycles;

    watchdog_ns = 3.0e6;
    power_on(1);
    load_case("workload", ok);
    if (!ok) begin
      return;
    end
    start_traffic(0, READY_ALWAYS, 0);
    finish_traffic();

    read_okay(REG_MAX_WINDOW_CYCLES, symbol_cycles);
    read_okay(REG_WINDOWS, windows);
    last_offer = -1;
    preamble   = -1;
    for (int i = 0; i < u_results.expected_count; i++) begin
      if (u_results.offer_cycle[i] > last_offer) begin
        last_offer = u_results.offer_cycle[i];
      end
      start = u_stream.start_of({u_results.expected[i][127:123], u_results.expected[i][111:89]});
      if (start >= 0 && u_results.offer_cycle[i] >= 0 && u_results.offer_cycle[i] - start > preamble) begin
        preamble = u_results.offer_cycle[i] - start;
      end
    end
    if (windows == 0 || last_offer < 0 || u_stream.first_header_cycle < 0) begin
      fail("workload gave no windows or estimates to measure");
      return;
    end
    window_cycles = (last_offer - u_stream.first_header_cycle) * 4 / longint'(windows);

    // a packet's windows are processed one at a time and in order, and none takes less than
    // WINDOW_MIN_CYCLES, so the eighth up-chirp window ends at least two of them before the estimate
    preamble_up = preamble - 2 * WINDOW_MIN_CYCLES;
    $display("FIGURE symbol_cycles %0d", symbol_cycles[15:0]);
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE preamble_cycles %0d", preamble);
    $display("FIGURE preamble_up_cycles %0d", preamble_up);
    if (symbol_cycles[15:0] > 6000) begin
      fail($sformatf("symbol_cycles %0d exceeds 6000", symbol_cycles[15:0]));
    end
    if (window_cycles > 6000) begin
      fail($sformatf("window_cycles %0d exceeds 6000", window_cycles));
    end
  endtask

  task automatic test_case(input string name, input int gap, input int ready_mode, input int stall);
    bit ok;
    watchdog_ns = 4.0e6;
    power_on(1);
    load_case(name, ok);
    if (!ok) begin
      return;
    end
    if (gap_override >= 0) begin
      gap = gap_override;
    end
    if (stall_override >= 0) begin
      stall = stall_override;
    end
    $display("case %s: s_valid gaps %0d%%, m_ready pattern %0d with %0d%% stalls", name, gap,
             ready_mode, stall);
    start_traffic(gap, ready_mode, stall);
    finish_traffic();
  endtask

  // ENTRIES while the fewest entries are free, before the next release is taken. A header taken
  // at the port may wait there for a ring slot before it is checked, so the read waits until 64
  // samples behind it have been taken.
  task automatic check_fewest_free();
    logic [31:0] data;
    wait_accepted(u_stream.fewest_free_at + 65);
    repeat (20) @(posedge clk);
    read_okay(REG_ENTRIES, data);
    if (u_stream.accepted > u_stream.fewest_free_until) begin
      fail($sformatf("ENTRIES read after beat %0d, which frees an entry", u_stream.fewest_free_until));
    end else if (data !== ((32'(u_stream.fewest_free) << 16) | CLAIM_ENTRIES)) begin
      fail($sformatf("ENTRIES with %0d entries in flight: expected 0x%08h, seen 0x%08h",
                     CLAIM_ENTRIES - u_stream.fewest_free,
                     (32'(u_stream.fewest_free) << 16) | CLAIM_ENTRIES, data));
    end
    $display("ENTRIES 0x%08h after beat %0d, with %0d of %0d entries in flight", data,
             u_stream.fewest_free_at, CLAIM_ENTRIES - u_stream.fewest_free, CLAIM_ENTRIES);
  endtask

  // a case whose stream pauses: before each pause beat, the stream stops until WINDOWS has
  // reached the given count, then stays idle for PAUSE_CYCLES
  task automatic send_with_pauses();
    logic [31:0] returned;
    int          first;

    first = 0;
    for (int i = 0; i < pause_count; i++) begin
      u_stream.send(first, int'(pauses[i][63:32]));
      returned = 0;
      for (int poll = 0; poll < 40 && returned != pauses[i][31:0]; poll++) begin
        repeat (500) @(posedge clk);
        read_okay(REG_WINDOWS, returned);
      end
      if (returned != pauses[i][31:0]) begin
        fail($sformatf("pause before beat %0d: WINDOWS is %0d, expected %0d", pauses[i][63:32], returned,
                       pauses[i][31:0]));
      end
      repeat (PAUSE_CYCLES) @(posedge clk);
      first = int'(pauses[i][63:32]);
    end
    u_stream.send(first, u_stream.beat_count);
  endtask

  // a second case after a core reset, sent with its pauses and no gaps between beats
  task automatic test_paused_case(input string name, input int ready_mode, input int stall);
    bit ok;
    watchdog_ns = $realtime + 2.0e6;
    pulse_rst_n();
    wait_core_ready();
    expect_core_cleared();
    load_case(name, ok);
    if (!ok) begin
      return;
    end
    if (pause_count == 0) begin
      fail($sformatf("case %s: no pauses.hex", name));
    end
    $display("case %s: %0d pauses, no s_valid gaps, m_ready pattern %0d with %0d%% stalls", name, pause_count,
             ready_mode, stall);
    u_results.new_epoch();
    u_stream.gap_percent    = 0;
    u_results.ready_mode    = ready_mode;
    u_results.stall_percent = stall;
    send_with_pauses();
    finish_traffic();
  endtask

  // a second case after a core reset: every entry in flight and every tag above the table
  task automatic test_full_table(input string name, input int gap, input int ready_mode, input int stall);
    bit ok;
    watchdog_ns = 8.0e6;
    pulse_rst_n();
    wait_core_ready();
    expect_core_cleared();
    load_case(name, ok);
    if (!ok) begin
      return;
    end
    if (u_stream.fewest_free != 0) begin
      fail($sformatf("case %s: at most %0d of %0d entries in flight", name,
                     CLAIM_ENTRIES - u_stream.fewest_free, CLAIM_ENTRIES));
    end
    if (u_stream.parsed_high_tags != ~((32'h1 << CLAIM_ENTRIES) - 1)) begin
      fail($sformatf("case %s: headers on tags above the table 0x%08h", name, u_stream.parsed_high_tags));
    end
    if (gap_override >= 0) begin
      gap = gap_override;
    end
    if (stall_override >= 0) begin
      stall = stall_override;
    end
    $display("case %s: s_valid gaps %0d%%, m_ready pattern %0d with %0d%% stalls", name, gap,
             ready_mode, stall);
    start_traffic(gap, ready_mode, stall);
    check_fewest_free();
    finish_traffic();
  endtask

  // the stream restarts from its first beat while the core is in reset
  task automatic restart_stream(input realtime release_at);
    u_stream.stop();
    u_results.new_epoch();
    u_stream.sending = 1;
    fork
      u_stream.send(0, u_stream.beat_count);
    join_none
    if (release_at > $realtime) begin
      #(release_at - $realtime);
    end
  endtask

  // counters and settings as after reset
  task automatic expect_core_cleared();
    logic [31:0] cleared [8];
    cleared = '{REG_DROP_TAG, REG_DROP_START, REG_DROP_INACTIVE, REG_DROP_SHORT, REG_DROP_LONG,
                REG_WINDOWS, REG_ESTIMATES, REG_MAX_WINDOW_CYCLES};
    foreach (cleared[i]) begin
      expect_register(cleared[i], 32'h0);
    end
    expect_register(REG_ENTRIES, (32'(CLAIM_ENTRIES) << 16) | CLAIM_ENTRIES);
    expect_register(REG_CLAIM_TOL, CLAIM_TOL_RESET);
    expect_register(REG_CAND_MAX, CAND_MAX_RESET);
  endtask

  // hresetn released on a rising hclk edge, then a write and read-back of ID and of CAND_MAX whose
  // first address phase lies in the given hclk cycle after the release (1 to 3). ID is not behind
  // the core reset and ignores the write. CAND_MAX ends each access as the port's view of the core
  // allows, and a read that is served returns the value written, or previous where the write ended
  // with ERROR. CAND_MAX above 4 acts as 4, so traffic runs on unchanged.
  task automatic release_then_transfers(input realtime earliest, input int cycle, input bit core_first,
                                        input logic [31:0] value, input logic [31:0] previous,
                                        input string when);
    int          core_index;
    int          local_index;
    int          write_outcome;
    int          read_outcome;
    int          write_status;
    int          read_status;
    logic [31:0] read_value;
    realtime     released;
    realtime     sampled;
    string       where;
    string       first_name;

    u_ahb.acquire();
    core_index  = core_first ? 0 : 2;
    local_index = 2 - core_index;
    for (int i = 0; i < 4; i += 2) begin
      if (i == core_index) begin
        u_ahb.add(1'b1, 1'b1, REG_CAND_MAX, 3'd2, value);
        u_ahb.add(1'b1, 1'b0, REG_CAND_MAX, 3'd2, 32'h0);
      end else begin
        u_ahb.add(1'b1, 1'b1, REG_ID, 3'd2, ~ID_VALUE);
        u_ahb.add(1'b1, 1'b0, REG_ID, 3'd2, 32'h0);
      end
    end
    release_hresetn(earliest);
    released = $realtime;
    repeat (cycle - 1) @(posedge hclk);
    u_ahb.execute();

    where   = $sformatf("from hclk cycle %0d after hresetn rises %s", cycle, when);
    sampled = u_ahb.address_time + hclk_period / 2.0;
    if (sampled <= released + (cycle - 1) * hclk_period || sampled > released + cycle * hclk_period) begin
      fail($sformatf("transfers %s: the first address phase was taken %0.1f ns after the release",
                     where, sampled - released));
    end
    if (u_ahb.result_status[local_index] != AHB_OKAY || u_ahb.result_status[local_index + 1] != AHB_OKAY ||
        u_ahb.result_rdata[local_index + 1] !== ID_VALUE) begin
      fail($sformatf("write and read of ID %s: expected OKAY, OKAY 0x%08h, seen %s, %s 0x%08h", where,
                     ID_VALUE, status_name(u_ahb.result_status[local_index]),
                     status_name(u_ahb.result_status[local_index + 1]), u_ahb.result_rdata[local_index + 1]));
    end
    write_outcome = core_access_outcome(u_ahb.result_sampled[core_index]);
    read_outcome  = core_access_outcome(u_ahb.result_sampled[core_index + 1]);
    write_status  = u_ahb.result_status[core_index];
    read_status   = u_ahb.result_status[core_index + 1];
    read_value    = write_status == AHB_OKAY ? value : previous;
    if (!outcome_allows(write_outcome, write_status) || !outcome_allows(read_outcome, read_status) ||
        (read_status == AHB_OKAY && u_ahb.result_rdata[core_index + 1] !== read_value)) begin
      fail($sformatf("write and read of CAND_MAX %s: expected %s, %s (0x%08h), seen %s, %s 0x%08h", where,
                     outcome_name(write_outcome), outcome_name(read_outcome), read_value,
                     status_name(write_status), status_name(read_status), u_ahb.result_rdata[core_index + 1]));
    end
    first_name = core_first ? "CAND_MAX" : "ID";
    $display("write and read-back %s (%s first): ID %s %s, CAND_MAX %s %s", where, first_name,
             status_name(u_ahb.result_status[local_index]),
             status_name(u_ahb.result_status[local_index + 1]), status_name(u_ahb.result_status[core_index]),
             status_name(u_ahb.result_status[core_index + 1]));
  endtask

  // hresetn alone at its minimum length, asserted just after a rising hclk edge
  task automatic hresetn_then_transfers(input int cycle, input bit core_first, input logic [31:0] value,
                                        input string when);
    @(posedge hclk);
    #(HRESETN_DELAY);
    hresetn = 1'b0;
    release_then_transfers($realtime + 4.0 * hclk_period, cycle, core_first, value, value, when);
  endtask

  // rst_n and hresetn released together, the transfers from the given hclk cycle after the release
  task automatic both_then_transfers(input int cycle, input logic [31:0] value);
    realtime release_at;
    @(posedge hclk);
    #(HRESETN_DELAY);
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    release_at = $realtime + rst_n_length();
    fork
      begin
        #(release_at - $realtime);
        rst_n = 1'b1;
      end
      release_then_transfers(release_at, cycle, 1'b1, value, CAND_MAX_RESET, "with rst_n released together");
    join
    wait_core_ready();
  endtask

  // a core register access in the first hclk cycle after rst_n rises
  task automatic first_access_after_core_reset(input bit write);
    logic [31:0] data;
    int          status;
    int          waits;
    int          count;

    count = u_ahb.address_count;
    fork
      pulse_rst_n_aligned();
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        u_ahb.access(write, REG_CLAIM_TOL, 3'd2, 32'h0000_0A05, data, status, waits);
      end
    join
    if (status != AHB_ERROR) begin
      fail($sformatf("%s of CLAIM_TOL in the first hclk cycle after rst_n: expected ERROR, seen %s",
                     transfer_name(write), status_name(status)));
    end
    wait_core_ready();
    expect_register(REG_CLAIM_TOL, CLAIM_TOL_RESET);
    $display("core register %s in the first hclk cycle after rst_n: %s", transfer_name(write),
             status_name(status));
  endtask

  // reset sweeps over one core register transfer, a point every stride clk periods, each followed
  // by accesses from the first free hclk cycle after the reset
  task automatic sweep_ahb(input bit hreset, input bit write, input int stride);
    logic [31:0] data;
    logic [31:0] value;
    int          status;
    int          waits;
    int          points;
    int          count;
    real         offset;
    real         duration;
    logic [31:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    realtime     released;
    realtime     first_sampled;

    target    = write ? REG_CLAIM_TOL : REG_CAND_MAX;
    old_value = write ? 32'h0000_0A05 : 32'h0000_0002;
    new_value = write ? 32'h0000_050A : 32'h0000_0002;
    write_okay(REG_CLAIM_TOL, 32'h0000_0A05);
    write_okay(REG_CAND_MAX, 32'h0000_0002);
    u_ahb.access(write, target, 3'd2, new_value, data, status, waits);
    duration = (waits + 1) * hclk_period;
    points   = int'($ceil((duration + 3.0 * hclk_period) / (stride * clk_period))) + 1;
    write_okay(target, old_value);

    for (int point = 0; point < points; point++) begin
      offset = hclk_period / 2.0 + 1.0 + point * stride * clk_period;
      count  = u_ahb.address_count;
      fork
        u_ahb.access(write, target, 3'd2, new_value, data, status, waits);
        begin
          wait (u_ahb.address_count != count);
          if (hreset) begin
            #(offset);
            pulse_hresetn();
          end else begin
            #(clear_of_clk($realtime + offset + rst_n_length()) - rst_n_length() - $realtime);
            pulse_rst_n();
          end
        end
      join
      released = $realtime;

      if (hreset) begin
        // abandoned or complete, never half written, never written later
        if (status != AHB_OKAY && status != AHB_ABANDONED) begin
          fail($sformatf("hresetn at %0.2f ns into a %s of %s: %s", offset, write ? "write" : "read",
                         register_name(target), status_name(status)));
        end
        if (!write && status == AHB_OKAY && data !== old_value) begin
          fail($sformatf("hresetn at %0.2f ns into a read of CAND_MAX: OKAY with 0x%08h, expected 0x%08h",
                         offset, data, old_value));
        end
        if (!write) begin
          expect_register(REG_CLAIM_TOL, 32'h0000_0A05);
          first_sampled = u_ahb.sampled_time;
        end
        read_okay(target, value);
        if (write) begin
          first_sampled = u_ahb.sampled_time;
        end
        if (first_sampled > released + hclk_period) begin
          fail($sformatf("hresetn at %0.2f ns: the first access after it was taken %0.1f ns after the release",
                         offset, first_sampled - released));
        end
        if (value !== old_value && value !== new_value) begin
          fail($sformatf("hresetn at %0.2f ns into a write of %s: 0x%08h, neither 0x%08h nor 0x%08h",
                         offset, register_name(target), value, old_value, new_value));
        end else if (status == AHB_OKAY && value !== new_value) begin
          fail($sformatf("hresetn at %0.2f ns after a write of %s ended OKAY: 0x%08h, expected 0x%08h",
                         offset, register_name(target), value, new_value));
        end
        repeat (40) @(posedge hclk);
        expect_register(target, value);
        write_okay(target, old_value);
      end else begin
        // ERROR once the core reset has cut the handshake; read data only from before it
        if (status != AHB_OKAY && status != AHB_ERROR) begin
          fail($sformatf("rst_n at %0.2f ns into a %s of %s: %s", offset, write ? "write" : "read",
                         register_name(target), status_name(status)));
        end
        if (point == 0 && status != AHB_ERROR) begin
          fail($sformatf("rst_n at %0.2f ns, before the core could answer, gave %s", offset,
                         status_name(status)));
        end
        if (offset > duration + 2.5 * hclk_period && status != AHB_OKAY) begin
          fail($sformatf("rst_n at %0.2f ns, after a %0.0f ns transfer, turned it into %s", offset,
                         duration, status_name(status)));
        end
        if (!write && status == AHB_OKAY && data !== old_value) begin
          fail($sformatf("rst_n at %0.2f ns into a read of CAND_MAX: OKAY with 0x%08h, expected 0x%08h",
                         offset, data, old_value));
        end
        reads_after_core_reset(target, write ? CLAIM_TOL_RESET : CAND_MAX_RESET,
                               $sformatf("rst_n at %0.2f ns into a %s", offset, transfer_name(write)));
        wait_core_ready();
        expect_register(REG_CLAIM_TOL, CLAIM_TOL_RESET);
        expect_register(REG_CAND_MAX, CAND_MAX_RESET);
        write_okay(REG_CLAIM_TOL, 32'h0000_0A05);
        write_okay(REG_CAND_MAX, 32'h0000_0002);
      end
    end
    $display("%s swept over %0d points of a core register %s (%0.0f ns, hclk %0.0f ns, every %0d clk periods)",
             hreset ? "hresetn" : reset_name(1'b0), points, transfer_name(write), duration, hclk_period, stride);
    write_okay(REG_CLAIM_TOL, CLAIM_TOL_RESET);
    write_okay(REG_CAND_MAX, CAND_MAX_RESET);
  endtask

  // rst_n released at eight phases spread over an hclk period, and after each release a single
  // CAND_MAX read taken on one of the first eight hclk edges, so that some reads fall on the
  // edges just after the core's fifth and sixth rising clk edges
  task automatic reads_on_each_edge();
    logic [31:0] data;
    int          status;
    int          waits;
    int          outcome;
    real         phase;
    realtime     release_at;
    realtime     edge_time;
    string       pattern;

    for (int step = 0; step < 8; step++) begin
      phase   = (step + 0.5) * hclk_period / 8.0;
      pattern = "";
      for (int edge_count = 1; edge_count <= 8; edge_count++) begin
        @(posedge hclk);
        release_at = $realtime + $ceil(rst_n_length() / hclk_period) * hclk_period + phase;
        release_at = clear_of_clk(release_at);
        edge_time = hclk_edge_after(release_at) + (edge_count - 1) * hclk_period;

        fork
          begin
            #(release_at - rst_n_length() - $realtime);
            pulse_rst_n();
          end
          begin
            #(edge_time - 0.75 * hclk_period - $realtime);
            u_ahb.access(1'b0, REG_CAND_MAX, 3'd2, 32'h0, data, status, waits);
          end
        join

        outcome = core_access_outcome(u_ahb.sampled_time);
        if (u_ahb.sampled_time < edge_time - 0.01 || u_ahb.sampled_time > edge_time + 0.01) begin
          fail($sformatf("read of CAND_MAX meant for hclk edge %0d after rst_n rose was taken %0.1f ns after it",
                         edge_count, u_ahb.sampled_time - core_release_time));
        end else if (!outcome_allows(outcome, status)) begin
          fail($sformatf("read of CAND_MAX on hclk edge %0d after rst_n rose %0.2f ns after hclk: expected %s, seen %s",
                         edge_count, phase, outcome_name(outcome), status_name(status)));
        end else if (status == AHB_OKAY && data !== CAND_MAX_RESET) begin
          fail($sformatf("read of CAND_MAX on hclk edge %0d after rst_n rose: 0x%08h, expected 0x%08h",
                         edge_count, data, CAND_MAX_RESET));
        end
        pattern = {pattern, status == AHB_OKAY ? "O" : status == AHB_ERROR ? "E" : "-"};
      end
      $display("CAND_MAX read on hclk edges 1 to 8 after rst_n released %0.2f ns after hclk: %s", phase, pattern);
    end
    wait_core_ready();
  endtask

  // a CLAIM_TOL write driven 1 ns after a rising hclk edge, and rst_n falling later in that cycle at
  // eight phases, so that the write's address phase is taken on the first rising hclk edge after
  // the fall. The write either ends with ERROR and leaves the reset value, or ends OKAY and has
  // taken effect.
  localparam logic [31:0] CLAIM_TOL_WRITTEN = 32'h0000_070B;

  task automatic write_met_by_core_reset();
    logic [31:0] data;
    int          status;
    int          waits;
    int          count;
    real         phase;
    realtime     fall_at;
    string       when;
    string       pattern;

    pattern = "";
    for (int step = 0; step < 8; step++) begin
      phase = (step + 0.5) * hclk_period / 8.0;
      wait_core_ready();
      expect_register(REG_CLAIM_TOL, CLAIM_TOL_RESET);
      count = u_ahb.address_count;
      u_ahb.drive_after = 1.0;
      fork
        u_ahb.access(1'b1, REG_CLAIM_TOL, 3'd2, CLAIM_TOL_WRITTEN, data, status, waits);
        begin
          wait (u_ahb.address_count != count);
          fall_at = clear_of_clk(u_ahb.address_time - 1.0 + phase + rst_n_length()) - rst_n_length();
          #(fall_at - $realtime);
          pulse_rst_n();
        end
      join
      u_ahb.drive_after = 0;
      when = $sformatf("write of CLAIM_TOL with rst_n falling %0.2f ns after hclk (hclk %0.0f ns)",
                       fall_at - u_ahb.address_time + 1.0, hclk_period);
      if (u_ahb.sampled_time < fall_at || u_ahb.sampled_time > fall_at + hclk_period) begin
        fail($sformatf("%s: address phase taken %0.2f ns after the fall, not on the next edge", when,
                       u_ahb.sampled_time - fall_at));
      end
      wait_core_ready();
      read_okay(REG_CLAIM_TOL, data);
      if (!(status == AHB_ERROR && data === CLAIM_TOL_RESET) && !(status == AHB_OKAY && data === CLAIM_TOL_WRITTEN)) begin
        fail($sformatf("%s: %s, then CLAIM_TOL 0x%08h, expected ERROR and 0x%08h or OKAY and 0x%08h", when,
                       status_name(status), data, CLAIM_TOL_RESET, CLAIM_TOL_WRITTEN));
      end
      if (data !== CLAIM_TOL_RESET) begin
        write_okay(REG_CLAIM_TOL, CLAIM_TOL_RESET);
      end
      pattern = {pattern, status == AHB_OKAY ? "O" : status == AHB_ERROR ? "E" : "-"};
    end
    $display("CLAIM_TOL write met by rst_n at eight phases of the hclk cycle before its address phase (hclk %0.0f ns): %s",
             hclk_period, pattern);
  endtask

  // a CLAIM_TOL read whose address phase is taken on a rising hclk edge, and rst_n falling 1 to 7 ns
  // later for its minimum length. The request crosses into clk through two flops, so the core
  // cannot acknowledge within 8 ns and the read ends with ERROR. A second read follows on one of the
  // first four rising hclk edges after the fifth rising clk edge after rst_n rose: ERROR on the
  // first and second, either on the third, served with the reset value on the fourth. Both reads
  // go out in one pipelined sequence, since the second may be taken on the edge that ends the first.
  task automatic read_after_met_reset();
    real         delay;
    realtime     sampled;
    realtime     fall_at;
    realtime     fifth_edge;
    realtime     target;
    int          status;
    logic [31:0] data;
    string       when;
    string       pattern;

    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      pattern = "";
      for (int step = 0; step < 4; step++) begin
        delay = 1.0 + 2.0 * step;
        write_okay(REG_CLAIM_TOL, 32'h0000_0A05);

        // the first read is driven on the next falling edge; a start whose fifth clk edge meets an
        // hclk edge, where the port's synchronizer would race, waits one more hclk cycle
        forever begin
          @(posedge hclk);
          #1.0;
          sampled    = hclk_edge_after($realtime);
          fall_at    = clear_of_clk(sampled + delay + rst_n_length()) - rst_n_length();
          fifth_edge = edge_after(fall_at + rst_n_length(), CLK_START, clk_period) + 4.0 * clk_period;
          if (hclk_edge_after(fifth_edge - 0.01) > fifth_edge + 0.01) begin
            break;
          end
        end
        target = hclk_edge_after(fifth_edge) + (edge_count - 1) * hclk_period;

        u_ahb.acquire();
        u_ahb.add(1'b1, 1'b0, REG_CLAIM_TOL, 3'd2, 32'h0);
        u_ahb.add(1'b1, 1'b0, REG_CLAIM_TOL, 3'd2, 32'h0);
        u_ahb.hold_until(target - hclk_period / 2.0);
        fork
          u_ahb.execute();
          begin
            #(fall_at - $realtime);
            pulse_rst_n();
          end
        join

        when = $sformatf("rst_n falling %0.2f ns after a CLAIM_TOL read's address phase (hclk %0.0f ns)",
                         fall_at - sampled, hclk_period);
        status = u_ahb.result_status[1];
        data   = u_ahb.result_rdata[1];
        if (u_ahb.result_sampled[0] < sampled - 0.01 || u_ahb.result_sampled[0] > sampled + 0.01) begin
          fail($sformatf("%s: address phase taken at %0.2f ns, expected %0.2f ns", when, u_ahb.result_sampled[0],
                         sampled));
        end else if (u_ahb.result_status[0] != AHB_ERROR) begin
          fail($sformatf("%s: the read ended %s, expected ERROR", when, status_name(u_ahb.result_status[0])));
        end
        if (u_ahb.result_sampled[1] < target - 0.01 || u_ahb.result_sampled[1] > target + 0.01) begin
          fail($sformatf("%s: the next read was taken %0.2f ns after the fifth clk edge, meant for hclk edge %0d",
                         when, u_ahb.result_sampled[1] - fifth_edge, edge_count));
        end else if ((edge_count <= 2 && status != AHB_ERROR) || (edge_count >= 4 && status != AHB_OKAY) ||
                     (status != AHB_ERROR && status != AHB_OKAY)) begin
          fail($sformatf("%s: read on hclk edge %0d after the fifth clk edge after the release: %s, expected %s",
                         when, edge_count, status_name(status),
                         edge_count <= 2 ? "ERROR" : edge_count >= 4 ? "OKAY" : "OKAY or ERROR"));
        end else if (status == AHB_OKAY && data !== CLAIM_TOL_RESET) begin
          fail($sformatf("%s: read on hclk edge %0d after the fifth clk edge after the release: 0x%08h, expected 0x%08h",
                         when, edge_count, data, CLAIM_TOL_RESET));
        end
        pattern = {pattern, status == AHB_OKAY ? "O" : status == AHB_ERROR ? "E" : "-"};
        wait_core_ready();
        expect_register(REG_CLAIM_TOL, CLAIM_TOL_RESET);
      end
      $display("CLAIM_TOL read on hclk edge %0d after the fifth clk edge after a reset that met a read (hclk %0.0f ns): %s",
               edge_count, hclk_period, pattern);
    end
  endtask

  // rst_n released at its minimum length in every clk period across the rise of the BIST request,
  // counted in clk periods from that rise, which follows MBIST_CTRL one rising TCK edge after the
  // edge that leaves Update-DR, eight TCK edges after Capture-DR in a four-bit scan. The core leaves
  // reset on the second rising clk edge after rst_n rises. A request that rose before that edge
  // starts no run and reads busy and lost. A core that left reset more than REQUEST_RUN_LEAD clk
  // periods before the request runs it and reads done, because the request reaches the core
  // through two flops. In between either may happen, but the status must follow what the core did.
  localparam int REQUEST_RUN_LEAD     = 2;
  localparam int REQUEST_FROM_CAPTURE = 8;

  task automatic sweep_bist_request(input int first, input int last);
    logic [3:0]  previous;
    logic [19:0] status;
    int          count;
    int          cycles;
    realtime     request_rise;
    realtime     delay;
    real         lead;
    bit          ran;
    bit          done;
    int          runs;
    string       when;
    string       outcome;

    runs    = 0;
    outcome = "";
    for (int point = first; point <= last; point++) begin
      count = u_tap.capture_dr_count;
      fork
        bist_control(4'b0001, previous);
        begin
          wait (u_tap.capture_dr_count != count);
          request_rise = $realtime + REQUEST_FROM_CAPTURE * TCK_PERIOD;
          delay        = REQUEST_FROM_CAPTURE * TCK_PERIOD + point * clk_period - rst_n_length();
          if (delay < 0) begin
            fail($sformatf("rst_n sweep point %0d lies before Capture-DR", point));
            delay = 0;
          end
          #(delay);
          pulse_rst_n();
        end
      join
      if (u_tap.exit1_dr_time + 3.0 * TCK_PERIOD < request_rise - 0.01 ||
          u_tap.exit1_dr_time + 3.0 * TCK_PERIOD > request_rise + 0.01) begin
        fail($sformatf("rst_n sweep point %0d: Exit1-DR at %0.1f ns, expected %0.1f ns", point,
                       u_tap.exit1_dr_time, request_rise - 3.0 * TCK_PERIOD));
      end
      wait_core_ready();

      // the core leaves reset on the second rising clk edge after rst_n rises
      lead = (request_rise - edge_after(core_release_time, CLK_START, clk_period) - clk_period) / clk_period;
      when = $sformatf("rst_n released %0d clk periods from the BIST request (core out of reset %0.2f periods before it)",
                       point, lead);
      $display("%s", when);
      ran = 0;
      repeat (300) begin
        if (s_ready !== 1'b1) begin
          ran = 1;
          break;
        end
        @(negedge clk);
      end
      if (!ran && lead > REQUEST_RUN_LEAD) begin
        fail($sformatf("%s: no run started", when));
      end
      if (ran && lead < 0) begin
        fail($sformatf("%s: a run started from a request that rose while the core was in reset", when));
      end

      if (ran) begin
        // busy alone until done, then the result with the request high and after it falls
        runs++;
        wait_s_ready(1'b1, 20000, cycles);
        if (cycles < 0) begin
          fail($sformatf("%s: s_ready low for 20000 cycles", when));
        end
        done = 0;
        for (int poll = 0; poll < 20 && !done; poll++) begin
          bist_status(status);
          if (status[0] === 1'b1) begin
            done = 1;
          end else if (status !== 20'h00004) begin
            fail($sformatf("%s: MBIST_STATUS 0x%05h after the run, expected busy 0x00004 or done 0x00001", when, status));
            break;
          end
        end
        if (status !== 20'h00001) begin
          fail($sformatf("%s: MBIST_STATUS 0x%05h after the run that the core ran, expected done 0x00001",
                         when, status));
        end
        bist_control(4'b0000, previous);
        bist_status(status);
        if (status !== 20'h00001) begin
          fail($sformatf("%s: MBIST_STATUS 0x%05h after the request fell, expected done 0x00001", when, status));
        end
        expect_no_run(300, $sformatf("after the run, %s", when));
      end else begin
        // busy and lost until the request falls, then lost alone
        bist_status(status);
        if (status !== 20'h0000C) begin
          fail($sformatf("%s: no run, MBIST_STATUS 0x%05h, expected busy and lost 0x0000c", when, status));
        end
        bist_control(4'b0000, previous);
        for (int poll = 0; poll < 6; poll++) begin
          bist_status(status);
          if (status[2] === 1'b0) begin
            break;
          end
        end
        if (status !== 20'h00008) begin
          fail($sformatf("%s: no run, MBIST_STATUS 0x%05h after the request fell, expected lost 0x00008",
                         when, status));
        end
        expect_no_run(300, $sformatf("after the request fell, %s", when));
      end
      outcome = {outcome, ran ? "R" : "-"};
    end
    $display("rst_n released from %0d to %0d clk periods from the BIST request: %0d runs (%s)", first, last,
             runs, outcome);
  endtask

  // trst_n swept over the BIST request as it crosses into clk, in clk periods from the rise of the
  // request to the fall of trst_n
  task automatic sweep_bist_request_trst(input int first, input int last);
    logic [3:0]  previous;
    logic [19:0] status;
    int          count;
    int          cycles;
    real         offset;
    int          runs;
    bit          started;
    string       outcome;

    runs    = 0;
    outcome = "";
    for (int point = first; point <= last; point++) begin
      offset = point * clk_period;
      count  = u_tap.exit1_dr_count;
      fork
        bist_control(4'b0001, previous);
        begin
          wait (u_tap.exit1_dr_count != count);
          #(75.0 + 1.5 * TCK_PERIOD + offset);
          pulse_trst_n();
        end
      join
      u_tap.abort = 0;
      u_tap.go_idle();

      started = 0;
      repeat (300) begin
        @(negedge clk);
        if (s_ready !== 1'b1) begin
          started = 1;
          break;
        end
      end
      if (started) begin
        runs++;
        wait_s_ready(1'b1, 20000, cycles);
        if (cycles < 0) begin
          fail($sformatf("trst_n at %0.2f ns from the request: s_ready low for 20000 cycles", offset));
        end
        expect_no_run(300, $sformatf("after the run that followed trst_n at %0.2f ns from the request", offset));
      end

      // a run that the core has seen finishes there, and its result is dropped
      bist_control(4'b0000, previous);
      if (previous[0] !== 1'b0) begin
        fail($sformatf("trst_n at %0.2f ns from the request left the run request high", offset));
      end
      bist_status(status);
      if (status[0] !== 1'b0 || status[1] !== 1'b0 || status[3] !== 1'b0) begin
        fail($sformatf("trst_n at %0.2f ns from the request: MBIST_STATUS 0x%05h, expected no done, fail or lost",
                       offset, status));
      end
      outcome = {outcome, started ? "R" : "-"};
    end
    $display("trst_n swept over the BIST request from %0d to %0d cycles: %0d runs after the reset (%s)",
             first, last, runs, outcome);
  endtask

  // reset sweeps over the end of a run, as the result crosses back into tck, in clk periods
  // from the rise of s_ready; from kept_from on the run has ended and its result must be kept
  task automatic sweep_bist_result(input bit test_reset, input realtime run_time, input int first,
                                   input int last, input int step, input int kept_from);
    logic [3:0]  previous;
    logic [19:0] status;
    int          cycles;
    realtime     target;
    int          finished;
    int          lost;
    string       when;
    string       outcome;

    finished = 0;
    lost     = 0;
    outcome  = "";
    for (int point = first; point <= last; point += step) begin
      when = $sformatf("%s %0d cycles from the end of a run", reset_name(test_reset), point);
      bist_control(4'b0001, previous);
      target = u_tap.update_dr_time + run_time + point * clk_period;
      wait_s_ready(1'b0, 100, cycles);
      if (cycles < 0) begin
        fail("s_ready did not fall after a memory BIST start");
      end
      if (target > $realtime) begin
        #(target - $realtime);
      end
      if (test_reset) begin
        pulse_trst_n();
        u_tap.go_idle();
      end else begin
        pulse_rst_n();
        wait_core_ready();
      end
      wait_s_ready(1'b1, 20000, cycles);
      expect_no_run(300, $sformatf("after %s", when));

      bist_status(status);
      if (status[1] !== 1'b0 || status[19:4] !== 16'h0) begin
        fail($sformatf("%s: MBIST_STATUS 0x%05h shows a failure", when, status));
      end else if (status[0] === 1'b1 && (status[3] !== 1'b0 || status[2] !== 1'b0)) begin
        fail($sformatf("%s: MBIST_STATUS 0x%05h", when, status));
      end else if (test_reset && status[3] !== 1'b0) begin
        fail($sformatf("%s: MBIST_STATUS 0x%05h shows lost without a core reset", when, status));
      end else if (!test_reset && status[0] !== 1'b1 && status[3] !== 1'b1) begin
        fail($sformatf("%s: MBIST_STATUS 0x%05h, expected done or lost", when, status));
      end else if (!test_reset && point >= kept_from && status[0] !== 1'b1) begin
        fail($sformatf("%s: MBIST_STATUS 0x%05h, expected the finished run's result 0x00001", when, status));
      end
      if (status[0] === 1'b1) begin
        finished++;
        outcome = {outcome, "K"};
      end else begin
        lost++;
        outcome = {outcome, "-"};
      end
      bist_control(4'b0000, previous);
      if (!test_reset && status[2] === 1'b1) begin
        for (int poll = 0; poll < 6; poll++) begin
          bist_status(status);
          if (status[2] === 1'b0) begin
            break;
          end
        end
        if (status[2] !== 1'b0) begin
          fail($sformatf("%s: busy still high after the request fell, MBIST_STATUS 0x%05h", when, status));
        end
      end
    end
    $display("%s swept from %0d to %0d cycles around the end of a run in steps of %0d: %0d results kept, %0d not (%s)",
             reset_name(test_reset), first, last, step, finished, lost, outcome);
  endtask

  task automatic test_resets();
    bit          ok;
    logic [31:0] data;
    logic [63:0] tap_out;
    logic [3:0]  previous;
    logic [19:0] status;
    int          status_in_flight;
    int          count;
    int          run_cycles;
    realtime     run_time;
    realtime     asserted;
    int          request_points;
    logic [31:0] mid_values [4];

    watchdog_ns = 2.0e7;
    power_on(1);
    load_case(traffic_case, ok);
    if (!ok) begin
      return;
    end

    // rst_n alone in mid-traffic, a core register read in flight
    start_traffic(5, READY_RANDOM, 20);
    wait_accepted(u_stream.beat_count * 3 / 10);
    count = u_ahb.address_count;
    fork
      u_ahb.read(REG_CLAIM_TOL, data, status_in_flight);
      begin
        wait (u_ahb.address_count != count);
        repeat (2) @(posedge hclk);
        #5.0;
        rst_n    = 1'b0;
        asserted = $realtime;
        restart_stream(asserted + rst_n_length());
        rst_n = 1'b1;
      end
    join
    if (status_in_flight != AHB_ERROR && !(status_in_flight == AHB_OKAY && data === CLAIM_TOL_RESET)) begin
      fail($sformatf("core register read cut by rst_n: %s with 0x%08h", status_name(status_in_flight), data));
    end
    wait_core_ready();

    // hresetn alone in mid-traffic, each time with a core register read in flight and a scan on
    // the TAP across it, then transfers from the first or the second hclk cycle after it
    wait_accepted(u_stream.beat_count * 4 / 10);
    mid_values = '{32'h0000_0005, 32'h0000_0006, 32'h0000_0007, 32'h0000_0000};
    for (int index = 0; index < 4; index++) begin
      count = u_ahb.address_count;
      fork
        bist_status(status);
        begin
          repeat (8) @(posedge tck);
          u_ahb.read(REG_WINDOWS, data, status_in_flight);
        end
        begin
          repeat (8) @(posedge tck);
          wait (u_ahb.address_count != count);
          @(posedge hclk);
          #(HRESETN_DELAY);
          hresetn = 1'b0;
          release_then_transfers($realtime + 4.0 * hclk_period, 1 + index / 2, index[0], mid_values[index],
                                 mid_values[index], "in mid-traffic");
        end
      join
      if (status_in_flight != AHB_ABANDONED && status_in_flight != AHB_OKAY) begin
        fail($sformatf("core register read cut by hresetn: %s", status_name(status_in_flight)));
      end
      if (status !== 20'h0) begin
        fail($sformatf("MBIST_STATUS scanned across hresetn: expected 0x00000, seen 0x%05h", status));
      end
    end
    expect_register(REG_CLAIM_TOL, CLAIM_TOL_RESET);

    // trst_n alone in mid-traffic, in the middle of a scan
    wait_accepted(u_stream.beat_count * 6 / 10);
    fork
      bist_status(status);
      begin
        repeat (20) @(posedge tck);
        trst_then_idcode();
      end
    join
    finish_traffic();

    // rst_n alone clears the core; accesses in the first cycle after it
    write_okay(REG_CAND_MAX, 32'h0000_0002);
    first_access_after_core_reset(1'b0);
    expect_core_cleared();
    first_access_after_core_reset(1'b1);

    // hresetn alone on an idle bus, then with the core held in reset
    hresetn_then_transfers(1, 1'b0, 32'h0000_0001, "alone");
    hresetn_then_transfers(1, 1'b1, 32'h0000_0002, "alone");
    hresetn_then_transfers(2, 1'b0, 32'h0000_0003, "alone");
    hresetn_then_transfers(2, 1'b1, 32'h0000_0005, "alone");
    rst_n = 1'b0;
    hresetn_then_transfers(1, 1'b1, 32'h0000_0002, "with rst_n low");
    hresetn_then_transfers(2, 1'b0, 32'h0000_0002, "with rst_n low");
    rst_n = 1'b1;
    wait_core_ready();
    expect_register(REG_CAND_MAX, CAND_MAX_RESET);
    both_then_transfers(1, 32'h0000_0002);
    both_then_transfers(2, 32'h0000_0002);
    both_then_transfers(3, 32'h0000_0003);
    write_okay(REG_CAND_MAX, CAND_MAX_RESET);

    // all three together in mid-traffic, with a transfer and a scan in flight
    start_traffic(5, READY_RANDOM, 20);
    wait_accepted(u_stream.beat_count * 3 / 10);
    fork
      begin
        repeat (2) @(posedge tck);
        u_ahb.read(REG_ESTIMATES, data, status_in_flight);
      end
      bist_status(status);
      begin
        repeat (3) @(posedge tck);
        @(posedge hclk);
        #(HRESETN_DELAY);
        rst_n    = 1'b0;
        hresetn  = 1'b0;
        trst_n   = 1'b0;
        asserted = $realtime;
        fork
          begin
            #(rst_n_length());
            rst_n = 1'b1;
          end
          begin
            #50.0;
            trst_n = 1'b1;
            u_tap.abort = 0;
            u_tap.step_now(1'b0);
            tap_instruction(IR_IDCODE);
            u_tap.shift_dr(32, 64'h0, tap_out);
            if (tap_out[31:0] !== IDCODE_VALUE) begin
              fail($sformatf("IDCODE after all resets: expected 0x%08h, seen 0x%08h", IDCODE_VALUE, tap_out[31:0]));
            end
          end
          release_then_transfers(asserted + 4.0 * hclk_period, 1, 1'b1, 32'h0000_0007, CAND_MAX_RESET,
                                 "after all three resets");
          restart_stream(asserted + rst_n_length());
        join
      end
    join
    if (status_in_flight != AHB_ABANDONED && status_in_flight != AHB_OKAY) begin
      fail($sformatf("read in flight at hresetn: %s", status_name(status_in_flight)));
    end
    wait_core_ready();
    finish_traffic();
    pulse_rst_n();
    wait_core_ready();

    // reset sweeps over the BIST handshake, spanning the measured crossing and run end
    bist_run(1'b0, run_cycles);
    bist_control(4'b0000, previous);
    run_time = last_run_time;
    request_points = int'($ceil(run_start_latency / clk_period)) + 3;
    $display("memory BIST: s_ready low %0.0f ns after Update-DR, high again after %0.0f ns",
             run_start_latency, run_time);
    sweep_bist_request(-int'($ceil(2.0 * TCK_PERIOD / clk_period)) - 1, request_points + 4);
    sweep_bist_request_trst(-3, request_points);
    sweep_bist_result(1'b0, run_time, -28, 32, 2, 30);
    sweep_bist_result(1'b1, run_time, -28, 32, 4, 30);

    // sweeps over core register transfers
    sweep_ahb(1'b0, 1'b1, 1);
    sweep_ahb(1'b0, 1'b0, 1);
    sweep_ahb(1'b1, 1'b1, 1);
    sweep_ahb(1'b1, 1'b0, 1);
    reads_on_each_edge();

    // one-sided resets after a finished run start nothing
    bist_run(1'b0, run_cycles);
    pulse_rst_n();
    wait_core_ready();
    expect_no_run(500, "after rst_n alone with the run request high");
    bist_status(status);
    if (status !== 20'h00001) begin
      fail($sformatf("MBIST_STATUS after rst_n alone: expected the kept result 0x00001, seen 0x%05h", status));
    end
    pulse_hresetn();
    expect_no_run(500, "after hresetn alone with the run request high");
    bist_status(status);
    if (status !== 20'h00001) begin
      fail($sformatf("MBIST_STATUS after hresetn alone: expected 0x00001, seen 0x%05h", status));
    end
    pulse_trst_n();
    u_tap.go_idle();
    expect_no_run(500, "after trst_n alone with the run request high");
    bist_control(4'b0000, previous);
    if (previous !== 4'b0000) begin
      fail($sformatf("MBIST_CTRL after trst_n: expected 0000, seen %b", previous));
    end
    bist_run(1'b1, run_cycles);
    @(posedge hclk);
    #(HRESETN_DELAY);
    rst_n    = 1'b0;
    hresetn  = 1'b0;
    trst_n   = 1'b0;
    asserted = $realtime;
    fork
      release_hresetn(asserted + 4.0 * hclk_period);
      begin
        #(rst_n_length());
        rst_n  = 1'b1;
        trst_n = 1'b1;
      end
    join
    u_tap.abort = 0;
    u_tap.go_idle();
    wait_core_ready();
    expect_no_run(500, "after all resets with the run request high");

    bist_run(1'b1, run_cycles);
    bist_control(4'b0000, previous);

    // core resets that meet a core register write and read
    write_met_by_core_reset();
    read_after_met_reset();

    // the core register cases again with hclk slower than rated. To save run time the sweeps take
    // rst_n every third clk period, two or three points in each hclk cycle, and hresetn every sixth,
    // at least one in each.
    set_hclk_period(HCLK_SLOW_PERIOD);
    sweep_ahb(1'b0, 1'b1, 3);
    sweep_ahb(1'b0, 1'b0, 3);
    sweep_ahb(1'b1, 1'b1, 6);
    sweep_ahb(1'b1, 1'b0, 6);
    reads_on_each_edge();
    write_met_by_core_reset();
    read_after_met_reset();
  endtask

  // fit and estimate arithmetic
  function automatic longint unwrap(input longint value, input longint reference);
    return reference + (((value - reference + 16384) & 32767) - 16384);
  endfunction

  function automatic logic [127:0] estimate_beats(input logic [4:0] tag, input logic [22:0] ts0,
                                                 input logic [7:0] up_mask, input logic [1:0] down_mask,
                                                 input longint sum_f, input longint sum_kf,
                                                 input longint down_sum);
    longint      num;
    longint      rate;
    longint      up_ref;
    longint      down;
    longint      diff;
    longint      sto;
    longint      cfo;
    logic [63:0] beat0;
    logic [63:0] beat1;

    num    = 2 * sum_kf - 7 * sum_f;
    rate   = (num * 49932 + 32768) >>> 16;
    up_ref = ((sum_f + 4) >>> 3) + ((5 * rate + 32) >>> 6);
    down   = (down_sum + 1) >>> 1;
    diff   = ((up_ref - down + 16384) & 32767) - 16384;
    sto    = diff >>> 1;
    cfo    = ((up_ref - sto + 16384) & 32767) - 16384;
    beat0  = {tag, up_mask == 8'hFF && down_mask == 2'b11, up_mask, down_mask, ts0, 9'h0, cfo[15:0]};
    beat1  = {sto[15:0], rate[31:0], 16'h0};
    return {beat0, beat1};
  endfunction

  // the highest entry, claimed while the other lanes are idle
  localparam logic [4:0]  LIMIT_TAG = 5'(CLAIM_ENTRIES - 1);
  localparam logic [22:0] LIMIT_TS0 = 23'h00_2000;

  // one window of the candidate packet, sent once CAND_MAX holds the given value; with impulses
  // its samples 0 and 256 are 0x7FFF + j0 and the rest zero, otherwise all samples are zero
  task automatic candidate_window(input logic [1:0] kind, input int k, input logic [8:0] coarse,
                                  input bit impulses, input logic [31:0] cand_max,
                                  input logic [31:0] windows);
    logic [31:0] returned;

    write_okay(REG_CAND_MAX, cand_max);
    u_stream.beats[0] = {1'b1, kind, LIMIT_TAG, LIMIT_TS0 + 23'(512 * k), coarse};
    for (int n = 0; n < 512; n++) begin
      u_stream.beats[1 + n] = (impulses && (n == 0 || n == 256)) ? 40'h00_7FFF_0000 : 40'h0;
    end
    u_stream.gap_percent = 10;
    u_stream.send(0, 513);
    returned = 0;
    for (int poll = 0; poll < 40 && returned != windows; poll++) begin
      repeat (500) @(posedge clk);
      read_okay(REG_WINDOWS, returned);
    end
    if (returned != windows) begin
      fail($sformatf("window k = %0d with CAND_MAX %0d: WINDOWS is %0d, expected %0d", k, cand_max,
                     returned, windows));
    end
  endtask

  // CAND_MAX and the tracking tolerance as the lanes use them. The impulses at n = 0 and 256
  // (phase 0) make a spectrum of equal even bins and zero odd ones, so the candidates are bins
  // 0, 2, 4 and 6 in that order, and a granted bin b fits at exactly 64 * b. Zero samples give
  // no candidate.
  task automatic candidate_limits();
    logic [31:0] data;
    logic [31:0] drops [5];
    longint      first;
    longint      fit_0;
    longint      fit_2;
    longint      sum_f;
    longint      sum_kf;

    // k = 0 at tolerance 3 around coarse bin 8: bin 6, the fourth, is granted under CAND_MAX 0
    // k = 1 at tolerance 1 around the claim at bin 6: three tried under CAND_MAX 3, none fitted
    // k = 2 as k = 1, but under CAND_MAX 5 bin 6 is granted
    // k = 8 around coarse bin 256: all four rejected; k = 9 with no candidate gives the estimate
    first  = 64 * 6;
    fit_0  = unwrap(64 * 6, first);
    fit_2  = unwrap(64 * 6, first);
    sum_f  = fit_0 + fit_2;
    sum_kf = 0 * fit_0 + 2 * fit_2;
    u_results.expected[0]    = estimate_beats(LIMIT_TAG, LIMIT_TS0, 8'b0000_0101, 2'b00, sum_f, sum_kf, 0);
    u_results.expected_count = 1;
    u_results.new_epoch();
    u_results.ready_mode    = READY_RANDOM;
    u_results.stall_percent = 30;

    candidate_window(2'd0, 0, 9'd8, 1'b1, 32'd0, 32'd1);
    write_okay(REG_CLAIM_TOL, 32'h0000_0101);
    candidate_window(2'd1, 1, 9'd8, 1'b1, 32'd3, 32'd2);
    candidate_window(2'd1, 2, 9'd8, 1'b1, 32'd5, 32'd3);
    write_okay(REG_CLAIM_TOL, CLAIM_TOL_RESET);
    candidate_window(2'd2, 8, 9'd256, 1'b1, 32'd4, 32'd4);
    candidate_window(2'd2, 9, 9'd0, 1'b0, 32'd4, 32'd5);
    for (int poll = 0; poll < 20 && u_results.received < 1; poll++) begin
      repeat (200) @(posedge clk);
    end
    void'(u_results.finish_epoch(1));

    // the release frees the entry at once, since every window has returned
    u_stream.beats[0] = {1'b1, 2'd3, LIMIT_TAG, LIMIT_TS0 + 23'(512 * 10), 9'd0};
    u_stream.send(0, 1);
    repeat (50) @(posedge clk);
    expect_register(REG_ENTRIES, (32'(CLAIM_ENTRIES) << 16) | CLAIM_ENTRIES);
    expect_register(REG_WINDOWS, 32'd5);
    expect_register(REG_ESTIMATES, 32'd1);
    drops = '{REG_DROP_TAG, REG_DROP_START, REG_DROP_INACTIVE, REG_DROP_SHORT, REG_DROP_LONG};
    foreach (drops[i]) begin
      expect_register(drops[i], 32'h0);
    end
    read_okay(REG_MAX_WINDOW_CYCLES, data);
    if (data == 0 || data > 6000) begin
      fail($sformatf("MAX_WINDOW_CYCLES is %0d after the candidate windows, outside 1 to 6000", data));
    end
    u_results.ready_mode = READY_ALWAYS;
    write_okay(REG_CAND_MAX, CAND_MAX_RESET);
  endtask

  // with test_mode high, as in function, transfers from the first hclk edge after hresetn rises
  // are served
  task automatic transfers_in_test_mode();
    u_ahb.acquire();
    u_ahb.add(1'b1, 1'b0, REG_ID, 3'd2, 32'h0);
    u_ahb.add(1'b1, 1'b1, REG_CAND_MAX, 3'd2, 32'h0000_0002);
    u_ahb.add(1'b1, 1'b0, REG_CAND_MAX, 3'd2, 32'h0);
    pulse_hresetn_aligned();
    u_ahb.execute();
    if (u_ahb.result_status[0] != AHB_OKAY || u_ahb.result_rdata[0] !== ID_VALUE) begin
      fail($sformatf("read of ID on the first hclk edge after hresetn with test_mode high: expected OKAY 0x%08h, seen %s 0x%08h",
                     ID_VALUE, status_name(u_ahb.result_status[0]), u_ahb.result_rdata[0]));
    end
    if (u_ahb.result_status[1] != AHB_OKAY || u_ahb.result_status[2] != AHB_OKAY ||
        u_ahb.result_rdata[2] !== 32'h0000_0002) begin
      fail($sformatf("write and read of CAND_MAX after hresetn with test_mode high: expected OKAY, OKAY 0x00000002, seen %s, %s 0x%08h",
                     status_name(u_ahb.result_status[1]), status_name(u_ahb.result_status[2]),
                     u_ahb.result_rdata[2]));
    end
    write_okay(REG_CAND_MAX, CAND_MAX_RESET);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [63:0] tap_out;
    logic [3:0]  captured;
    logic [3:0]  previous;
    logic [19:0] status;
    int          waits;
    int          result;
    logic [31:0] core_registers [11];
    logic [31:0] read_only [11];
    logic [3:0]  code;

    watchdog_ns = 1.0e6;
    core_registers = '{REG_CLAIM_TOL, REG_CAND_MAX, REG_ENTRIES, REG_DROP_TAG, REG_DROP_START,
                       REG_DROP_INACTIVE, REG_DROP_SHORT, REG_DROP_LONG, REG_WINDOWS, REG_ESTIMATES,
                       REG_MAX_WINDOW_CYCLES};
    read_only = '{REG_ID, REG_CORE_STATUS, REG_ENTRIES, REG_DROP_TAG, REG_DROP_START,
                  REG_DROP_INACTIVE, REG_DROP_SHORT, REG_DROP_LONG, REG_WINDOWS, REG_ESTIMATES,
                  REG_MAX_WINDOW_CYCLES};

    // core held in reset: ERROR on every core register, hclk registers served
    power_on(0);
    repeat (4) @(posedge hclk);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CORE_STATUS, 32'h1);
    foreach (core_registers[i]) begin
      expect_error(1'b0, core_registers[i], 3'd2, 32'h0);
    end
    expect_error(1'b1, REG_CLAIM_TOL, 3'd2, 32'h0000_0A05);
    expect_error(1'b1, REG_CAND_MAX, 3'd2, 32'h0000_0002);
    rst_n = 1'b1;
    wait_core_ready();

    // reset values
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CORE_STATUS, 32'h0);
    expect_register(REG_CLAIM_TOL, CLAIM_TOL_RESET);
    expect_register(REG_CAND_MAX, CAND_MAX_RESET);
    expect_register(REG_ENTRIES, (32'(CLAIM_ENTRIES) << 16) | CLAIM_ENTRIES);
    for (int i = 3; i < 11; i++) begin
      expect_register(core_registers[i], 32'h0);
    end

    // read-write fields
    write_okay(REG_CLAIM_TOL, 32'hFFFF_FFFF);
    expect_register(REG_CLAIM_TOL, 32'h0000_0F0F);
    write_okay(REG_CLAIM_TOL, 32'h0000_0000);
    expect_register(REG_CLAIM_TOL, 32'h0000_0000);
    write_okay(REG_CLAIM_TOL, 32'h5A5A_A5A5);
    expect_register(REG_CLAIM_TOL, 32'h0000_0505);
    write_okay(REG_CLAIM_TOL, 32'hA5A5_5A5A);
    expect_register(REG_CLAIM_TOL, 32'h0000_0A0A);
    for (int value = 0; value < 8; value++) begin
      write_okay(REG_CAND_MAX, 32'hFFFF_FFF8 | value);
      expect_register(REG_CAND_MAX, value);
    end

    // read-only registers ignore writes
    write_okay(REG_CLAIM_TOL, 32'h0000_0A05);
    write_okay(REG_CAND_MAX, 32'h0000_0003);
    foreach (read_only[i]) begin
      u_ahb.read(read_only[i], data, result);
      write_okay(read_only[i], ~data);
      expect_register(read_only[i], data);
    end
    expect_register(REG_CLAIM_TOL, 32'h0000_0A05);
    expect_register(REG_CAND_MAX, 32'h0000_0003);

    // wait states on core registers
    foreach (core_registers[i]) begin
      u_ahb.access(1'b0, core_registers[i], 3'd2, 32'h0, data, result, waits);
      if (result != AHB_OKAY || waits < 1) begin
        fail($sformatf("read of %s: %s with %0d wait states, expected OKAY after wait states",
                       register_name(core_registers[i]), status_name(result), waits));
      end
    end
    u_ahb.access(1'b1, REG_CLAIM_TOL, 3'd2, 32'h0000_0A05, data, result, waits);
    if (result != AHB_OKAY || waits < 1) begin
      fail($sformatf("write of CLAIM_TOL: %s with %0d wait states, expected OKAY after wait states",
                     status_name(result), waits));
    end
    $display("core register write: %0d wait states", waits);

    // unmapped words and other sizes
    for (int offset = 'h34; offset < 'h100; offset += 4) begin
      expect_error(1'b0, 32'(offset), 3'd2, 32'h0);
      expect_error(1'b1, 32'(offset), 3'd2, 32'hFFFF_FFFF);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      expect_error(1'b0, REG_ID, 3'(size), 32'h0);
      expect_error(1'b0, REG_CLAIM_TOL, 3'(size), 32'h0);
      expect_error(1'b1, REG_CLAIM_TOL, 3'(size), 32'h0000_0F0F);
      expect_error(1'b1, REG_CAND_MAX, 3'(size), 32'h0000_0001);
    end
    expect_register(REG_CLAIM_TOL, 32'h0000_0A05);
    expect_register(REG_CAND_MAX, 32'h0000_0003);

    // only haddr[7:2] is decoded
    expect_register(32'hABCD_EF00, ID_VALUE);
    expect_register(32'h1234_5608, 32'h0000_0A05);

    // a transfer with hsel low is not for this slave
    u_ahb.acquire();
    u_ahb.add(1'b0, 1'b1, REG_CLAIM_TOL, 3'd2, 32'h0000_0F0F);
    u_ahb.add(1'b0, 1'b1, REG_CAND_MAX, 3'd2, 32'h0000_0001);
    u_ahb.execute();
    expect_register(REG_CLAIM_TOL, 32'h0000_0A05);
    expect_register(REG_CAND_MAX, 32'h0000_0003);

    // back-to-back transfers, an ERROR among them, a read straight after a write
    u_ahb.acquire();
    u_ahb.add(1'b1, 1'b0, REG_ID, 3'd2, 32'h0);
    u_ahb.add(1'b1, 1'b0, REG_CLAIM_TOL, 3'd2, 32'h0);
    u_ahb.add(1'b1, 1'b1, REG_CLAIM_TOL, 3'd2, 32'h0000_0703);
    u_ahb.add(1'b1, 1'b0, REG_CLAIM_TOL, 3'd2, 32'h0);
    u_ahb.add(1'b1, 1'b0, 32'h0000_0040, 3'd2, 32'h0);
    u_ahb.add(1'b1, 1'b0, REG_CORE_STATUS, 3'd2, 32'h0);
    u_ahb.add(1'b1, 1'b1, REG_CAND_MAX, 3'd2, 32'h0000_0001);
    u_ahb.add(1'b1, 1'b0, REG_CAND_MAX, 3'd2, 32'h0);
    u_ahb.add(1'b1, 1'b1, REG_ID, 3'd2, 32'h0);
    u_ahb.add(1'b1, 1'b0, REG_ID, 3'd2, 32'h0);
    u_ahb.execute();
    begin
      int          expected_status [10];
      logic [31:0] expected_data [10];
      bit          compare [10];
      expected_status = '{AHB_OKAY, AHB_OKAY, AHB_OKAY, AHB_OKAY, AHB_ERROR, AHB_OKAY, AHB_OKAY,
                          AHB_OKAY, AHB_OKAY, AHB_OKAY};
      expected_data   = '{ID_VALUE, 32'h0000_0A05, 32'h0, 32'h0000_0703, 32'h0, 32'h0, 32'h0,
                          32'h0000_0001, 32'h0, ID_VALUE};
      compare         = '{1, 1, 0, 1, 0, 1, 0, 1, 0, 1};
      for (int i = 0; i < 10; i++) begin
        if (u_ahb.result_status[i] != expected_status[i]) begin
          fail($sformatf("back-to-back transfer %0d (%s): expected %s, seen %s", i,
                         register_name(u_ahb.request_addr[i]), status_name(expected_status[i]),
                         status_name(u_ahb.result_status[i])));
        end else if (compare[i] && u_ahb.result_rdata[i] !== expected_data[i]) begin
          fail($sformatf("back-to-back transfer %0d (%s): expected 0x%08h, seen 0x%08h", i,
                         register_name(u_ahb.request_addr[i]), expected_data[i], u_ahb.result_rdata[i]));
        end
      end
    end
    write_okay(REG_CLAIM_TOL, CLAIM_TOL_RESET);
    write_okay(REG_CAND_MAX, CAND_MAX_RESET);

    // CAND_MAX and CLAIM_TOL in use
    candidate_limits();

    // test access port: IDCODE after trst_n without an instruction
    u_tap.shift_dr(32, 64'h0, tap_out);
    if (tap_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n: expected 0x%08h, seen 0x%08h", IDCODE_VALUE, tap_out[31:0]));
    end

    // IDCODE by code, also through Pause-DR
    tap_instruction(IR_IDCODE);
    u_tap.scan(1'b0, 32, 64'hFFFF_FFFF, 13, tap_out);
    if (tap_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE through Pause-DR: expected 0x%08h, seen 0x%08h", IDCODE_VALUE, tap_out[31:0]));
    end

    // the instruction register is four bits: eight shifted bits come back after four
    u_tap.scan(1'b1, 8, 64'h0000_0000_0000_00F6, 0, tap_out);
    if (tap_out[7:0] !== {4'h6, IR_CAPTURE}) begin
      fail($sformatf("eight bits through the instruction register: expected %b, seen %b",
                     {4'h6, IR_CAPTURE}, tap_out[7:0]));
    end

    // BYPASS for 1111 and every code without a register
    for (int value = 0; value < 16; value++) begin
      code = 4'(value);
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) begin
        continue;
      end
      tap_instruction(code);
      u_tap.shift_dr(12, 64'h0000_0000_0000_0B2D, tap_out);
      if (tap_out[11:0] !== {11'h32D, 1'b0}) begin
        fail($sformatf("BYPASS under code %b: expected %b, seen %b", code, {11'h32D, 1'b0}, tap_out[11:0]));
      end
    end

    // Capture-IR straight to Update-IR loads the captured 0101, which selects BYPASS
    tap_instruction(IR_IDCODE);
    u_tap.walk(6, 64'b01_1011, 64'h0, tap_out);
    u_tap.shift_dr(12, 64'h0000_0000_0000_0B2D, tap_out);
    if (tap_out[11:0] !== {11'h32D, 1'b0}) begin
      fail($sformatf("BYPASS after Capture-IR, Exit1-IR, Update-IR: expected %b, seen %b", {11'h32D, 1'b0},
                     tap_out[11:0]));
    end

    // IDCODE shifted in two halves through Pause-IR, the second leaving by Exit2-IR to Update-IR
    u_tap.walk(16, 64'b0110_1001_0010_0011, 64'(IR_IDCODE[0]) << 4 | 64'(IR_IDCODE[1]) << 5 |
               64'(IR_IDCODE[2]) << 10 | 64'(IR_IDCODE[3]) << 11, tap_out);
    captured = {tap_out[11], tap_out[10], tap_out[5], tap_out[4]};
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("Capture-IR through Pause-IR: expected %b, seen %b", IR_CAPTURE, captured));
    end
    u_tap.shift_dr(32, 64'h0, tap_out);
    if (tap_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE loaded through Pause-IR and Exit2-IR: expected 0x%08h, seen 0x%08h",
                     IDCODE_VALUE, tap_out[31:0]));
    end

    // Test-Logic-Reset by TMS loads IDCODE
    tap_instruction(IR_BYPASS);
    u_tap.reset_by_tms();
    u_tap.go_idle();
    u_tap.shift_dr(32, 64'h0, tap_out);
    if (tap_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after Test-Logic-Reset: expected 0x%08h, seen 0x%08h", IDCODE_VALUE,
                     tap_out[31:0]));
    end

    // BIST registers without a run
    bist_status(status);
    if (status !== 20'h0) begin
      fail($sformatf("MBIST_STATUS before any run: expected 0x00000, seen 0x%05h", status));
    end
    bist_control(4'b0010, previous);
    if (previous !== 4'b0000) begin
      fail($sformatf("MBIST_CTRL after reset: expected 0000, seen %b", previous));
    end
    bist_control(4'b0000, previous);
    if (previous !== 4'b0010) begin
      fail($sformatf("MBIST_CTRL capture: expected 0010, seen %b", previous));
    end

    // Capture-DR straight to Update-DR writes back the captured value
    bist_control(4'b0010, previous);
    u_tap.walk(5, 64'b0_1101, 64'h0, tap_out);
    bist_control(4'b0000, previous);
    if (previous !== 4'b0010) begin
      fail($sformatf("MBIST_CTRL after Capture-DR, Exit1-DR, Update-DR: expected 0010, seen %b", previous));
    end
    expect_no_run(300, "after MBIST_CTRL writes without a run request");

    // trst_n with TMS high, tck running, then 0,1,1,0,0 from the first edge to Shift-IR
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    #5.0;
    pulse_trst_n();
    u_tap.step_now(1'b0);
    u_tap.scan(1'b1, 4, 64'h1, 0, tap_out);
    if (tap_out[3:0] !== IR_CAPTURE) begin
      fail($sformatf("Capture-IR from the first edge after trst_n: expected %b, seen %b", IR_CAPTURE,
                     tap_out[3:0]));
    end
    u_tap.shift_dr(32, 64'h0, tap_out);
    if (tap_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE loaded from the first edge after trst_n: expected 0x%08h, seen 0x%08h",
                     IDCODE_VALUE, tap_out[31:0]));
    end

    // trst_n with tck stopped, first edge with TMS low
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    tck_enable = 0;
    #60.0;
    pulse_trst_n();
    #20.0;
    u_tap.tms = 1'b0;
    #20.0;
    tck_enable = 1;
    @(posedge tck);
    #1.0;
    u_tap.shift_dr(32, 64'h0, tap_out);
    if (tap_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n with tck stopped: expected 0x%08h, seen 0x%08h", IDCODE_VALUE,
                     tap_out[31:0]));
    end

    // trst_n in the middle of Shift-DR
    fork
      u_tap.shift_dr(32, 64'h0, tap_out);
      begin
        repeat (12) @(posedge tck);
        #10.0;
        pulse_trst_n();
      end
    join
    trst_then_idcode();

    // test_mode high: the register port as in function, and the run request stays out of the core
    test_mode = 1'b1;
    transfers_in_test_mode();
    bist_control(4'b0001, previous);
    expect_no_run(300, "with test_mode and the run request high");
    bist_control(4'b0000, previous);
    test_mode = 1'b0;
    expect_no_run(300, "after test_mode fell with the run request low");
    bist_status(status);
    if (status !== 20'h0) begin
      fail($sformatf("MBIST_STATUS after a run request under test_mode: expected 0x00000, seen 0x%05h",
                     status));
    end
  endtask

  // a run that ends done with exactly these memory flags
  task automatic bist_run_faults(input bit checkerboard, input logic [15:0] flags);
    logic [3:0]  previous;
    logic [19:0] status;
    logic [19:0] expected;
    string       background;
    int          cycles;

    expected = {flags, 2'b00, |flags, 1'b1};
    background = checkerboard ? "checkerboard" : "solid";
    bist_control({2'b00, checkerboard, 1'b1}, previous);
    wait_s_ready(1'b0, 100, cycles);
    if (cycles < 0) begin
      fail("s_ready did not fall within 100 cycles of a memory BIST start");
    end
    status = '0;
    for (int poll = 0; poll < 200 && status[0] !== 1'b1; poll++) begin
      bist_status(status);
      if (status[0] !== 1'b1 && status !== 20'h00004) begin
        fail($sformatf("MBIST_STATUS during a run with faults: expected busy alone, seen 0x%05h", status));
        break;
      end
    end
    if (status !== expected) begin
      fail($sformatf("MBIST_STATUS after a run with faults (%s): expected 0x%05h, seen 0x%05h",
                     background, expected, status));
    end
    wait_s_ready(1'b1, 5000, cycles);
    if (cycles < 0) begin
      fail("s_ready did not rise within 5000 cycles of the BIST result");
    end
    bist_control(4'b0000, previous);
    bist_status(status);
    if (status !== expected) begin
      fail($sformatf("MBIST_STATUS after the request fell (%s, faults): expected 0x%05h, seen 0x%05h",
                     background, expected, status));
    end
  endtask

  // a start header on every tag, each cutting the window before it short, then a header of each
  // kind in turn on every tag from CLAIM_ENTRIES to 31
  task automatic fill_table();
    int count;
    count = 0;
    for (int tag = 0; tag < 32; tag++) begin
      u_stream.beats[count] = {1'b1, tag < CLAIM_ENTRIES ? 2'd0 : 2'(tag - CLAIM_ENTRIES), 5'(tag),
                               23'(1000 + 512 * tag), 9'(tag)};
      count++;
    end
    u_stream.gap_percent = 0;
    u_stream.send(0, count);
    repeat (50) @(posedge clk);
    expect_register(REG_ENTRIES, CLAIM_ENTRIES);
    expect_register(REG_DROP_TAG, 32 - CLAIM_ENTRIES);
    expect_register(REG_DROP_SHORT, CLAIM_ENTRIES);
    expect_register(REG_DROP_START, 32'h0);
    expect_register(REG_DROP_INACTIVE, 32'h0);
    expect_register(REG_WINDOWS, 32'h0);
  endtask

  // BIST runs started while lane 0 transforms and lane 1 searches its spectrum, one TCK period
  // apart, so that some start meets a local maximum in the search
  task automatic bist_in_search();
    logic [3:0]  previous;
    logic [19:0] status;
    int          cycles;
    bit          ok;

    for (int trial = 0; trial < 4; trial++) begin
      load_case(traffic_case, ok);
      if (!ok) begin
        return;
      end
      start_traffic(0, READY_ALWAYS, 0);
      wait_accepted(1);
      repeat (6330 + 6 * trial) @(negedge clk);
      u_results.withdraw_allowed = 1;
      bist_control(4'b0001, previous);
      cycles = 0;
      while (s_ready !== 1'b0 && cycles < 100) begin
        @(negedge clk);
        cycles++;
      end
      if (s_ready !== 1'b0) begin
        fail("s_ready still high 100 cycles after a BIST start in a search");
      end
      u_stream.stop();
      cycles = 0;
      while (s_ready !== 1'b1 && cycles < 20000) begin
        @(negedge clk);
        cycles++;
      end
      bist_status(status);
      if (s_ready !== 1'b1 || status !== 20'h00001) begin
        fail($sformatf("BIST run in a search: s_ready %b, MBIST_STATUS 0x%05h, expected 1 and 0x00001",
                       s_ready, status));
      end
      u_results.withdraw_allowed = 0;
      bist_control(4'b0000, previous);
      pulse_hresetn();
      pulse_rst_n();
      wait_core_ready();
    end
  endtask

  // trst_n pulsed during a run while TCK is stopped low, with no TCK edge or one rising edge inside
  // the pulse: the result is dropped, and the next run reads done
  task automatic trst_with_tck_stopped(input bit edge_inside);
    logic [3:0]  previous;
    logic [19:0] status;
    int          cycles;
    int          run_cycles;
    realtime     next_write;
    string       when;

    when = edge_inside ? "with one rising TCK edge inside" : "with no TCK edge inside";
    bist_control(4'b0001, previous);
    wait_s_ready(1'b0, 100, cycles);
    if (cycles < 0) begin
      fail("s_ready did not fall within 100 cycles of a memory BIST start");
    end
    repeat (1000) @(posedge clk);
    @(negedge tck);
    tck_enable = 0;
    repeat (20) @(posedge clk);

    // the clock generator writes tck every half period, so the extra edge goes between two writes
    if (edge_inside) begin
      next_write = edge_after($realtime, TCK_START, TCK_PERIOD / 2.0);
      #(next_write + 2.0 - $realtime);
    end
    trst_n = 1'b0;
    if (edge_inside) begin
      #26.0;
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #24.0;
    end else begin
      #60.0;
    end
    trst_n = 1'b1;
    u_tap.abort = 0;
    repeat (6000) @(posedge clk);
    tck_enable = 1;
    u_tap.go_idle();

    bist_status(status);
    if (status !== 20'h0) begin
      fail($sformatf("MBIST_STATUS after trst_n %s during a run, TCK stopped: 0x%05h, expected 0x00000",
                     when, status));
    end
    bist_control(4'b0000, previous);
    if (previous !== 4'b0000) begin
      fail($sformatf("MBIST_CTRL after trst_n %s during a run, TCK stopped: %b, expected 0000", when, previous));
    end
    bist_run(1'b0, run_cycles);
    bist_control(4'b0000, previous);
    $display("trst_n during a run with TCK stopped, %s: MBIST_STATUS 0x%05h, then a run of %0d cycles",
             when, status, run_cycles);
  endtask

  task automatic test_mbist();
    logic [3:0]  previous;
    logic [19:0] status;
    int          run_cycles;
    int          cycles;
    bit          ok;

    watchdog_ns = 4.0e6;
    power_on(1);

    // trst_n with TCK stopped during a run
    trst_with_tck_stopped(1'b1);
    trst_with_tck_stopped(1'b0);

    // every entry taken, then freed by the clear after the first run
    fill_table();

    // both data backgrounds
    bist_run(1'b0, run_cycles);
    expect_register(REG_ENTRIES, (32'(CLAIM_ENTRIES) << 16) | CLAIM_ENTRIES);
    $display("memory BIST, solid background: s_ready low %0.0f ns after Update-DR, high again after %0.0f ns",
             run_start_latency, last_run_time);
    bist_control(4'b0001, previous);
    if (previous !== 4'b0001) begin
      fail($sformatf("MBIST_CTRL during a finished run: expected 0001, seen %b", previous));
    end
    expect_no_run(300, "with the run request held high after a run");
    bist_control(4'b0000, previous);
    bist_status(status);
    if (status !== 20'h00001) begin
      fail($sformatf("MBIST_STATUS after the request fell: expected 0x00001, seen 0x%05h", status));
    end
    bist_run(1'b1, run_cycles);
    $display("memory BIST, checkerboard background: s_ready low %0.0f ns after Update-DR, high again after %0.0f ns",
             run_start_latency, last_run_time);
    bist_control(4'b0000, previous);

    // stuck cells in ring slot 1 and in one memory of each lane fail under both backgrounds, and
    // shorts between neighbouring bits in ring slot 3 and in another memory of each lane only
    // under the checkerboard
    feb_sram_fault_pkg::add_stuck_at("u_ring.u_slot1", 37, 5, 1'b0);
    feb_sram_fault_pkg::add_bridge("u_ring.u_slot3", 300, 12);
    feb_sram_fault_pkg::add_stuck_at("u_lane0.u_win_mem", 0, 0, 1'b1);
    feb_sram_fault_pkg::add_bridge("u_lane0.u_bank1", 200, 20);
    feb_sram_fault_pkg::add_bridge("u_lane1.u_bank0", 511, 30);
    feb_sram_fault_pkg::add_stuck_at("u_lane1.u_bank1", 128, 17, 1'b1);
    feb_sram_fault_pkg::add_bridge("u_lane2.u_win_mem", 64, 2);
    feb_sram_fault_pkg::add_stuck_at("u_lane2.u_bank0", 255, 9, 1'b0);
    feb_sram_fault_pkg::add_bridge("u_lane3.u_win_mem", 5, 0);
    feb_sram_fault_pkg::add_stuck_at("u_lane3.u_bank1", 511, 31, 1'b0);
    bist_run_faults(1'b0, 16'b1000_1010_0001_0010);
    bist_run_faults(1'b1, 16'b1010_1111_0101_1010);
    feb_sram_fault_pkg::clear_faults();
    $display("memory BIST with faults in ten memories: flags as expected under both backgrounds");

    // decoder faults in ring slot 0 and in a memory of each lane that the faults above leave
    // intact. They corrupt a stored word before March C- reads it, which a read that also writes
    // the expected word would hide.
    feb_sram_fault_pkg::add_decoder("u_ring.u_slot0", 200, 201);
    feb_sram_fault_pkg::add_decoder("u_lane0.u_bank0", 100, 101);
    feb_sram_fault_pkg::add_decoder("u_lane1.u_win_mem", 301, 300);
    feb_sram_fault_pkg::add_decoder("u_lane2.u_bank1", 0, 1);
    feb_sram_fault_pkg::add_decoder("u_lane3.u_bank0", 511, 510);
    bist_run_faults(1'b0, 16'b0101_0000_1010_0001);
    bist_run_faults(1'b1, 16'b0101_0000_1010_0001);
    feb_sram_fault_pkg::clear_faults();
    $display("memory BIST with decoder faults in five memories: flags as expected under both backgrounds");
    pulse_hresetn();
    pulse_rst_n();
    wait_core_ready();

    // a run started while results wait at the output
    load_case(traffic_case, ok);
    if (!ok) begin
      return;
    end
    start_traffic(0, READY_LOW, 0);
    cycles = 0;
    while (m_valid !== 1'b1 && cycles < 150000) begin
      @(negedge clk);
      cycles++;
    end
    if (m_valid !== 1'b1) begin
      fail("no estimate on offer after 150000 cycles of traffic");
      return;
    end
    repeat (50) @(negedge clk);
    if (s_ready !== 1'b0 && s_ready !== 1'b1) begin
      fail("s_ready unknown during traffic");
    end
    $display("BIST start with an estimate on offer, %0d of %0d beats taken", u_stream.accepted,
             u_stream.beat_count);
    u_results.withdraw_allowed = 1;
    bist_control(4'b0001, previous);
    cycles = 0;
    while ((s_ready !== 1'b0 || m_valid !== 1'b0) && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    if (s_ready !== 1'b0 || m_valid !== 1'b0) begin
      fail($sformatf("100 cycles after a BIST start in traffic: s_ready %b m_valid %b, expected both low",
                     s_ready, m_valid));
    end
    u_stream.stop();
    u_results.ready_mode = READY_ALWAYS;

    // the run is over when s_ready rises; m_valid stays low throughout
    cycles = 0;
    while (s_ready !== 1'b1 && cycles < 20000) begin
      @(negedge clk);
      cycles++;
      if (m_valid !== 1'b0) begin
        fail($sformatf("m_valid is %b during a memory BIST run", m_valid));
        break;
      end
    end
    if (s_ready !== 1'b1) begin
      fail("s_ready did not rise within 20000 cycles of a memory BIST start in traffic");
    end else if (cycles < 5000) begin
      fail($sformatf("s_ready rose %0d cycles after a BIST start in traffic, too soon for March C-", cycles));
    end
    bist_status(status);
    if (status !== 20'h00001) begin
      fail($sformatf("MBIST_STATUS after a run in traffic: expected 0x00001, seen 0x%05h", status));
    end
    repeat (2000) begin
      @(negedge clk);
      if (m_valid !== 1'b0) begin
        fail("an estimate from before the BIST run came out after it");
        break;
      end
    end
    u_results.withdraw_allowed = 0;
    bist_control(4'b0000, previous);
    pulse_hresetn();
    pulse_rst_n();
    wait_core_ready();
    bist_in_search();

    // the function after the required resets
    pulse_hresetn();
    pulse_rst_n();
    wait_core_ready();
    start_traffic(0, READY_RANDOM, 10);
    finish_traffic();
  endtask


  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("traffic=%s", traffic_case));
    gap_override   = plusarg_or("gaps", -1);
    stall_override = plusarg_or("stall", -1);
    seed           = plusarg_or("seed", 1);
    void'($urandom(seed));
    scan_in = {12'($urandom), $urandom};
    $display("test %s, clk period %0.3f ns", test_name, clk_period);

    case (test_name)
      "workload":      test_workload();
      "collide_down":  test_case("collide_down", 10, READY_RANDOM, 30);
      "strong_late":   test_case("strong_late", 10, READY_RANDOM, 30);
      "half_bin":      test_case("half_bin", 10, READY_RANDOM, 30);
      "slot_order":    test_case("slot_order", 0, READY_RANDOM, 30);
      "malformed":     test_case("malformed", 10, READY_RANDOM, 30);
      "early_release": test_case("early_release", 5, READY_LONG, 20);
      "missing_up": begin
        test_case("missing_up", 10, READY_RANDOM, 30);
        test_full_table("full_table", 10, READY_RANDOM, 30);
      end
      "claim_expiry": begin
        test_case("claim_expiry", 5, READY_RANDOM, 20);
        test_paused_case("claim_burst", READY_RANDOM, 20);
        test_paused_case("claim_burst_spread", READY_RANDOM, 20);
      end
      "resets":        test_resets();
      "regs":          test_regs();
      "mbist":         test_mbist();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
