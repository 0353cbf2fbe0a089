module feb_lane_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // port registers
  input  logic        mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  address,
  input  logic [1:0]  pattern,
  input  logic        check,
  input  logic        clear_fail,

  // read data flops of the window memory, bank 0 and bank 1
  input  logic [31:0] window_data,
  input  logic [31:0] bank0_data,
  input  logic [31:0] bank1_data,

  // function stop and memory pins
  output logic        hold,
  output logic        mem_bist_en,
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [8:0]  mem_address,
  output logic [31:0] mem_din,
  output logic [2:0]  fail
);

  // The BIST enable changes two cycles after the function has stopped and stays in step with
  // the command, so that the memories see no access in the cycle on either side of the change.
  logic [2:0] mode_delay_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_delay_q <= '0;
    end else begin
      mode_delay_q <= {mode_delay_q[1:0], mode};
    end
  end

  assign hold = mode || (|mode_delay_q);
  assign mem_bist_en = mode_delay_q[1];

  // command, delayed like the enable
  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic       check_q;
  logic [8:0] address_q;
  logic       even_q;
  logic       odd_q;
  logic       even_pin_q;
  logic       odd_pin_q;
  logic       check_pin_q;
  logic       clear_q;
  logic       clear_pin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      check_q <= 1'b0;
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      check_pin_q <= 1'b0;
      clear_q <= 1'b0;
      clear_pin_q <= 1'b0;
    end else begin
      men_q <= men;
      wen_q <= wen;
      ren_q <= ren;
      check_q <= check && men && ren;
      mem_men <= men_q;
      mem_wen <= wen_q;
      mem_ren <= ren_q;
      check_pin_q <= check_q;
      clear_q <= clear_fail;
      clear_pin_q <= clear_q;
    end
  end

  // address and pattern matter only while the function is stopped, which lasts from the mode's
  // rise to three cycles after its fall and so covers every command and its compare
  logic clk_pattern;

  feb_clock_gate u_cg_pattern (
    .clk     (clk),
    .en      (hold),
    .scan_en (scan_en),
    .gclk    (clk_pattern)
  );

  always_ff @(posedge clk_pattern) begin
    address_q <= address;
    even_q <= pattern[0] ^ pattern[1];
    odd_q <= pattern[0];
    mem_address <= address_q;
    even_pin_q <= even_q;
    odd_pin_q <= odd_q;
  end

  assign mem_din = {16{odd_pin_q, even_pin_q}};

  // compare two cycles after the read, when the data has reached its flop
  logic check_read_q;
  logic check_data_q;
  logic even_read_q;
  logic odd_read_q;
  logic even_data_q;
  logic odd_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read_q <= 1'b0;
      check_data_q <= 1'b0;
    end else begin
      check_read_q <= check_pin_q;
      check_data_q <= check_read_q;
    end
  end

  always_ff @(posedge clk_pattern) begin
    even_read_q <= even_pin_q;
    odd_read_q <= odd_pin_q;
    even_data_q <= even_read_q;
    odd_data_q <= odd_read_q;
  end

  logic [31:0] expected;

  assign expected = {16{odd_data_q, even_data_q}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (clear_pin_q) begin
      fail <= '0;
    end else if (check_data_q) begin
      fail <= fail | {bank1_data != expected, bank0_data != expected, window_data != expected};
    end
  end

endmodule
