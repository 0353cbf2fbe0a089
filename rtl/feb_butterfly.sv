module feb_butterfly (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_capture,
  input  logic        a_advance,
  input  logic        read_bank1,
  input  logic [31:0] bank0_data,
  input  logic [31:0] bank1_data,
  input  logic        dechirp,
  input  logic [17:0] t_re,
  input  logic [17:0] t_im,
  output logic [31:0] out_a,
  output logic [31:0] out_b
);

  // a waits for the product of b
  logic [31:0] a_hold_q;
  logic [31:0] a_q;

  logic clk_hold;
  logic clk_advance;

  feb_clock_gate u_cg_hold (
    .clk     (clk),
    .en      (a_capture),
    .scan_en (scan_en),
    .gclk    (clk_hold)
  );

  feb_clock_gate u_cg_advance (
    .clk     (clk),
    .en      (a_advance),
    .scan_en (scan_en),
    .gclk    (clk_advance)
  );

  always_ff @(posedge clk_hold) begin
    a_hold_q <= read_bank1 ? bank1_data : bank0_data;
  end

  always_ff @(posedge clk_advance) begin
    a_q <= a_hold_q;
  end

  // a dechirp sample passes through the sum path with a forced to zero and no rounding
  logic signed [18:0] a_re;
  logic signed [18:0] a_im;
  logic signed [18:0] t_re_wide;
  logic signed [18:0] t_im_wide;
  logic signed [18:0] round_bit;

  assign a_re = dechirp ? 19'sd0 : 19'(signed'(a_q[31:16]));
  assign a_im = dechirp ? 19'sd0 : 19'(signed'(a_q[15:0]));
  assign t_re_wide = 19'(signed'(t_re));
  assign t_im_wide = 19'(signed'(t_im));
  assign round_bit = dechirp ? 19'sd0 : 19'sd1;

  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [18:0] diff_re;
  logic signed [18:0] diff_im;

  assign sum_re = a_re + t_re_wide + round_bit;
  assign sum_im = a_im + t_im_wide + round_bit;
  assign diff_re = a_re - t_re_wide + round_bit;
  assign diff_im = a_im - t_im_wide + round_bit;

  assign out_a = {saturate(18'(sum_re >>> 1)), saturate(18'(sum_im >>> 1))};
  assign out_b = {saturate(18'(diff_re >>> 1)), saturate(18'(diff_im >>> 1))};

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17] && !(&value[16:15])) begin
      return 16'h8000;
    end
    if (!value[17] && (|value[16:15])) begin
      return 16'h7fff;
    end
    return value[15:0];
  endfunction

endmodule
