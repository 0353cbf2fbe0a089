module feb_ring (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             func_stop,
  input  logic             func_clear,
  // ring writer
  input  logic             alloc_valid,
  input  logic [1:0]       alloc_slot,
  input  logic [38:0]      alloc_header,
  input  logic             wr_valid,
  input  logic [1:0]       wr_slot,
  input  logic [8:0]       wr_addr,
  input  logic [31:0]      wr_data,
  input  logic             complete_valid,
  input  logic [1:0]       complete_slot,
  input  logic             drop_valid,
  input  logic [1:0]       drop_slot,
  // dispatcher
  input  logic             send_valid,
  input  logic [1:0]       send_slot,
  input  logic             done_valid,
  input  logic [1:0]       done_slot,
  input  logic             rd_valid,
  input  logic [1:0]       rd_slot,
  input  logic [8:0]       rd_addr,
  // slot status
  output logic [3:0]       slot_free,
  output logic [3:0]       slot_filling,
  output logic [3:0]       slot_complete,
  output logic [3:0][38:0] slot_header,
  output logic [3:0][3:0]  slot_older,
  output logic [3:0][31:0] slot_data,
  // memory bist, shared by the four slots; it compares slot_data
  input  logic             ring_bist_en,
  input  logic             ring_bist_wr_men,
  input  logic [8:0]       ring_bist_wr_addr,
  input  logic [31:0]      ring_bist_wr_data,
  input  logic             ring_bist_rd_men,
  input  logic [8:0]       ring_bist_rd_addr
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] SENDING = 2'd3;

  logic [3:0][1:0]  state_q;
  logic [3:0]       occupied;
  logic [3:0]       wr_men_q;
  logic [8:0]       wr_addr_q;
  logic [31:0]      wr_data_q;
  logic [3:0]       rd_men_q;
  logic [8:0]       rd_addr_q;
  logic [3:0][31:0] macro_data;
  logic [3:0]       read_done_q;

  // slot states
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_free[slot] = state_q[slot] == FREE;
      slot_filling[slot] = state_q[slot] == FILLING;
      slot_complete[slot] = state_q[slot] == COMPLETE;
      occupied[slot] = state_q[slot] != FREE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= '0;
    end else if (func_clear) begin
      state_q <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (alloc_valid && alloc_slot == 2'(slot)) begin
          state_q[slot] <= FILLING;
        end else if (complete_valid && complete_slot == 2'(slot)) begin
          state_q[slot] <= COMPLETE;
        end else if (drop_valid && drop_slot == 2'(slot)) begin
          state_q[slot] <= FREE;
        end else if (send_valid && send_slot == 2'(slot)) begin
          state_q[slot] <= SENDING;
        end else if (done_valid && done_slot == 2'(slot)) begin
          state_q[slot] <= FREE;
        end
      end
    end
  end

  // arrival order: a new window is younger than every occupied slot
  logic clk_order;

  // open in reset too, since simulation applies an asynchronous reset only at an edge
  feb_clock_gate u_cg_order (
    .clk     (clk),
    .en      (alloc_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (clk_order)
  );

  always_ff @(posedge clk_order or negedge rst_n) begin
    if (!rst_n) begin
      slot_older <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (alloc_slot == 2'(slot)) begin
          slot_older[slot] <= '0;
        end else begin
          slot_older[slot][alloc_slot] <= occupied[slot];
        end
      end
    end
  end

  // header fields, each slot clocked only when it is allocated
  for (genvar slot = 0; slot < 4; slot++) begin : g_header
    logic clk_header;

    feb_clock_gate u_cg_header (
      .clk     (clk),
      .en      (alloc_valid && alloc_slot == 2'(slot)),
      .scan_en (scan_en),
      .gclk    (clk_header)
    );

    always_ff @(posedge clk_header) begin
      slot_header[slot] <= alloc_header;
    end
  end

  // memory port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_men_q <= '0;
      rd_men_q <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        wr_men_q[slot] <= wr_valid && wr_slot == 2'(slot) && !func_stop;
        rd_men_q[slot] <= rd_valid && rd_slot == 2'(slot) && !func_stop;
      end
    end
  end

  logic clk_write;
  logic clk_read;

  feb_clock_gate u_cg_write (
    .clk     (clk),
    .en      (wr_valid),
    .scan_en (scan_en),
    .gclk    (clk_write)
  );

  always_ff @(posedge clk_write) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  feb_clock_gate u_cg_read (
    .clk     (clk),
    .en      (rd_valid),
    .scan_en (scan_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    rd_addr_q <= rd_addr;
  end

  // slot memories
  feb_sram_2p u_slot0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .wr_men       (wr_men_q[0]),
    .wr_addr      (wr_addr_q),
    .wr_data      (wr_data_q),
    .rd_men       (rd_men_q[0]),
    .rd_addr      (rd_addr_q),
    .rd_data      (macro_data[0]),
    .bist_en      (ring_bist_en),
    .bist_wr_men  (ring_bist_wr_men),
    .bist_wr_addr (ring_bist_wr_addr),
    .bist_wr_data (ring_bist_wr_data),
    .bist_rd_men  (ring_bist_rd_men),
    .bist_rd_addr (ring_bist_rd_addr)
  );

  feb_sram_2p u_slot1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .wr_men       (wr_men_q[1]),
    .wr_addr      (wr_addr_q),
    .wr_data      (wr_data_q),
    .rd_men       (rd_men_q[1]),
    .rd_addr      (rd_addr_q),
    .rd_data      (macro_data[1]),
    .bist_en      (ring_bist_en),
    .bist_wr_men  (ring_bist_wr_men),
    .bist_wr_addr (ring_bist_wr_addr),
    .bist_wr_data (ring_bist_wr_data),
    .bist_rd_men  (ring_bist_rd_men),
    .bist_rd_addr (ring_bist_rd_addr)
  );

  feb_sram_2p u_slot2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .wr_men       (wr_men_q[2]),
    .wr_addr      (wr_addr_q),
    .wr_data      (wr_data_q),
    .rd_men       (rd_men_q[2]),
    .rd_addr      (rd_addr_q),
    .rd_data      (macro_data[2]),
    .bist_en      (ring_bist_en),
    .bist_wr_men  (ring_bist_wr_men),
    .bist_wr_addr (ring_bist_wr_addr),
    .bist_wr_data (ring_bist_wr_data),
    .bist_rd_men  (ring_bist_rd_men),
    .bist_rd_addr (ring_bist_rd_addr)
  );

  feb_sram_2p u_slot3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .wr_men       (wr_men_q[3]),
    .wr_addr      (wr_addr_q),
    .wr_data      (wr_data_q),
    .rd_men       (rd_men_q[3]),
    .rd_addr      (rd_addr_q),
    .rd_data      (macro_data[3]),
    .bist_en      (ring_bist_en),
    .bist_wr_men  (ring_bist_wr_men),
    .bist_wr_addr (ring_bist_wr_addr),
    .bist_wr_data (ring_bist_wr_data),
    .bist_rd_men  (ring_bist_rd_men),
    .bist_rd_addr (ring_bist_rd_addr)
  );

  // read data is registered at the macro pins with no logic in front
  // a macro holds its output between reads, so each slot's register is clocked only in the cycle
  // after a read on either port enable of that slot, functional or bist
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        read_done_q[slot] <= rd_men_q[slot] | ring_bist_rd_men;
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_data
    logic clk_data;

    feb_clock_gate u_cg_data (
      .clk     (clk),
      .en      (read_done_q[slot]),
      .scan_en (scan_en),
      .gclk    (clk_data)
    );

    always_ff @(posedge clk_data) begin
      slot_data[slot] <= macro_data[slot];
    end
  end

  // checks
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

  for (genvar slot = 0; slot < 4; slot++) begin : g_check
    logic access;

    assign access = wr_men_q[slot] | rd_men_q[slot] | ring_bist_wr_men | ring_bist_rd_men;

    bist_enable_quiet : assert property (@(posedge clk) disable iff (!rst_n)
      a_edges >= 3'd1 && $changed(ring_bist_en) |-> !access && !$past(access));

    stop_quiet : assert property (@(posedge clk) disable iff (!rst_n)
      func_stop |=> !wr_men_q[slot] && !rd_men_q[slot]);

    write_filling : assert property (@(posedge clk) disable iff (!rst_n)
      wr_valid && wr_slot == 2'(slot) |-> state_q[slot] == FILLING);

    read_sending : assert property (@(posedge clk) disable iff (!rst_n)
      rd_valid && rd_slot == 2'(slot) |-> state_q[slot] == SENDING);

    alloc_free : assert property (@(posedge clk) disable iff (!rst_n)
      alloc_valid && alloc_slot == 2'(slot) |-> state_q[slot] == FREE);

    send_complete : assert property (@(posedge clk) disable iff (!rst_n)
      send_valid && send_slot == 2'(slot) |-> state_q[slot] == COMPLETE);

    for (genvar other = 0; other < 4; other++) begin : g_pair
      if (other != slot) begin : g_order
        order_total : assert property (@(posedge clk) disable iff (!rst_n)
          occupied[slot] && occupied[other] |-> slot_older[slot][other] != slot_older[other][slot]);
      end
    end
  end
`endif

endmodule
