`timescale 1ns/1ps

module tb_ahb_regs;

  localparam int CLAIM_ENTRIES = 16;
  localparam logic [31:0] ID_VALUE = 32'h4645_4231;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b0;

  logic        hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        reg_req;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_ready;
  logic [31:0] reg_rdata;

  logic        core_rst_n;
  logic        core_req;
  logic        core_ack;
  logic        core_ready;
  logic [31:0] core_rdata;
  logic [3:0]  cfg_claim_tol;
  logic [3:0]  cfg_track_tol;
  logic [2:0]  cfg_cand_max;
  logic [5:0]  free_entries = 6'd11;
  logic        evt_drop_tag = 1'b0;
  logic        evt_drop_start = 1'b0;
  logic        evt_drop_inactive = 1'b0;
  logic        evt_drop_short = 1'b0;
  logic        evt_drop_long = 1'b0;
  logic        evt_window = 1'b0;
  logic [15:0] evt_window_cycles = '0;
  logic        evt_estimate = 1'b0;

  // stub core side, selected instead of the register block
  logic        use_stub = 1'b0;
  logic        stub_ack = 1'b0;
  logic [31:0] stub_rdata = '0;
  int          stub_ack_delay = 3;
  int          stub_fall_delay = 3;
  int          stub_writes = 0;
  logic [31:0] stub_last_wdata = '0;
  logic [5:0]  stub_last_addr = '0;

  int errors = 0;
  int checks = 0;

  // half periods, 4.255 ns and 10 ns unless given; rst_n pulses last the minimum, the longer of
  // four clk periods and four hclk periods
  realtime clk_half = 4.255;
  realtime hclk_half = 10.0;
  realtime reset_length;

  initial begin
    real half;
    if ($value$plusargs("clk_half=%f", half)) clk_half = half;
    if ($value$plusargs("hclk_half=%f", half)) hclk_half = half;
    reset_length = 8 * (clk_half > hclk_half ? clk_half : hclk_half);
    $display("clk period %0.3f ns, hclk period %0.3f ns", 2 * clk_half, 2 * hclk_half);
  end

  always #(clk_half) clk = ~clk;
  always #(hclk_half) hclk = ~hclk;

  feb_ahb_port u_port (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (1'b0),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (3'd0),
    .hprot     (4'd3),
    .hmastlock (1'b0),
    .hready    (hreadyout),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_ready (reg_ready),
    .reg_rdata (reg_rdata)
  );

  feb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign core_req = reg_req && !use_stub;
  assign reg_ack = use_stub ? stub_ack : core_ack;
  assign reg_ready = use_stub ? 1'b1 : core_ready;
  assign reg_rdata = use_stub ? stub_rdata : core_rdata;

  feb_core_regs #(
    .CLAIM_ENTRIES (CLAIM_ENTRIES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .reg_req           (core_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (core_ack),
    .reg_ready         (core_ready),
    .reg_rdata         (core_rdata),
    .cfg_claim_tol     (cfg_claim_tol),
    .cfg_track_tol     (cfg_track_tol),
    .cfg_cand_max      (cfg_cand_max),
    .free_entries      (free_entries),
    .evt_drop_tag      (evt_drop_tag),
    .evt_drop_start    (evt_drop_start),
    .evt_drop_inactive (evt_drop_inactive),
    .evt_drop_short    (evt_drop_short),
    .evt_drop_long     (evt_drop_long),
    .evt_window        (evt_window),
    .evt_window_cycles (evt_window_cycles),
    .evt_estimate      (evt_estimate)
  );

  // stub core: answers after a delay, drops the acknowledge late, checks the request side
  logic stub_req_q1 = 1'b0;
  logic stub_req_q2 = 1'b0;
  always @(posedge clk) begin
    stub_req_q1 <= reg_req && use_stub;
    stub_req_q2 <= stub_req_q1;
  end

  initial begin
    forever begin
      @(posedge clk);
      if (stub_req_q2 && !stub_ack) begin
        repeat (stub_ack_delay) @(posedge clk);
        if (reg_write) begin
          stub_writes++;
          stub_last_wdata = reg_wdata;
          stub_last_addr = reg_addr;
        end
        stub_rdata = 32'hC0DE_0000 | {26'd0, reg_addr};
        stub_ack = 1'b1;
        while (stub_req_q2) @(posedge clk);
        repeat (stub_fall_delay) @(posedge clk);
        stub_ack = 1'b0;
        stub_rdata = 32'hDEAD_BEEF;
      end
    end
  end

  // the four-phase rule seen from the core side
  always @(posedge clk) begin
    if (use_stub && $rose(reg_req) && stub_ack) begin
      $display("ERROR: request rose while the acknowledge was still high");
      errors++;
    end
  end

  // hreadyout high and OKAY during hresetn, from the first edge in reset on
  logic hresetn_seen_low = 1'b0;
  always @(posedge hclk) begin
    hresetn_seen_low <= !hresetn;
    if (!hresetn && hresetn_seen_low && (!hreadyout || hresp)) begin
      $display("ERROR: hreadyout low or ERROR during hresetn");
      errors++;
    end
  end

  // an ERROR response is exactly two cycles, HREADYOUT low then high, in every transfer
  logic error_first_past = 1'b0;
  logic hresetn_past = 1'b0;
  always @(posedge hclk) begin
    if (hresetn && hresetn_past) begin
      if (error_first_past && !(hresp && hreadyout)) begin
        $display("ERROR: %0t first ERROR cycle not followed by the second (hresp %b hreadyout %b)",
                 $time, hresp, hreadyout);
        errors++;
      end
      if (hresp && hreadyout && !error_first_past) begin
        $display("ERROR: %0t second ERROR cycle without the first", $time);
        errors++;
      end
    end
    error_first_past <= hresetn && hresp && !hreadyout;
    hresetn_past <= hresetn;
  end

  // times that the rst_n checks need
  realtime address_edge;
  realtime ack_rise = 0;
  always @(posedge core_ack) ack_rise = $realtime;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      $display("ERROR: %s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  // single transfer: address phase, then data phase until hreadyout
  task automatic access(input logic write, input logic [31:0] address, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output logic resp);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    address_edge = $realtime;
    while (!hreadyout) @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 32'hFFFF_FFFF;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'hBAD0_BAD0;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    rdata = hrdata;
    resp = hresp;
  endtask

  task automatic write_ok(input logic [31:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic resp;
    access(1'b1, address, 3'd2, wdata, rdata, resp);
    check($sformatf("write %h response", address), {31'd0, resp}, 32'd0);
  endtask

  task automatic read_expect(input logic [31:0] address, input logic [31:0] want);
    logic [31:0] rdata;
    logic resp;
    access(1'b0, address, 3'd2, 32'd0, rdata, resp);
    check($sformatf("read %h response", address), {31'd0, resp}, 32'd0);
    check($sformatf("read %h data", address), rdata, want);
  endtask

  task automatic expect_error(input logic write, input logic [31:0] address, input logic [2:0] size);
    logic [31:0] rdata;
    logic resp;
    access(write, address, size, 32'hFFFF_FFFF, rdata, resp);
    check($sformatf("access %h size %0d response", address, size), {31'd0, resp}, 32'd1);
  endtask

  task automatic pulse(input int which, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #1;
      case (which)
        0: evt_drop_tag = 1'b1;
        1: evt_drop_start = 1'b1;
        2: evt_drop_inactive = 1'b1;
        3: evt_drop_short = 1'b1;
        4: evt_drop_long = 1'b1;
        default: evt_estimate = 1'b1;
      endcase
      @(posedge clk);
      #1;
      evt_drop_tag = 1'b0;
      evt_drop_start = 1'b0;
      evt_drop_inactive = 1'b0;
      evt_drop_short = 1'b0;
      evt_drop_long = 1'b0;
      evt_estimate = 1'b0;
    end
  endtask

  task automatic window(input logic [15:0] cycles);
    @(posedge clk);
    #1;
    evt_window = 1'b1;
    evt_window_cycles = cycles;
    @(posedge clk);
    #1;
    evt_window = 1'b0;
    evt_window_cycles = 16'hFFFF;
  endtask

  // pipelined transfers: each address phase goes out in the data phase of the one before
  logic        burst_write [8];
  logic [31:0] burst_address [8];
  logic [2:0]  burst_size [8];
  logic [31:0] burst_wdata [8];
  logic [31:0] burst_rdata [8];
  logic        burst_resp [8];

  task automatic burst(input int count);
    int issued;
    int in_data;
    issued = 0;
    in_data = -1;
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = burst_address[0];
    hwrite = burst_write[0];
    hsize = burst_size[0];
    issued = 1;
    while (1) begin
      @(posedge hclk);
      if (!hreadyout) begin
        // in the first error cycle the next transfer is left as it is
        continue;
      end
      if (in_data >= 0) begin
        burst_rdata[in_data] = hrdata;
        burst_resp[in_data] = hresp;
      end
      if (issued > count) begin
        break;
      end
      in_data = issued - 1;
      if (in_data >= count) begin
        in_data = -1;
      end
      #1;
      if (in_data >= 0) begin
        hwdata = burst_write[in_data] ? burst_wdata[in_data] : 32'hBAD0_BAD0;
      end
      if (issued < count) begin
        haddr = burst_address[issued];
        hwrite = burst_write[issued];
        hsize = burst_size[issued];
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      issued++;
    end
  endtask

  // rising hclk edges after from_time, up to and including the edge at to_time
  function automatic int hclk_edges_between(input realtime from_time, input realtime to_time);
    int next_edge;
    next_edge = int'($floor((from_time / hclk_half - 1.0) / 2.0));
    while ((2 * next_edge + 1) * hclk_half <= from_time) next_edge++;
    return int'($floor((to_time - (2 * next_edge + 1) * hclk_half) / (2 * hclk_half) + 0.5)) + 1;
  endfunction

  // the port serves core registers again once CORE_STATUS[0] reads 0
  task automatic wait_core_ready();
    logic [31:0] rdata;
    logic resp;
    int tries;
    tries = 0;
    do begin
      access(1'b0, 32'h0000_0004, 3'd2, 32'd0, rdata, resp);
      tries++;
    end while (rdata[0] && tries < 100);
    check("core ready again", {31'd0, rdata[0]}, 32'd0);
  endtask

  // an rst_n pulse falling delay after an hclk edge, and a core register access whose address phase
  // is sampled lead hclk cycles after that edge; the outcome is judged from the times of the reset,
  // the core's acknowledge and the address phase
  int across_error = 0;
  int across_okay = 0;

  task automatic reset_across(input logic write, input int lead, input realtime delay);
    logic [31:0] rdata;
    logic resp;
    realtime fall;
    realtime ready_edge;
    realtime address;
    int after_ready;
    string what;
    write_ok(32'h0000_0008, 32'h0000_0A05);
    ack_rise = 0;
    @(posedge hclk);
    fork
      begin
        repeat (lead - 1) @(posedge hclk);
        access(write, 32'h0000_0008, 3'd2, 32'h0000_0B06, rdata, resp);
      end
      begin
        #(delay);
        fall = $realtime;
        rst_n = 1'b0;
        #(reset_length);
        rst_n = 1'b1;
        // the core is ready after its fifth rising clk edge
        repeat (5) @(posedge clk);
        ready_edge = $realtime;
      end
    join
    address = address_edge;
    after_ready = hclk_edges_between(ready_edge, address);
    what = $sformatf("%s, address phase %0d cycles after the edge, rst_n falling %0.3f ns after it",
                     write ? "write" : "read", lead, delay);
    checks++;
    if (address < fall) begin
      // started before the reset: ERROR unless the core acknowledged before the reset
      if (!resp && !(ack_rise > 0 && ack_rise < fall)) begin
        $display("ERROR: %s: OKAY without an acknowledge before the reset", what);
        errors++;
      end
      if (!resp && !write && rdata !== 32'h0000_0A05) begin
        $display("ERROR: %s: OKAY read data %h, expected the value from before the reset", what, rdata);
        errors++;
      end
    end else if (address < ready_edge || after_ready <= 2) begin
      if (!resp) begin
        $display("ERROR: %s: OKAY for an address phase %0d edges after the core became ready",
                 what, after_ready);
        errors++;
      end
    end else if (after_ready >= 4) begin
      if (resp) begin
        $display("ERROR: %s: ERROR for an address phase %0d edges after the core became ready",
                 what, after_ready);
        errors++;
      end else if (!write && rdata !== 32'h0000_0301) begin
        $display("ERROR: %s: read %h after the core reset", what, rdata);
        errors++;
      end
    end
    across_error += int'(resp);
    across_okay += int'(!resp);
    // the port is usable once the core is ready; the core holds its reset value unless the write
    // was served after the reset, and a write that ended with ERROR changed nothing
    wait_core_ready();
    read_expect(32'h0000_0008, (write && !resp && address > fall) ? 32'h0000_0B06 : 32'h0000_0301);
    write_ok(32'h0000_0008, 32'h0000_0702);
    read_expect(32'h0000_0008, 32'h0000_0702);
  endtask

  // A CLAIM_TOL write whose address phase is sampled at the first rising hclk edge after rst_n
  // falls, the fall coming phase after the edge before. The port still sees the core ready then and
  // may raise its request after the fall. The write must end with ERROR and change nothing, or be
  // served.
  int meet_write_error = 0;
  int meet_write_okay = 0;

  task automatic reset_meets_write(input realtime phase);
    logic [31:0] rdata;
    logic [31:0] value;
    logic resp;
    logic read_resp;
    realtime fall;
    string what;
    write_ok(32'h0000_0008, 32'h0000_0301);
    read_expect(32'h0000_0008, 32'h0000_0301);
    @(posedge hclk);
    fork
      access(1'b1, 32'h0000_0008, 3'd2, 32'h0000_070B, rdata, resp);
      begin
        #(phase);
        fall = $realtime;
        rst_n = 1'b0;
        #(reset_length);
        rst_n = 1'b1;
      end
    join
    what = $sformatf("write at the first hclk edge after rst_n fell, %0.3f ns after the edge before", phase);
    check({what, ": address phase edge"}, hclk_edges_between(fall, address_edge), 1);
    wait_core_ready();
    access(1'b0, 32'h0000_0008, 3'd2, 32'd0, value, read_resp);
    check({what, ": read response"}, {31'd0, read_resp}, 32'd0);
    checks++;
    if (!(resp && value === 32'h0000_0301) && !(!resp && value === 32'h0000_070B)) begin
      $display("ERROR: %s: write ended %s, CLAIM_TOL then read %h", what, resp ? "ERROR" : "OKAY", value);
      errors++;
    end
    meet_write_error += int'(resp);
    meet_write_okay += int'(!resp);
  endtask

  // A CLAIM_TOL read sampled at a rising hclk edge, with rst_n falling delay into the next cycle.
  // The reset meets it before any acknowledge, so it ends with ERROR. A read sampled at the fourth
  // rising hclk edge after the fifth rising clk edge after rst_n rose must then be served.
  task automatic reset_meets_read(input realtime delay);
    logic [31:0] rdata;
    logic resp;
    realtime sampled;
    realtime ready_edge;
    string what;
    @(posedge hclk);
    fork
      access(1'b0, 32'h0000_0008, 3'd2, 32'd0, rdata, resp);
      begin
        @(posedge hclk);
        sampled = $realtime;
        #(delay);
        rst_n = 1'b0;
        #(reset_length);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
        ready_edge = $realtime;
        repeat (3) @(posedge hclk);
      end
    join
    what = $sformatf("read with rst_n falling %0.3f ns after its address phase", delay);
    check({what, ": address phase edge"}, {31'd0, address_edge == sampled}, 32'd1);
    check({what, ": response"}, {31'd0, resp}, 32'd1);
    access(1'b0, 32'h0000_0008, 3'd2, 32'd0, rdata, resp);
    check({what, ": next read at the fourth hclk edge after the core is ready"},
          hclk_edges_between(ready_edge, address_edge), 4);
    check({what, ": next read response"}, {31'd0, resp}, 32'd0);
    check({what, ": next read data"}, rdata, 32'h0000_0301);
  endtask

  // core register write cut by hresetn: it reaches the core completely or not at all
  task automatic bus_reset_cut(input int delay, input logic [31:0] value, input logic stub);
    logic [31:0] old_value;
    logic [31:0] after;
    old_value = {20'd0, cfg_track_tol, 4'd0, cfg_claim_tol};
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 32'h0000_0008;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = value;
    repeat (delay) @(posedge hclk);
    #2;
    hresetn = 1'b0;
    hwdata = 32'h0;
    repeat (4) @(posedge hclk);
    #2;
    hresetn = 1'b1;
    // the port leaves reset two cycles later
    repeat (2) @(posedge hclk);
    after = {20'd0, cfg_track_tol, 4'd0, cfg_claim_tol};
    checks++;
    if (after != (value & 32'h0000_0F0F) && after != old_value) begin
      $display("ERROR: torn write after hresetn at %0d: %h", delay, after);
      errors++;
    end
    // first access after the port's reset ends, with the old acknowledge possibly still high
    if (stub) begin
      read_expect(32'h0000_0020, 32'hC0DE_0008);
    end else begin
      write_ok(32'h0000_0008, 32'h0000_0301);
      read_expect(32'h0000_0008, 32'h0000_0301);
    end
    read_expect(32'h0000_0000, ID_VALUE);
  endtask

  initial begin
    logic [31:0] rdata;
    logic resp;

    #2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(reset_length + 20);
    rst_n = 1'b1;
    #(2 * hclk_half);
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    wait_core_ready();

    // reset values
    read_expect(32'h0000_0000, ID_VALUE);
    read_expect(32'h0000_0004, 32'd0);
    read_expect(32'h0000_0008, 32'h0000_0301);
    read_expect(32'h0000_000C, 32'h0000_0004);
    read_expect(32'h0000_0010, {10'd0, 6'd11, 10'd0, 6'(CLAIM_ENTRIES)});
    for (int a = 'h14; a <= 'h30; a += 4) begin
      read_expect(a, 32'd0);
    end
    check("cfg_claim_tol reset", {28'd0, cfg_claim_tol}, 32'd1);
    check("cfg_track_tol reset", {28'd0, cfg_track_tol}, 32'd3);
    check("cfg_cand_max reset", {29'd0, cfg_cand_max}, 32'd4);

    // settings
    write_ok(32'h0000_0008, 32'hFFFF_FFFF);
    read_expect(32'h0000_0008, 32'h0000_0F0F);
    check("cfg_claim_tol", {28'd0, cfg_claim_tol}, 32'd15);
    check("cfg_track_tol", {28'd0, cfg_track_tol}, 32'd15);
    write_ok(32'h0000_0008, 32'h0000_0205);
    read_expect(32'h0000_0008, 32'h0000_0205);
    check("cfg_claim_tol", {28'd0, cfg_claim_tol}, 32'd5);
    check("cfg_track_tol", {28'd0, cfg_track_tol}, 32'd2);
    for (int v = 0; v < 8; v++) begin
      write_ok(32'h0000_000C, 32'hFFFF_FFF8 | v);
      read_expect(32'h0000_000C, v);
      check($sformatf("cfg_cand_max for %0d", v), {29'd0, cfg_cand_max}, (v == 0 || v > 4) ? 4 : v);
    end
    write_ok(32'h0000_000C, 32'd4);

    // upper address bits are not decoded
    read_expect(32'hABCD_EF08, 32'h0000_0205);

    // read-only registers ignore writes
    write_ok(32'h0000_0000, 32'h1234_5678);
    write_ok(32'h0000_0004, 32'hFFFF_FFFF);
    write_ok(32'h0000_0010, 32'hFFFF_FFFF);
    write_ok(32'h0000_0014, 32'hFFFF_FFFF);
    write_ok(32'h0000_0030, 32'hFFFF_FFFF);
    read_expect(32'h0000_0000, ID_VALUE);
    read_expect(32'h0000_0004, 32'd0);
    read_expect(32'h0000_0010, {10'd0, 6'd11, 10'd0, 6'(CLAIM_ENTRIES)});
    read_expect(32'h0000_0014, 32'd0);
    read_expect(32'h0000_0030, 32'd0);

    // unmapped addresses and sizes other than a word
    expect_error(1'b0, 32'h0000_0034, 3'd2);
    expect_error(1'b1, 32'h0000_0038, 3'd2);
    expect_error(1'b0, 32'h0000_00FC, 3'd2);
    expect_error(1'b0, 32'h0000_0000, 3'd0);
    expect_error(1'b0, 32'h0000_0004, 3'd1);
    expect_error(1'b1, 32'h0000_0008, 3'd1);
    expect_error(1'b1, 32'h0000_000C, 3'd0);
    expect_error(1'b0, 32'h0000_0010, 3'd3);
    read_expect(32'h0000_0008, 32'h0000_0205);
    read_expect(32'h0000_000C, 32'd4);

    $display("%0t: counters", $time);
    // counters
    pulse(0, 3);
    pulse(1, 5);
    pulse(2, 7);
    pulse(3, 9);
    pulse(4, 11);
    pulse(5, 13);
    window(16'd100);
    window(16'd50);
    window(16'd300);
    window(16'd299);
    read_expect(32'h0000_0014, 32'd3);
    read_expect(32'h0000_0018, 32'd5);
    read_expect(32'h0000_001C, 32'd7);
    read_expect(32'h0000_0020, 32'd9);
    read_expect(32'h0000_0024, 32'd11);
    read_expect(32'h0000_0028, 32'd4);
    read_expect(32'h0000_002C, 32'd13);
    read_expect(32'h0000_0030, 32'd300);
    free_entries = 6'd16;
    read_expect(32'h0000_0010, {10'd0, 6'd16, 10'd0, 6'(CLAIM_ENTRIES)});

    // saturation
    @(posedge clk);
    #1;
    evt_drop_tag = 1'b1;
    evt_drop_long = 1'b1;
    repeat (65540) @(posedge clk);
    #1;
    evt_drop_tag = 1'b0;
    evt_drop_long = 1'b0;
    read_expect(32'h0000_0014, 32'h0000_FFFF);
    read_expect(32'h0000_0024, 32'h0000_FFFF);
    read_expect(32'h0000_0018, 32'd5);

    $display("%0t: pipelined", $time);
    // pipelined transfers, with an error among them
    burst_write[0] = 1'b1; burst_address[0] = 32'h08; burst_size[0] = 3'd2; burst_wdata[0] = 32'h0000_0A06;
    burst_write[1] = 1'b0; burst_address[1] = 32'h08; burst_size[1] = 3'd2; burst_wdata[1] = 32'h0;
    burst_write[2] = 1'b0; burst_address[2] = 32'h00; burst_size[2] = 3'd2; burst_wdata[2] = 32'h0;
    burst_write[3] = 1'b0; burst_address[3] = 32'h40; burst_size[3] = 3'd2; burst_wdata[3] = 32'h0;
    burst_write[4] = 1'b1; burst_address[4] = 32'h0C; burst_size[4] = 3'd2; burst_wdata[4] = 32'h0000_0002;
    burst_write[5] = 1'b0; burst_address[5] = 32'h0C; burst_size[5] = 3'd2; burst_wdata[5] = 32'h0;
    burst_write[6] = 1'b0; burst_address[6] = 32'h04; burst_size[6] = 3'd2; burst_wdata[6] = 32'h0;
    burst_write[7] = 1'b1; burst_address[7] = 32'h0C; burst_size[7] = 3'd0; burst_wdata[7] = 32'h0000_0003;
    burst(8);
    check("burst 0 response", {31'd0, burst_resp[0]}, 32'd0);
    check("burst 1 data", burst_rdata[1], 32'h0000_0A06);
    check("burst 2 data", burst_rdata[2], ID_VALUE);
    check("burst 3 response", {31'd0, burst_resp[3]}, 32'd1);
    check("burst 4 response", {31'd0, burst_resp[4]}, 32'd0);
    check("burst 5 data", burst_rdata[5], 32'd2);
    check("burst 6 data", burst_rdata[6], 32'd0);
    check("burst 7 response", {31'd0, burst_resp[7]}, 32'd1);
    read_expect(32'h0000_000C, 32'd2);

    $display("%0t: core in reset", $time);
    // core in reset: core registers end in error, local ones answer
    #3;
    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    read_expect(32'h0000_0004, 32'd1);
    read_expect(32'h0000_0000, ID_VALUE);
    expect_error(1'b0, 32'h0000_0008, 3'd2);
    expect_error(1'b1, 32'h0000_0008, 3'd2);
    expect_error(1'b0, 32'h0000_0030, 3'd2);
    expect_error(1'b0, 32'h0000_0040, 3'd2);
    check("settings reset while the core is in reset", {20'd0, cfg_track_tol, 4'd0, cfg_claim_tol}, 32'h301);
    @(posedge hclk);
    #3;
    rst_n = 1'b1;
    wait_core_ready();
    read_expect(32'h0000_0008, 32'h0000_0301);
    read_expect(32'h0000_0028, 32'd0);

    // an rst_n pulse at every tenth of an hclk period, from before the address phase of a core
    // register read or write until after its end
    begin
      realtime start;
      realtime transfer;
      int lead;
      @(posedge hclk);
      start = $realtime;
      read_expect(32'h0000_0008, 32'h0000_0301);
      transfer = $realtime - start;
      lead = int'($ceil((reset_length + 10 * clk_half + 14 * hclk_half) / (2 * hclk_half))) + 1;
      $display("%0t: core reset across transfers of %0.3f ns, address phase %0d cycles in", $time,
               transfer, lead);
      for (realtime delay = 0; delay < lead * 2 * hclk_half + transfer + 4 * hclk_half;
           delay += hclk_half / 5) begin
        reset_across(1'b0, lead, delay);
        reset_across(1'b1, lead, delay);
      end
      $display("%0t: %0d error responses, %0d okay", $time, across_error, across_okay);
      check("core reset sweep saw both responses", {30'd0, across_error > 0, across_okay > 0}, 32'd3);
    end

    $display("%0t: core reset before a write's address phase", $time);
    // the fall at every eighth of the hclk cycle, and close to both of its edges
    begin
      realtime phases [10];
      phases[0] = 0.25;
      for (int k = 1; k < 8; k++) begin
        phases[k] = k * hclk_half / 4;
      end
      phases[8] = 2 * hclk_half - 0.25;
      phases[9] = 2 * hclk_half - 0.001;
      foreach (phases[k]) begin
        reset_meets_write(phases[k]);
      end
      $display("%0t: %0d writes ended in error, %0d okay", $time, meet_write_error, meet_write_okay);
    end

    $display("%0t: core reset just after a read's address phase", $time);
    for (int step = 0; step <= 8; step++) begin
      reset_meets_read(step == 0 ? 0.25 : step);
    end

    $display("%0t: bus reset cuts", $time);
    // bus reset alone in the middle of a core register write
    for (int d = 0; d < 10; d++) begin
      bus_reset_cut(d, 32'h0000_0B0A - d, 1'b0);
    end

    $display("%0t: slow core side", $time);
    // a slow core side that drops its acknowledge late
    use_stub = 1'b1;
    stub_ack_delay = 1;
    stub_fall_delay = 20;
    burst_write[0] = 1'b1; burst_address[0] = 32'h10; burst_size[0] = 3'd2; burst_wdata[0] = 32'h1111_2222;
    burst_write[1] = 1'b0; burst_address[1] = 32'h14; burst_size[1] = 3'd2; burst_wdata[1] = 32'h0;
    burst_write[2] = 1'b1; burst_address[2] = 32'h18; burst_size[2] = 3'd2; burst_wdata[2] = 32'h3333_4444;
    burst_write[3] = 1'b0; burst_address[3] = 32'h30; burst_size[3] = 3'd2; burst_wdata[3] = 32'h0;
    burst(4);
    check("stub 0 response", {31'd0, burst_resp[0]}, 32'd0);
    check("stub 1 data", burst_rdata[1], 32'hC0DE_0005);
    check("stub 2 response", {31'd0, burst_resp[2]}, 32'd0);
    check("stub 3 data", burst_rdata[3], 32'hC0DE_000C);
    check("stub writes", stub_writes, 2);
    check("stub last write data", stub_last_wdata, 32'h3333_4444);
    check("stub last write address", {26'd0, stub_last_addr}, 32'd6);
    stub_ack_delay = 30;
    stub_fall_delay = 0;
    read_expect(32'h0000_0020, 32'hC0DE_0008);
    // bus reset while the stub holds its acknowledge: the next request waits for it to fall
    stub_ack_delay = 0;
    stub_fall_delay = 40;
    bus_reset_cut(6, 32'h0000_0301, 1'b1);
    use_stub = 1'b0;
    repeat (40) @(posedge clk);
    read_expect(32'h0000_0008, 32'h0000_0301);


    if (errors == 0) begin
      $display("%0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
