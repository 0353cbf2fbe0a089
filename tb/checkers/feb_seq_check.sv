module feb_seq_check (
  input logic       clk,
  input logic       rst_n,
  input logic       clear,
  input logic [4:0] tag_valid,
  input logic [4:0] tag_b,
  input logic       b_pending
);

  initial $display("CHECKER %m");

  // a clear aborts the transform and leaves nothing in the butterfly pipeline
  a_clear_empties: assert property (@(posedge clk) disable iff (!rst_n)
    clear |=> tag_valid == '0 && tag_b == '0 && !b_pending)
    else $error("ASSERT feb_seq_check: pipeline tags %b, b tags %b, b pending %b after a clear at %m",
      $sampled(tag_valid), $sampled(tag_b), $sampled(b_pending));

  int clears_in_transform = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      clears_in_transform += clear && (tag_valid != '0 || tag_b != '0);
    end
  end

  final $display("CHECKED %m: %0d clears with the pipeline in use", clears_in_transform);

endmodule
