`timescale 1ns / 1ps

module mbist_tb;

  localparam real CLK_NS = 8.51;
  localparam real HCLK_NS = 20.0;
  localparam real TCK_NS = 50.0;
  // rst_n's minimum, the longer of four clk periods and four hclk periods
  localparam real CORE_RESET_NS = 4.0 * (HCLK_NS > CLK_NS ? HCLK_NS : CLK_NS);
  localparam int  WORDS = 512;
  localparam int  MARCH_WRITES = 5 * WORDS;
  localparam int  MARCH_READS = 5 * WORDS;
  localparam int  MARCH_CYCLES = MARCH_WRITES + MARCH_READS;
  localparam int  POLL_LIMIT = 200;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h1FEB_0001;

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
  logic [43:0] scan_in = '0;
  logic [43:0] scan_out;

  fornax_feb dut (.*);

  always #(CLK_NS / 2.0) clk = !clk;
  always #(HCLK_NS / 2.0) hclk = !hclk;
  always #(TCK_NS / 2.0) tck = !tck;

  int failures = 0;

  task automatic fail(string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  // BIST accesses at each memory's pins, in the order of the status flags
  sram_bist_monitor u_slot0 (
    .write_clk  (dut.\u_ring.u_slot0.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_ring.u_slot0.u_macro .A_BIST_EN),
    .write_men  (dut.\u_ring.u_slot0.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_ring.u_slot0.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_ring.u_slot0.u_macro .A_BIST_ADDR),
    .read_clk   (dut.\u_ring.u_slot0.u_macro .B_BIST_CLK),
    .read_en    (dut.\u_ring.u_slot0.u_macro .B_BIST_EN),
    .read_men   (dut.\u_ring.u_slot0.u_macro .B_BIST_MEN),
    .read_ren   (dut.\u_ring.u_slot0.u_macro .B_BIST_REN),
    .read_addr  (dut.\u_ring.u_slot0.u_macro .B_BIST_ADDR)
  );

  sram_bist_monitor u_slot1 (
    .write_clk  (dut.\u_ring.u_slot1.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_ring.u_slot1.u_macro .A_BIST_EN),
    .write_men  (dut.\u_ring.u_slot1.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_ring.u_slot1.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_ring.u_slot1.u_macro .A_BIST_ADDR),
    .read_clk   (dut.\u_ring.u_slot1.u_macro .B_BIST_CLK),
    .read_en    (dut.\u_ring.u_slot1.u_macro .B_BIST_EN),
    .read_men   (dut.\u_ring.u_slot1.u_macro .B_BIST_MEN),
    .read_ren   (dut.\u_ring.u_slot1.u_macro .B_BIST_REN),
    .read_addr  (dut.\u_ring.u_slot1.u_macro .B_BIST_ADDR)
  );

  sram_bist_monitor u_slot2 (
    .write_clk  (dut.\u_ring.u_slot2.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_ring.u_slot2.u_macro .A_BIST_EN),
    .write_men  (dut.\u_ring.u_slot2.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_ring.u_slot2.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_ring.u_slot2.u_macro .A_BIST_ADDR),
    .read_clk   (dut.\u_ring.u_slot2.u_macro .B_BIST_CLK),
    .read_en    (dut.\u_ring.u_slot2.u_macro .B_BIST_EN),
    .read_men   (dut.\u_ring.u_slot2.u_macro .B_BIST_MEN),
    .read_ren   (dut.\u_ring.u_slot2.u_macro .B_BIST_REN),
    .read_addr  (dut.\u_ring.u_slot2.u_macro .B_BIST_ADDR)
  );

  sram_bist_monitor u_slot3 (
    .write_clk  (dut.\u_ring.u_slot3.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_ring.u_slot3.u_macro .A_BIST_EN),
    .write_men  (dut.\u_ring.u_slot3.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_ring.u_slot3.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_ring.u_slot3.u_macro .A_BIST_ADDR),
    .read_clk   (dut.\u_ring.u_slot3.u_macro .B_BIST_CLK),
    .read_en    (dut.\u_ring.u_slot3.u_macro .B_BIST_EN),
    .read_men   (dut.\u_ring.u_slot3.u_macro .B_BIST_MEN),
    .read_ren   (dut.\u_ring.u_slot3.u_macro .B_BIST_REN),
    .read_addr  (dut.\u_ring.u_slot3.u_macro .B_BIST_ADDR)
  );

  sram_bist_monitor u_lane0_win_mem (
    .write_clk  (dut.u_lane0.\u_win_mem.u_macro .A_BIST_CLK),
    .write_en   (dut.u_lane0.\u_win_mem.u_macro .A_BIST_EN),
    .write_men  (dut.u_lane0.\u_win_mem.u_macro .A_BIST_MEN),
    .write_wen  (dut.u_lane0.\u_win_mem.u_macro .A_BIST_WEN),
    .write_addr (dut.u_lane0.\u_win_mem.u_macro .A_BIST_ADDR),
    .read_clk   (dut.u_lane0.\u_win_mem.u_macro .A_BIST_CLK),
    .read_en    (dut.u_lane0.\u_win_mem.u_macro .A_BIST_EN),
    .read_men   (dut.u_lane0.\u_win_mem.u_macro .A_BIST_MEN),
    .read_ren   (dut.u_lane0.\u_win_mem.u_macro .A_BIST_REN),
    .read_addr  (dut.u_lane0.\u_win_mem.u_macro .A_BIST_ADDR)
  );

  sram_bist_monitor u_lane0_bank0 (
    .write_clk  (dut.u_lane0.\u_bank0.u_macro .A_BIST_CLK),
    .write_en   (dut.u_lane0.\u_bank0.u_macro .A_BIST_EN),
    .write_men  (dut.u_lane0.\u_bank0.u_macro .A_BIST_MEN),
    .write_wen  (dut.u_lane0.\u_bank0.u_macro .A_BIST_WEN),
    .write_addr (dut.u_lane0.\u_bank0.u_macro .A_BIST_ADDR),
    .read_clk   (dut.u_lane0.\u_bank0.u_macro .A_BIST_CLK),
    .read_en    (dut.u_lane0.\u_bank0.u_macro .A_BIST_EN),
    .read_men   (dut.u_lane0.\u_bank0.u_macro .A_BIST_MEN),
    .read_ren   (dut.u_lane0.\u_bank0.u_macro .A_BIST_REN),
    .read_addr  (dut.u_lane0.\u_bank0.u_macro .A_BIST_ADDR)
  );

  sram_bist_monitor u_lane0_bank1 (
    .write_clk  (dut.u_lane0.\u_bank1.u_macro .A_BIST_CLK),
    .write_en   (dut.u_lane0.\u_bank1.u_macro .A_BIST_EN),
    .write_men  (dut.u_lane0.\u_bank1.u_macro .A_BIST_MEN),
    .write_wen  (dut.u_lane0.\u_bank1.u_macro .A_BIST_WEN),
    .write_addr (dut.u_lane0.\u_bank1.u_macro .A_BIST_ADDR),
    .read_clk   (dut.u_lane0.\u_bank1.u_macro .A_BIST_CLK),
    .read_en    (dut.u_lane0.\u_bank1.u_macro .A_BIST_EN),
    .read_men   (dut.u_lane0.\u_bank1.u_macro .A_BIST_MEN),
    .read_ren   (dut.u_lane0.\u_bank1.u_macro .A_BIST_REN),
    .read_addr  (dut.u_lane0.\u_bank1.u_macro .A_BIST_ADDR)
  );

  sram_bist_monitor u_lane1_win_mem (
    .write_clk  (dut.u_lane1.\u_win_mem.u_macro .A_BIST_CLK),
    .write_en   (dut.u_lane1.\u_win_mem.u_macro .A_BIST_EN),
    .write_men  (dut.u_lane1.\u_win_mem.u_macro .A_BIST_MEN),
    .write_wen  (dut.u_lane1.\u_win_mem.u_macro .A_BIST_WEN),
    .write_addr (dut.u_lane1.\u_win_mem.u_macro .A_BIST_ADDR),
    .read_clk   (dut.u_lane1.\u_win_mem.u_macro .A_BIST_CLK),
    .read_en    (dut.u_lane1.\u_win_mem.u_macro .A_BIST_EN),
    .read_men   (dut.u_lane1.\u_win_mem.u_macro .A_BIST_MEN),
    .read_ren   (dut.u_lane1.\u_win_mem.u_macro .A_BIST_REN),
    .read_addr  (dut.u_lane1.\u_win_mem.u_macro .A_BIST_ADDR)
  );

  sram_bist_monitor u_lane1_bank0 (
    .write_clk  (dut.u_lane1.\u_bank0.u_macro .A_BIST_CLK),
    .write_en   (dut.u_lane1.\u_bank0.u_macro .A_BIST_EN),
    .write_men  (dut.u_lane1.\u_bank0.u_macro .A_BIST_MEN),
    .write_wen  (dut.u_lane1.\u_bank0.u_macro .A_BIST_WEN),
    .write_addr (dut.u_lane1.\u_bank0.u_macro .A_BIST_ADDR),
    .read_clk   (dut.u_lane1.\u_bank0.u_macro .A_BIST_CLK),
    .read_en    (dut.u_lane1.\u_bank0.u_macro .A_BIST_EN),
    .read_men   (dut.u_lane1.\u_bank0.u_macro .A_BIST_MEN),
    .read_ren   (dut.u_lane1.\u_bank0.u_macro .A_BIST_REN),
    .read_addr  (dut.u_lane1.\u_bank0.u_macro .A_BIST_ADDR)
  );

  sram_bist_monitor u_lane1_bank1 (
    .write_clk  (dut.u_lane1.\u_bank1.u_macro .A_BIST_CLK),
    .write_en   (dut.u_lane1.\u_bank1.u_macro .A_BIST_EN),
    .write_men  (dut.u_lane1.\u_bank1.u_macro .A_BIST_MEN),
    .write_wen  (dut.u_lane1.\u_bank1.u_macro .A_BIST_WEN),
    .write_addr (dut.u_lane1.\u_bank1.u_macro .A_BIST_ADDR),
    .read_clk   (dut.u_lane1.\u_bank1.u_macro .A_BIST_CLK),
    .read_en    (dut.u_lane1.\u_bank1.u_macro .A_BIST_EN),
    .read_men   (dut.u_lane1.\u_bank1.u_macro .A_BIST_MEN),
    .read_ren   (dut.u_lane1.\u_bank1.u_macro .A_BIST_REN),
    .read_addr  (dut.u_lane1.\u_bank1.u_macro .A_BIST_ADDR)
  );

  sram_bist_monitor u_lane2_win_mem (
    .write_clk  (dut.u_lane2.\u_win_mem.u_macro .A_BIST_CLK),
    .write_en   (dut.u_lane2.\u_win_mem.u_macro .A_BIST_EN),
    .write_men  (dut.u_lane2.\u_win_mem.u_macro .A_BIST_MEN),
    .write_wen  (dut.u_lane2.\u_win_mem.u_macro .A_BIST_WEN),
    .write_addr (dut.u_lane2.\u_win_mem.u_macro .A_BIST_ADDR),
    .read_clk   (dut.u_lane2.\u_win_mem.u_macro .A_BIST_CLK),
    .read_en    (dut.u_lane2.\u_win_mem.u_macro .A_BIST_EN),
    .read_men   (dut.u_lane2.\u_win_mem.u_macro .A_BIST_MEN),
    .read_ren   (dut.u_lane2.\u_win_mem.u_macro .A_BIST_REN),
    .read_addr  (dut.u_lane2.\u_win_mem.u_macro .A_BIST_ADDR)
  );

  sram_bist_monitor u_lane2_bank0 (
    .write_clk  (dut.u_lane2.\u_bank0.u_macro .A_BIST_CLK),
    .write_en   (dut.u_lane2.\u_bank0.u_macro .A_BIST_EN),
    .write_men  (dut.u_lane2.\u_bank0.u_macro .A_BIST_MEN),
    .write_wen  (dut.u_lane2.\u_bank0.u_macro .A_BIST_WEN),
    .write_addr (dut.u_lane2.\u_bank0.u_macro .A_BIST_ADDR),
    .read_clk   (dut.u_lane2.\u_bank0.u_macro .A_BIST_CLK),
    .read_en    (dut.u_lane2.\u_bank0.u_macro .A_BIST_EN),
    .read_men   (dut.u_lane2.\u_bank0.u_macro .A_BIST_MEN),
    .read_ren   (dut.u_lane2.\u_bank0.u_macro .A_BIST_REN),
    .read_addr  (dut.u_lane2.\u_bank0.u_macro .A_BIST_ADDR)
  );

  sram_bist_monitor u_lane2_bank1 (
    .write_clk  (dut.u_lane2.\u_bank1.u_macro .A_BIST_CLK),
    .write_en   (dut.u_lane2.\u_bank1.u_macro .A_BIST_EN),
    .write_men  (dut.u_lane2.\u_bank1.u_macro .A_BIST_MEN),
    .write_wen  (dut.u_lane2.\u_bank1.u_macro .A_BIST_WEN),
    .write_addr (dut.u_lane2.\u_bank1.u_macro .A_BIST_ADDR),
    .read_clk   (dut.u_lane2.\u_bank1.u_macro .A_BIST_CLK),
    .read_en    (dut.u_lane2.\u_bank1.u_macro .A_BIST_EN),
    .read_men   (dut.u_lane2.\u_bank1.u_macro .A_BIST_MEN),
    .read_ren   (dut.u_lane2.\u_bank1.u_macro .A_BIST_REN),
    .read_addr  (dut.u_lane2.\u_bank1.u_macro .A_BIST_ADDR)
  );

  sram_bist_monitor u_lane3_win_mem (
    .write_clk  (dut.u_lane3.\u_win_mem.u_macro .A_BIST_CLK),
    .write_en   (dut.u_lane3.\u_win_mem.u_macro .A_BIST_EN),
    .write_men  (dut.u_lane3.\u_win_mem.u_macro .A_BIST_MEN),
    .write_wen  (dut.u_lane3.\u_win_mem.u_macro .A_BIST_WEN),
    .write_addr (dut.u_lane3.\u_win_mem.u_macro .A_BIST_ADDR),
    .read_clk   (dut.u_lane3.\u_win_mem.u_macro .A_BIST_CLK),
    .read_en    (dut.u_lane3.\u_win_mem.u_macro .A_BIST_EN),
    .read_men   (dut.u_lane3.\u_win_mem.u_macro .A_BIST_MEN),
    .read_ren   (dut.u_lane3.\u_win_mem.u_macro .A_BIST_REN),
    .read_addr  (dut.u_lane3.\u_win_mem.u_macro .A_BIST_ADDR)
  );

  sram_bist_monitor u_lane3_bank0 (
    .write_clk  (dut.u_lane3.\u_bank0.u_macro .A_BIST_CLK),
    .write_en   (dut.u_lane3.\u_bank0.u_macro .A_BIST_EN),
    .write_men  (dut.u_lane3.\u_bank0.u_macro .A_BIST_MEN),
    .write_wen  (dut.u_lane3.\u_bank0.u_macro .A_BIST_WEN),
    .write_addr (dut.u_lane3.\u_bank0.u_macro .A_BIST_ADDR),
    .read_clk   (dut.u_lane3.\u_bank0.u_macro .A_BIST_CLK),
    .read_en    (dut.u_lane3.\u_bank0.u_macro .A_BIST_EN),
    .read_men   (dut.u_lane3.\u_bank0.u_macro .A_BIST_MEN),
    .read_ren   (dut.u_lane3.\u_bank0.u_macro .A_BIST_REN),
    .read_addr  (dut.u_lane3.\u_bank0.u_macro .A_BIST_ADDR)
  );

  sram_bist_monitor u_lane3_bank1 (
    .write_clk  (dut.u_lane3.\u_bank1.u_macro .A_BIST_CLK),
    .write_en   (dut.u_lane3.\u_bank1.u_macro .A_BIST_EN),
    .write_men  (dut.u_lane3.\u_bank1.u_macro .A_BIST_MEN),
    .write_wen  (dut.u_lane3.\u_bank1.u_macro .A_BIST_WEN),
    .write_addr (dut.u_lane3.\u_bank1.u_macro .A_BIST_ADDR),
    .read_clk   (dut.u_lane3.\u_bank1.u_macro .A_BIST_CLK),
    .read_en    (dut.u_lane3.\u_bank1.u_macro .A_BIST_EN),
    .read_men   (dut.u_lane3.\u_bank1.u_macro .A_BIST_MEN),
    .read_ren   (dut.u_lane3.\u_bank1.u_macro .A_BIST_REN),
    .read_addr  (dut.u_lane3.\u_bank1.u_macro .A_BIST_ADDR)
  );

  function automatic void clear_memories();
    u_slot0.clear();
    u_slot1.clear();
    u_slot2.clear();
    u_slot3.clear();
    u_lane0_win_mem.clear();
    u_lane0_bank0.clear();
    u_lane0_bank1.clear();
    u_lane1_win_mem.clear();
    u_lane1_bank0.clear();
    u_lane1_bank1.clear();
    u_lane2_win_mem.clear();
    u_lane2_bank0.clear();
    u_lane2_bank1.clear();
    u_lane3_win_mem.clear();
    u_lane3_bank0.clear();
    u_lane3_bank1.clear();
  endfunction

  // test access port: drive after the falling edge, sample tdo before the rising edge
  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_move(input bit mode);
    bit unused;
    tap_step(mode, 1'b0, unused);
  endtask

  // from Run-Test/Idle through one register scan back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_move(1'b1);
    if (instruction) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      fail($sformatf("Capture-IR gave %b, expected %b", captured[3:0], IR_CAPTURE));
    end
  endtask

  task automatic write_control(input logic [3:0] value);
    logic [31:0] previous;
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 4, {28'd0, value}, previous);
  endtask

  task automatic read_status(output logic [19:0] status);
    logic [31:0] data;
    tap_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, 20, 32'd0, data);
    status = data[19:0];
  endtask

  task automatic check_memory(int flag, string name, int writes, int reads, int words_written, int words_read);
    if (writes < MARCH_WRITES || reads < MARCH_READS || words_written != WORDS || words_read != WORDS) begin
      fail($sformatf("memory %0d (%s): %0d BIST writes over %0d words and %0d reads over %0d words, expected at least %0d and %0d over all %0d",
                     flag, name, writes, words_written, reads, words_read, MARCH_WRITES, MARCH_READS, WORDS));
    end else begin
      $display("PASS memory %0d (%s): %0d BIST writes and %0d reads over all %0d words",
               flag, name, writes, reads, WORDS);
    end
  endtask

  task automatic check_memories();
    check_memory(0, "ring slot 0", u_slot0.writes, u_slot0.reads, u_slot0.words_written(), u_slot0.words_read());
    check_memory(1, "ring slot 1", u_slot1.writes, u_slot1.reads, u_slot1.words_written(), u_slot1.words_read());
    check_memory(2, "ring slot 2", u_slot2.writes, u_slot2.reads, u_slot2.words_written(), u_slot2.words_read());
    check_memory(3, "ring slot 3", u_slot3.writes, u_slot3.reads, u_slot3.words_written(), u_slot3.words_read());
    check_memory(4, "lane 0 window memory", u_lane0_win_mem.writes, u_lane0_win_mem.reads, u_lane0_win_mem.words_written(), u_lane0_win_mem.words_read());
    check_memory(5, "lane 0 bank 0", u_lane0_bank0.writes, u_lane0_bank0.reads, u_lane0_bank0.words_written(), u_lane0_bank0.words_read());
    check_memory(6, "lane 0 bank 1", u_lane0_bank1.writes, u_lane0_bank1.reads, u_lane0_bank1.words_written(), u_lane0_bank1.words_read());
    check_memory(7, "lane 1 window memory", u_lane1_win_mem.writes, u_lane1_win_mem.reads, u_lane1_win_mem.words_written(), u_lane1_win_mem.words_read());
    check_memory(8, "lane 1 bank 0", u_lane1_bank0.writes, u_lane1_bank0.reads, u_lane1_bank0.words_written(), u_lane1_bank0.words_read());
    check_memory(9, "lane 1 bank 1", u_lane1_bank1.writes, u_lane1_bank1.reads, u_lane1_bank1.words_written(), u_lane1_bank1.words_read());
    check_memory(10, "lane 2 window memory", u_lane2_win_mem.writes, u_lane2_win_mem.reads, u_lane2_win_mem.words_written(), u_lane2_win_mem.words_read());
    check_memory(11, "lane 2 bank 0", u_lane2_bank0.writes, u_lane2_bank0.reads, u_lane2_bank0.words_written(), u_lane2_bank0.words_read());
    check_memory(12, "lane 2 bank 1", u_lane2_bank1.writes, u_lane2_bank1.reads, u_lane2_bank1.words_written(), u_lane2_bank1.words_read());
    check_memory(13, "lane 3 window memory", u_lane3_win_mem.writes, u_lane3_win_mem.reads, u_lane3_win_mem.words_written(), u_lane3_win_mem.words_read());
    check_memory(14, "lane 3 bank 0", u_lane3_bank0.writes, u_lane3_bank0.reads, u_lane3_bank0.words_written(), u_lane3_bank0.words_read());
    check_memory(15, "lane 3 bank 1", u_lane3_bank1.writes, u_lane3_bank1.reads, u_lane3_bank1.words_written(), u_lane3_bank1.words_read());
  endtask

  // s_ready falls at the start of a run and rises once the function has been cleared after it
  longint core_cycle = 0;
  longint ready_fell = -1;
  longint ready_rose = -1;
  int     ready_falls = 0;
  int     ready_rises = 0;
  logic   ready_before = 1'bx;

  always @(negedge clk) begin
    core_cycle++;
    if (ready_before === 1'b1 && s_ready === 1'b0) begin
      ready_fell = core_cycle;
      ready_falls++;
    end
    if (ready_before === 1'b0 && s_ready === 1'b1) begin
      ready_rose = core_cycle;
      ready_rises++;
    end
    ready_before = s_ready;
  end

  task automatic run(input bit checkerboard, input string name);
    logic [19:0] status;
    bit          done = 1'b0;
    int          polls = 0;
    int          busy_seen = 0;
    longint      requested;

    clear_memories();
    if (s_ready !== 1'b1) begin
      fail($sformatf("%s run: s_ready is %b before the run", name, s_ready));
    end
    ready_falls = 0;
    ready_rises = 0;
    write_control({2'b00, checkerboard, 1'b1});
    requested = core_cycle;
    while (!done && polls < POLL_LIMIT) begin
      read_status(status);
      polls++;
      if (status[0] === 1'b1) begin
        done = 1'b1;
      end else if (status === 20'h00004) begin
        busy_seen++;
      end else begin
        fail($sformatf("%s run: MBIST_STATUS 0x%05h during the run, expected busy alone (0x00004)", name, status));
      end
    end
    if (!done) begin
      fail($sformatf("%s run: not done after %0d status reads", name, POLL_LIMIT));
    end else if (status !== 20'h00001) begin
      fail($sformatf("%s run: MBIST_STATUS 0x%05h, expected 0x00001 (done, no fail, fail flags 0x%04h)",
                     name, status, status[19:4]));
    end else begin
      $display("PASS %s run: MBIST_STATUS 0x%05h after %0d reads (%0d busy), done, no memory failed",
               name, status, polls, busy_seen);
    end
    if (busy_seen == 0) begin
      fail($sformatf("%s run: busy was never seen", name));
    end
    for (int cycle = 0; cycle < 5000 && s_ready !== 1'b1; cycle++) begin
      @(negedge clk);
    end
    if (ready_falls != 1 || ready_rises != 1 || ready_fell - requested > 100 || ready_rose - ready_fell < MARCH_CYCLES) begin
      fail($sformatf("%s run: s_ready fell %0d times and rose %0d times, low from cycle %0d to %0d after the request, expected one low stretch from within 100 cycles over at least %0d",
                     name, ready_falls, ready_rises, ready_fell - requested, ready_rose - requested, MARCH_CYCLES));
    end else begin
      $display("PASS %s run: s_ready low from %0d to %0d core cycles after the request",
               name, ready_fell - requested, ready_rose - requested);
    end
    check_memories();

    // the request is lowered before the next run; the result stays
    write_control(4'b0000);
    read_status(status);
    if (status !== 20'h00001) begin
      fail($sformatf("%s run: MBIST_STATUS 0x%05h after the request fell, expected 0x00001", name, status));
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [19:0] status;

    // trst_n and rst_n at their minimum lengths, tms high while trst_n rises
    fork
      begin
        #50.0;
        trst_n = 1'b1;
        repeat (4) @(posedge hclk);
        hresetn = 1'b1;
      end
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge tck);

    // Test-Logic-Reset, then Run-Test/Idle; IDCODE is selected
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    tap_scan(1'b0, 32, 32'd0, data);
    if (data !== IDCODE) begin
      fail($sformatf("IDCODE 0x%08h, expected 0x%08h", data, IDCODE));
    end else begin
      $display("PASS IDCODE 0x%08h", data);
    end
    read_status(status);
    if (status !== 20'h00000) begin
      fail($sformatf("MBIST_STATUS 0x%05h before any run, expected 0x00000", status));
    end

    run(1'b0, "solid");
    run(1'b1, "checkerboard");

    if (failures == 0) begin
      $display("CHECK PASS memory BIST, both backgrounds, 16 memories");
    end else begin
      $display("CHECK FAIL memory BIST, %0d failures", failures);
    end
    $finish;
  end

endmodule
