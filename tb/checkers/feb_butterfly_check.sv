module feb_butterfly_check (
  input logic               clk,
  input logic               rst_n,
  input logic               write_a,
  input logic               write_b,
  input logic signed [18:0] sum_re,
  input logic signed [18:0] sum_im,
  input logic signed [18:0] diff_re,
  input logic signed [18:0] diff_im
);

  initial $display("CHECKER %m");

  // a halved sum fits in 16 bits, so the clamp never acts on a value that is written
  function automatic logic fits(input logic signed [18:0] value);
    return value >= -19'sd65536 && value <= 19'sd65535;
  endfunction

  a_sum_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    write_a |-> fits(sum_re) && fits(sum_im))
    else $error("ASSERT feb_butterfly_check: sum %0d, %0d needs the clamp at %m",
      $sampled(sum_re), $sampled(sum_im));

  a_difference_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    write_b |-> fits(diff_re) && fits(diff_im))
    else $error("ASSERT feb_butterfly_check: difference %0d, %0d needs the clamp at %m",
      $sampled(diff_re), $sampled(diff_im));

  // the largest sums written, against the clamp's 65,536
  int largest = 0;
  int writes = 0;

  function automatic int magnitude(input logic signed [18:0] value);
    return value < 0 ? -int'(value) : int'(value);
  endfunction

  always @(posedge clk) begin
    if (rst_n && write_a) begin
      writes++;
      largest = magnitude(sum_re) > largest ? magnitude(sum_re) : largest;
      largest = magnitude(sum_im) > largest ? magnitude(sum_im) : largest;
    end
    if (rst_n && write_b) begin
      largest = magnitude(diff_re) > largest ? magnitude(diff_re) : largest;
      largest = magnitude(diff_im) > largest ? magnitude(diff_im) : largest;
    end
  end

  final $display("CHECKED %m: %0d writes of a, largest sum %0d", writes, largest);

endmodule
