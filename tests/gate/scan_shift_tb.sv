`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 44;
  localparam int MAX_LENGTH = 1024;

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
  logic        hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = '0;
  logic        hmastlock = 1'b0;
  logic        hready = 1'b1;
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
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  fornax_feb dut (.*);

  // memory enables, which must stay low while the chains shift
  localparam int MEMORIES = 16;
  logic [MEMORIES-1:0] memory_enabled;
  int                  enabled_count [MEMORIES];
  string               memory_name [MEMORIES] = '{
    "ring slot 0", "ring slot 1", "ring slot 2", "ring slot 3",
    "lane 0 window memory", "lane 0 bank 0", "lane 0 bank 1", "lane 1 window memory",
    "lane 1 bank 0", "lane 1 bank 1", "lane 2 window memory", "lane 2 bank 0",
    "lane 2 bank 1", "lane 3 window memory", "lane 3 bank 0", "lane 3 bank 1"
  };

  assign memory_enabled[0] = (dut.\u_ring.u_slot0.u_macro .A_MEN !== 1'b0) |
                              (dut.\u_ring.u_slot0.u_macro .B_MEN !== 1'b0) |
                              (dut.\u_ring.u_slot0.u_macro .A_BIST_MEN !== 1'b0) |
                              (dut.\u_ring.u_slot0.u_macro .B_BIST_MEN !== 1'b0);
  assign memory_enabled[1] = (dut.\u_ring.u_slot1.u_macro .A_MEN !== 1'b0) |
                              (dut.\u_ring.u_slot1.u_macro .B_MEN !== 1'b0) |
                              (dut.\u_ring.u_slot1.u_macro .A_BIST_MEN !== 1'b0) |
                              (dut.\u_ring.u_slot1.u_macro .B_BIST_MEN !== 1'b0);
  assign memory_enabled[2] = (dut.\u_ring.u_slot2.u_macro .A_MEN !== 1'b0) |
                              (dut.\u_ring.u_slot2.u_macro .B_MEN !== 1'b0) |
                              (dut.\u_ring.u_slot2.u_macro .A_BIST_MEN !== 1'b0) |
                              (dut.\u_ring.u_slot2.u_macro .B_BIST_MEN !== 1'b0);
  assign memory_enabled[3] = (dut.\u_ring.u_slot3.u_macro .A_MEN !== 1'b0) |
                              (dut.\u_ring.u_slot3.u_macro .B_MEN !== 1'b0) |
                              (dut.\u_ring.u_slot3.u_macro .A_BIST_MEN !== 1'b0) |
                              (dut.\u_ring.u_slot3.u_macro .B_BIST_MEN !== 1'b0);
  assign memory_enabled[4] = (dut.u_lane0.\u_win_mem.u_macro .A_MEN !== 1'b0) |
                              (dut.u_lane0.\u_win_mem.u_macro .A_BIST_MEN !== 1'b0);
  assign memory_enabled[5] = (dut.u_lane0.\u_bank0.u_macro .A_MEN !== 1'b0) |
                              (dut.u_lane0.\u_bank0.u_macro .A_BIST_MEN !== 1'b0);
  assign memory_enabled[6] = (dut.u_lane0.\u_bank1.u_macro .A_MEN !== 1'b0) |
                              (dut.u_lane0.\u_bank1.u_macro .A_BIST_MEN !== 1'b0);
  assign memory_enabled[7] = (dut.u_lane1.\u_win_mem.u_macro .A_MEN !== 1'b0) |
                              (dut.u_lane1.\u_win_mem.u_macro .A_BIST_MEN !== 1'b0);
  assign memory_enabled[8] = (dut.u_lane1.\u_bank0.u_macro .A_MEN !== 1'b0) |
                              (dut.u_lane1.\u_bank0.u_macro .A_BIST_MEN !== 1'b0);
  assign memory_enabled[9] = (dut.u_lane1.\u_bank1.u_macro .A_MEN !== 1'b0) |
                              (dut.u_lane1.\u_bank1.u_macro .A_BIST_MEN !== 1'b0);
  assign memory_enabled[10] = (dut.u_lane2.\u_win_mem.u_macro .A_MEN !== 1'b0) |
                              (dut.u_lane2.\u_win_mem.u_macro .A_BIST_MEN !== 1'b0);
  assign memory_enabled[11] = (dut.u_lane2.\u_bank0.u_macro .A_MEN !== 1'b0) |
                              (dut.u_lane2.\u_bank0.u_macro .A_BIST_MEN !== 1'b0);
  assign memory_enabled[12] = (dut.u_lane2.\u_bank1.u_macro .A_MEN !== 1'b0) |
                              (dut.u_lane2.\u_bank1.u_macro .A_BIST_MEN !== 1'b0);
  assign memory_enabled[13] = (dut.u_lane3.\u_win_mem.u_macro .A_MEN !== 1'b0) |
                              (dut.u_lane3.\u_win_mem.u_macro .A_BIST_MEN !== 1'b0);
  assign memory_enabled[14] = (dut.u_lane3.\u_bank0.u_macro .A_MEN !== 1'b0) |
                              (dut.u_lane3.\u_bank0.u_macro .A_BIST_MEN !== 1'b0);
  assign memory_enabled[15] = (dut.u_lane3.\u_bank1.u_macro .A_MEN !== 1'b0) |
                              (dut.u_lane3.\u_bank1.u_macro .A_BIST_MEN !== 1'b0);

  // sampled with scan_out, three quarters of a shift period after each rising edge
  task automatic sample_enables();
    for (int memory = 0; memory < MEMORIES; memory++) begin
      enabled_count[memory] += memory_enabled[memory];
    end
  endtask

  real period_ns = 50.0;
  int  length [CHAINS];
  bit  inverted [CHAINS];
  int  longest = 0;
  int  failures = 0;

  // shift clocks: both scan domains at the shift period, in phase
  task automatic pulse();
    clk = 1'b1;
    hclk = 1'b1;
    #(period_ns / 2.0);
    clk = 1'b0;
    hclk = 1'b0;
  endtask

  task automatic cycle();
    #(period_ns / 2.0);
    pulse();
  endtask

  task automatic read_chains();
    string path;
    int    handle;
    int    index;
    int    count;
    int    flip;
    string first;
    string last;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no chain file given (+chains=FILE)");
      $fatal(1);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open the chain file %s", path);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    while ($fscanf(handle, "%d %d %d %s %s\n", index, count, flip, first, last) == 5) begin
      if (index < 0 || index >= CHAINS || count < 1 || count > MAX_LENGTH) begin
        $display("FAIL chain file line for chain %0d with length %0d is out of range", index, count);
        $fatal(1);
      end
      length[index] = count;
      inverted[index] = flip[0];
      if (count > longest) begin
        longest = count;
      end
    end
    $fclose(handle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("FAIL the chain file has no length for chain %0d", chain);
        $fatal(1);
      end
    end
  endtask

  // pattern bits: a one first, then a xorshift sequence of each chain's own
  bit pattern [CHAINS][2 * MAX_LENGTH + 64];

  task automatic make_patterns(int total);
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      pattern[chain][0] = 1'b1;
      for (int step = 1; step < total; step++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][step] = state[0];
      end
    end
  endtask

  initial begin
    int   total;
    int   flush;
    int   seen_length [CHAINS];
    int   mismatches [CHAINS];
    int   first_miss [CHAINS];
    int   enables_failed;
    logic expected;
    logic value;

    void'($value$plusargs("shift_period_ns=%f", period_ns));
    read_chains();
    flush = longest + 8;
    total = 2 * longest + 64;
    make_patterns(total);

    // shift mode as the specification gives it; the resets are pulsed and then held off
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) cycle();
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (2) cycle();

    // flush every chain with zeros; each must then read a known zero
    for (int memory = 0; memory < MEMORIES; memory++) begin
      enabled_count[memory] = 0;
    end
    for (int step = 0; step < flush; step++) begin
      scan_in = '0;
      cycle();
    end
    #(period_ns / 4.0);
    sample_enables();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== inverted[chain]) begin
        $display("FAIL chain %0d reads %b after %0d zeros were shifted in", chain, scan_out[chain], flush);
        failures++;
      end
    end

    // the pattern: each bit must leave its chain exactly length cycles after it entered
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen_length[chain] = -1;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end
    for (int step = 0; step < total; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][step];
      end
      #(period_ns / 4.0);
      sample_enables();
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = step < length[chain] ? 1'b0 : pattern[chain][step - length[chain]];
        value = scan_out[chain] ^ inverted[chain];
        if (value === 1'b1 && seen_length[chain] < 0) begin
          seen_length[chain] = step;
        end
        if (value !== expected) begin
          mismatches[chain]++;
          if (first_miss[chain] < 0) begin
            first_miss[chain] = step;
          end
        end
      end
      #(period_ns / 4.0);
      pulse();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && seen_length[chain] == length[chain]) begin
        $display("PASS chain %0d: %0d bits out after %0d shifts, as traced", chain, total, length[chain]);
      end else begin
        $display("FAIL chain %0d: traced length %0d, first one out after %0d shifts, %0d of %0d bits wrong (first at shift %0d)",
                 chain, length[chain], seen_length[chain], mismatches[chain], total, first_miss[chain]);
        failures++;
      end
    end
    enables_failed = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (enabled_count[memory] != 0) begin
        $display("FAIL %s: a memory enable not low in %0d of %0d shift samples", memory_name[memory],
                 enabled_count[memory], total + 1);
        enables_failed++;
      end
    end
    if (enables_failed == 0) begin
      $display("PASS every memory enable low in all %0d shift samples", total + 1);
    end
    failures += enables_failed;
    if (failures == 0) begin
      $display("CHECK PASS scan shift, %0d chains", CHAINS);
    end else begin
      $display("CHECK FAIL scan shift, %0d failures", failures);
    end
    $finish;
  end

endmodule
