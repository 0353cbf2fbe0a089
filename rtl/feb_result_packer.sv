module feb_result_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         func_stop,
  input  logic         func_clear,
  // estimates from the claim table: beat 1 bits 63:16, beat 0 bits 63:25, beat 0 bits 15:0
  input  logic         push_valid,
  input  logic [102:0] push_estimate,
  output logic         push_room,
  // result stream
  output logic         m_valid,
  input  logic         m_ready,
  output logic [63:0]  m_data,
  output logic         m_last,
  // counter
  output logic         evt_estimate
);

  localparam int DEPTH = 8;

  // the store's words, each loaded under a clock gate of its own, as one packed vector, so that
  // they read as registers and not as a memory written under eight clocks
  logic [DEPTH-1:0][102:0] store_q;
  logic [2:0]   write_q;
  logic [2:0]   read_q;
  logic [3:0]   count_q;
  logic         second_q;
  logic         out_valid_q;
  logic         advance;
  logic         load;
  logic         pop;
  logic [102:0] head;
  logic [63:0]  beat;

  // room for one more estimate, counting the one being written
  assign push_room = count_q + 4'(push_valid) < 4'(DEPTH);

  assign advance = !func_stop && (!out_valid_q || m_ready);
  assign load = advance && count_q != 4'd0;
  assign pop = load && second_q;
  assign head = store_q[read_q];
  assign beat = second_q ? {head[102:55], 16'd0} : {head[54:16], 9'd0, head[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      second_q <= 1'b0;
      out_valid_q <= 1'b0;
      m_last <= 1'b0;
      evt_estimate <= 1'b0;
    end else if (func_clear) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      second_q <= 1'b0;
      out_valid_q <= 1'b0;
      m_last <= 1'b0;
      evt_estimate <= 1'b0;
    end else begin
      evt_estimate <= push_valid;
      if (push_valid) begin
        write_q <= write_q + 3'd1;
      end
      count_q <= count_q + 4'(push_valid) - 4'(pop);
      if (pop) begin
        read_q <= read_q + 3'd1;
      end
      if (advance) begin
        out_valid_q <= load;
      end
      if (load) begin
        m_last <= second_q;
        second_q <= ~second_q;
      end
    end
  end

  // output beat, which a function clear leaves as it is
  logic clk_beat;

  // open in reset too, since simulation applies an asynchronous reset only at an edge
  feb_clock_gate u_cg_beat (
    .clk     (clk),
    .en      ((load & ~func_clear) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (clk_beat)
  );

  always_ff @(posedge clk_beat or negedge rst_n) begin
    if (!rst_n) begin
      m_data <= '0;
    end else begin
      m_data <= beat;
    end
  end

  // store words, each clocked only when it is written
  for (genvar word = 0; word < DEPTH; word++) begin : g_store
    logic clk_store;

    feb_clock_gate u_cg_store (
      .clk     (clk),
      .en      (push_valid && write_q == 3'(word)),
      .scan_en (scan_en),
      .gclk    (clk_store)
    );

    always_ff @(posedge clk_store) begin
      store_q[word] <= push_estimate;
    end
  end

  // a beat on offer is withdrawn while the function is stopped
  assign m_valid = out_valid_q & ~func_stop;

  // checks
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push_valid |-> count_q != 4'(DEPTH));

`ifndef SYNTHESIS
  // clk edges since the reset, so that no assertion compares with a value from before it
  logic [2:0] a_edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_edges <= '0;
    end else if (a_edges != 3'd7) begin
      a_edges <= a_edges + 3'd1;
    end
  end

  beat_held : assert property (@(posedge clk) disable iff (!rst_n || func_stop || func_clear)
    m_valid && !m_ready |=> a_edges == 3'd0 || (m_valid && $stable(m_data) && $stable(m_last)));
`endif

endmodule
