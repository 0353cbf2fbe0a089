module feb_win_load_check (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic beat_valid,
  input logic beat_first,
  input logic loading_q
);

  initial $display("CHECKER %m");

  // window framing: a header, then 512 samples
  logic       inside_q;
  logic [8:0] samples_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inside_q <= 1'b0;
      samples_q <= '0;
    end else if (clear) begin
      inside_q <= 1'b0;
      samples_q <= '0;
    end else if (beat_valid && beat_first) begin
      inside_q <= 1'b1;
      samples_q <= '0;
    end else if (beat_valid && inside_q) begin
      samples_q <= samples_q + 9'd1;
      if (samples_q == 9'd511) begin
        inside_q <= 1'b0;
      end
    end
  end

  a_beat_known: assert property (@(posedge clk) disable iff (!rst_n)
    !$isunknown({clear, beat_valid, beat_first}))
    else $error("ASSERT feb_win_load_check: unknown clear or beat at %m");

  // the top never sends a sample beat outside a window
  a_sample_in_window: assert property (@(posedge clk) disable iff (!rst_n || clear)
    beat_valid && !beat_first |-> inside_q)
    else $error("ASSERT feb_win_load_check: sample beat outside a window at %m");

  a_loading_in_window: assert property (@(posedge clk) disable iff (!rst_n)
    loading_q == inside_q)
    else $error("ASSERT feb_win_load_check: loading_q %b outside the window framing (%b) at %m",
      $sampled(loading_q), $sampled(inside_q));

  // what the assertions saw
  int headers = 0;
  int samples = 0;

  always @(posedge clk) begin
    if (rst_n && !clear && beat_valid) begin
      headers += beat_first;
      samples += !beat_first;
    end
  end

  final $display("CHECKED %m: %0d headers, %0d samples", headers, samples);

endmodule
