module feb_fit_check (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        context_load,
  input logic        final_finish,
  input logic        down_reference,
  input logic [1:0]  down_mask_q,
  input logic [14:0] down_first_q,
  input logic [38:0] head_in,
  input logic [38:0] head_q,
  input logic        result_ack
);

  initial $display("CHECKER %m");

  // clk edges since the reset, so that no assertion compares with a value from before it
  logic [2:0] a_edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_edges <= '0;
    end else if (a_edges != 3'd7) begin
      a_edges <= a_edges + 3'd1;
    end
  end

  // down first belongs to the first fitted down-chirp
  a_down_first_kept: assert property (@(posedge clk) disable iff (!rst_n)
    !context_load && down_mask_q != 2'd0 |=> a_edges == 3'd0 || $stable(down_first_q))
    else $error("ASSERT feb_fit_check: down_first_q changed to %h with down mask %b at %m",
      $sampled(down_first_q), $past(down_mask_q));

  a_head_loaded_at_finish: assert property (@(posedge clk) disable iff (!rst_n)
    !final_finish |=> a_edges == 3'd0 || $stable(head_q))
    else $error("ASSERT feb_fit_check: head_q changed to %h outside the final fit at %m",
      $sampled(head_q));

  // the top reads the head fields of a final result before est_ack
  logic held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else if (clear || result_ack) begin
      held_q <= 1'b0;
    end else if (final_finish) begin
      held_q <= 1'b1;
    end
  end

  a_head_inputs_held: assert property (@(posedge clk) disable iff (!rst_n)
    held_q |-> head_in == head_q)
    else $error("ASSERT feb_fit_check: head fields %h changed to %h before est_ack at %m",
      $sampled(head_q), $sampled(head_in));

  // what the assertions saw; a later down-chirp is fitted while the other mask bit is set
  int later_down_fits = 0;
  int final_results = 0;
  int held_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      later_down_fits += down_reference && down_mask_q != 2'd0;
      final_results += final_finish;
      held_cycles += held_q;
    end
  end

  final $display("CHECKED %m: %0d later down-chirps, %0d final results, %0d cycles held",
    later_down_fits, final_results, held_cycles);

endmodule
