module feb_interp_check (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic start,
  input logic busy_q,
  input logic done
);

  initial $display("CHECKER %m");

  // work runs from a start to its done, and a clear ends it
  logic started_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else if (clear) begin
      started_q <= 1'b0;
    end else if (start) begin
      started_q <= 1'b1;
    end else if (done) begin
      started_q <= 1'b0;
    end
  end

  a_busy_after_start: assert property (@(posedge clk) disable iff (!rst_n)
    busy_q || done |-> started_q)
    else $error("ASSERT feb_interp_check: busy %b, done %b without a start since the last clear at %m",
      $sampled(busy_q), $sampled(done));

  int starts = 0;
  int clears = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      starts += start && !clear;
      clears += clear;
    end
  end

  final $display("CHECKED %m: %0d starts, %0d cycles of clear", starts, clears);

endmodule
