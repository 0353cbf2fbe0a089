`timescale 1ns / 1ps

module reset_tb;

  localparam real CLK_NS = 8.51;
  localparam real HCLK_NS = 20.0;
  localparam real TCK_NS = 50.0;
  localparam real SHIFT_NS = 50.0;
  // rst_n's minimum, the longer of four clk periods and four hclk periods
  localparam real CORE_RESET_NS = 4.0 * (HCLK_NS > CLK_NS ? HCLK_NS : CLK_NS);
  localparam logic [31:0] CLAIM_TOL = 32'h08;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_valid = 1'b0;
  logic        s_ready;
  logic [39:0] s_data = '0;
  logic        m_valid;
  logic        m_ready = 1'b1;
  logic [63:0] m_data;
  logic        m_last;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = '0;
  logic        hmastlock = 1'b0;
  logic        hready;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [43:0] scan_in = '0;
  logic [43:0] scan_out;

  fornax_feb dut (.*);

  // the only slave on the bus
  assign hready = hreadyout !== 1'b0;

  // free-running clocks; a scan phase stops them and shifts with its own
  bit clocks_on = 1'b1;

  always begin
    #(CLK_NS / 2.0);
    if (clocks_on) begin
      clk = !clk;
    end
  end

  always begin
    #(HCLK_NS / 2.0);
    if (clocks_on) begin
      hclk = !hclk;
    end
  end

  always begin
    #(TCK_NS / 2.0);
    if (clocks_on) begin
      tck = !tck;
    end
  end

  // unknown outputs, counted per port while a check window is open
  bit        checking = 1'b0;
  string     sequence_name = "";
  int        unknown_count [string];
  real       unknown_first [string];
  int        samples = 0;
  bit [43:0] scan_out_unknown;
  int        failures = 0;

  // values that the specification gives while a reset is asserted
  int        wrong_count [string];

  function automatic void expect_value(string what, bit held);
    if (!held) begin
      if (!wrong_count.exists(what)) begin
        wrong_count[what] = 0;
      end
      wrong_count[what]++;
    end
  endfunction

  function automatic void note(string port, bit unknown);
    if (unknown) begin
      if (!unknown_count.exists(port)) begin
        unknown_count[port] = 0;
        unknown_first[port] = $realtime;
      end
      unknown_count[port]++;
    end
  endfunction

  // each output is looked at where its receiver samples it
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      note("s_ready", $isunknown(s_ready));
      note("m_valid", $isunknown(m_valid));
      note("m_last", $isunknown(m_last));
      note("m_data", $isunknown(m_data));
      if (rst_n === 1'b0) begin
        expect_value("s_ready low in core reset", s_ready === 1'b0);
        expect_value("m_valid low in core reset", m_valid === 1'b0);
      end
      for (int chain = 0; chain < 44; chain++) begin
        scan_out_unknown[chain] |= $isunknown(scan_out[chain]);
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      note("hreadyout", $isunknown(hreadyout));
      note("hresp", $isunknown(hresp));
      note("hrdata", $isunknown(hrdata));
      if (hresetn === 1'b0) begin
        expect_value("hreadyout high in bus reset", hreadyout === 1'b1);
        expect_value("hresp OKAY in bus reset", hresp === 1'b0);
        expect_value("hrdata zero in bus reset", hrdata === '0);
      end
    end
  end

  always @(posedge tck) begin
    if (checking) begin
      note("tdo_en", $isunknown(tdo_en));
      note("tdo", $isunknown(tdo));
      if (trst_n === 1'b0) begin
        expect_value("tdo_en low in test reset", tdo_en === 1'b0);
      end
    end
  end

  function automatic string chain_list(bit [43:0] chains);
    string text = "";
    for (int chain = 0; chain < 44; chain++) begin
      if (chains[chain]) begin
        text = {text, text == "" ? "" : " ", $sformatf("%0d", chain)};
      end
    end
    return text;
  endfunction

  task automatic open_window(string name);
    sequence_name = name;
    unknown_count.delete();
    unknown_first.delete();
    wrong_count.delete();
    samples = 0;
    scan_out_unknown = '0;
    checking = 1'b1;
  endtask

  task automatic close_window();
    string ports = "";
    checking = 1'b0;
    if (samples == 0) begin
      $display("FAIL %s: no output was sampled", sequence_name);
      failures++;
      return;
    end
    foreach (unknown_count[port]) begin
      ports = {ports, $sformatf(" %s (%0d samples, first at %0.2f ns)", port, unknown_count[port],
                                unknown_first[port])};
    end
    // scan_out follows each chain's last flop, which need not have a reset; the function gives it no value
    if (scan_out_unknown != 0) begin
      $display("WAIVED %s: scan_out unknown on chains %s (no value in function mode)", sequence_name,
               chain_list(scan_out_unknown));
    end
    foreach (wrong_count[what]) begin
      $display("FAIL %s: %s not held in %0d samples", sequence_name, what, wrong_count[what]);
    end
    if (ports == "" && wrong_count.size() == 0) begin
      $display("PASS %s: every output known in %0d core cycles, reset values held", sequence_name, samples);
    end else begin
      if (ports != "") begin
        $display("FAIL %s: unknown outputs:%s", sequence_name, ports);
      end
      failures++;
    end
  endtask

  // a core register read, left in its wait states
  task automatic start_core_read();
    @(negedge hclk);
    hsel = 1'b1;
    haddr = CLAIM_TOL;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    if (hreadyout !== 1'b0) begin
      $display("FAIL the core register read gave no wait state (hreadyout %b)", hreadyout);
      failures++;
    end
  endtask

  // resets fall 1 ns after a falling edge, clear of the samples taken on it, and rst_n rises its
  // minimum length later
  task automatic after_fall_of_clk();
    @(negedge clk);
    #1;
  endtask

  task automatic after_fall_of_hclk();
    @(negedge hclk);
    #1;
  endtask

  // the bus releases hresetn just after a rising hclk edge, within its input budget
  task automatic after_rise_of_hclk();
    @(posedge hclk);
    #1;
  endtask

  task automatic settle();
    repeat (64) @(posedge hclk);
  endtask

  initial begin
    // power on: every reset at its minimum length from an unknown start
    open_window("power-on reset (rst_n, hresetn, trst_n together)");
    fork
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        after_rise_of_hclk();
        hresetn = 1'b1;
      end
      begin
        #50.0;
        trst_n = 1'b1;
      end
    join
    settle();
    close_window();

    // rst_n alone, cutting a core register access
    start_core_read();
    open_window("rst_n alone, during a core register read");
    after_fall_of_clk();
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    settle();
    close_window();

    // hresetn alone, cutting a core register access
    start_core_read();
    open_window("hresetn alone, during a core register read");
    after_fall_of_hclk();
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    after_rise_of_hclk();
    hresetn = 1'b1;
    settle();
    close_window();

    // trst_n alone, with tms high while it rises
    open_window("trst_n alone");
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    settle();
    close_window();

    // after scan: unknown values shifted through every chain, then rst_n and hresetn pulsed
    clocks_on = 1'b0;
    #(SHIFT_NS);
    clk = 1'b0;
    hclk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    repeat (1024) begin
      #(SHIFT_NS / 2.0);
      clk = 1'b1;
      hclk = 1'b1;
      #(SHIFT_NS / 2.0);
      clk = 1'b0;
      hclk = 1'b0;
    end
    scan_en = 1'b0;
    scan_in = '0;
    #(SHIFT_NS);
    test_mode = 1'b0;
    clocks_on = 1'b1;
    after_fall_of_clk();
    open_window("after scan, rst_n and hresetn pulsed");
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        after_rise_of_hclk();
        hresetn = 1'b1;
      end
    join
    settle();
    close_window();

    if (failures == 0) begin
      $display("CHECK PASS reset, 5 sequences");
    end else begin
      $display("CHECK FAIL reset, %0d of 5 sequences", failures);
    end
    $finish;
  end

endmodule
