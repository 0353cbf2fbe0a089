module feb_cmul (
  input  logic        clk,
  input  logic [15:0] x_re,
  input  logic [15:0] x_im,
  input  logic [15:0] w_re,
  input  logic [15:0] w_im,
  input  logic        round_wide,
  output logic [17:0] y_re,
  output logic [17:0] y_im
);

  // each 16x16 product is split on the twiddle into a signed upper and an unsigned lower byte
  logic signed [15:0] xr;
  logic signed [15:0] xi;
  logic signed [7:0]  wr_high;
  logic signed [7:0]  wi_high;
  logic signed [8:0]  wr_low;
  logic signed [8:0]  wi_low;

  assign xr = x_re;
  assign xi = x_im;
  assign wr_high = w_re[15:8];
  assign wi_high = w_im[15:8];
  assign wr_low = {1'b0, w_re[7:0]};
  assign wi_low = {1'b0, w_im[7:0]};

  // partial products
  logic signed [23:0] rc_high_q;
  logic signed [23:0] rc_low_q;
  logic signed [23:0] is_high_q;
  logic signed [23:0] is_low_q;
  logic signed [23:0] rs_high_q;
  logic signed [23:0] rs_low_q;
  logic signed [23:0] ic_high_q;
  logic signed [23:0] ic_low_q;
  logic               round_wide_q;

  always_ff @(posedge clk) begin
    rc_high_q <= 24'(xr * wr_high);
    rc_low_q <= 24'(xr * wr_low);
    is_high_q <= 24'(xi * wi_high);
    is_low_q <= 24'(xi * wi_low);
    rs_high_q <= 24'(xr * wi_high);
    rs_low_q <= 24'(xr * wi_low);
    ic_high_q <= 24'(xi * wr_high);
    ic_low_q <= 24'(xi * wr_low);
    round_wide_q <= round_wide;
  end

  // sums with the rounding constant
  logic signed [32:0] round_constant;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  assign round_constant = round_wide_q ? 33'sd32768 : 33'sd16384;
  assign sum_re = ((33'(rc_high_q) - 33'(is_high_q)) <<< 8) + 33'(rc_low_q) - 33'(is_low_q) + round_constant;
  assign sum_im = ((33'(rs_high_q) + 33'(ic_high_q)) <<< 8) + 33'(rs_low_q) + 33'(ic_low_q) + round_constant;

  always_ff @(posedge clk) begin
    y_re <= 18'(sum_re >>> 15);
    y_im <= 18'(sum_im >>> 15);
  end

endmodule
