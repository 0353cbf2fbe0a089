module feb_search_check (
  input logic       clk,
  input logic       rst_n,
  input logic       clear,
  input logic [3:0] stage_valid
);

  initial $display("CHECKER %m");

  // a clear empties every stage of the search and the candidate list
  a_clear_empties: assert property (@(posedge clk) disable iff (!rst_n)
    clear |=> stage_valid == '0)
    else $error("ASSERT feb_search_check: stage valid flags %b after a clear at %m", $sampled(stage_valid));

  int clears_in_search = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      clears_in_search += clear && stage_valid[2:0] != '0;
    end
  end

  final $display("CHECKED %m: %0d clears in the spectrum stream", clears_in_search);

endmodule
