module feb_lane_gate_check (
  input logic clk,
  input logic rst_n,
  input logic hold,
  input logic transform_start,
  input logic search_ready,
  input logic datapath_gate,
  input logic clm_req,
  input logic clm_op,
  input logic clm_ack,
  input logic context_gate,
  input logic window_men,
  input logic window_wen,
  input logic window_ren,
  input logic window_bist_en,
  input logic window_bist_men,
  input logic window_bist_ren,
  input logic window_data_gate
);

  initial $display("CHECKER %m");

  // datapath: a transform starts, or the search has no candidates yet
  a_datapath_gate: assert property (@(posedge clk) disable iff (!rst_n)
    datapath_gate |-> transform_start || !search_ready)
    else $error("ASSERT feb_lane_gate_check: datapath gate open with the search ready and no start at %m");

  // context: from a context read request at the pins to its answer
  logic ack_q;
  logic context_pending_q;
  logic context_request;

  assign context_request = clm_req && !clm_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      context_pending_q <= 1'b0;
    end else begin
      ack_q <= clm_ack;
      if (hold) begin
        context_pending_q <= 1'b0;
      end else if (context_request) begin
        context_pending_q <= 1'b1;
      end else if (ack_q) begin
        context_pending_q <= 1'b0;
      end
    end
  end

  a_context_gate: assert property (@(posedge clk) disable iff (!rst_n)
    context_gate |-> context_pending_q || context_request)
    else $error("ASSERT feb_lane_gate_check: context gate open with no context read pending at %m");

  // clk edges since the reset, so that no assertion compares with a value from before it
  logic [2:0] a_edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_edges <= '0;
    end else if (a_edges != 3'd7) begin
      a_edges <= a_edges + 3'd1;
    end
  end

  // window memory reads as the macro sees them
  logic window_read;
  logic window_function_read;

  assign window_function_read = !window_bist_en && window_men && window_ren;
  assign window_read = window_bist_en ? (window_bist_men && window_bist_ren) : (window_men && window_ren);

  a_window_data_gate: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd1 && window_data_gate |-> $past(window_read))
    else $error("ASSERT feb_lane_gate_check: window data gate open without a read in the cycle before at %m");

  // the function reads the window memory only for the 512 samples of a dechirp
  logic [9:0] reads_left_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left_q <= '0;
    end else if (hold) begin
      reads_left_q <= '0;
    end else if (transform_start) begin
      reads_left_q <= 10'd512;
    end else if (window_function_read && reads_left_q != 10'd0) begin
      reads_left_q <= reads_left_q - 10'd1;
    end
  end

  a_window_read_in_dechirp: assert property (@(posedge clk) disable iff (!rst_n)
    window_function_read |-> reads_left_q != 10'd0 && !window_wen)
    else $error("ASSERT feb_lane_gate_check: window memory read outside a dechirp at %m");

  // what the assertions saw
  int datapath_closed = 0;
  int context_cycles = 0;
  int window_reads = 0;
  int window_data_closed = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      datapath_closed += !datapath_gate;
      context_cycles += context_gate;
      window_reads += window_read;
      window_data_closed += !window_data_gate;
    end
  end

  final $display("CHECKED %m: datapath gate closed %0d cycles, context gate open %0d, %0d window reads, window data gate closed %0d",
    datapath_closed, context_cycles, window_reads, window_data_closed);

endmodule
