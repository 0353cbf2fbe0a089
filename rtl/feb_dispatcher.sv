module feb_dispatcher (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            func_stop,
  input  logic            func_clear,
  // ring status
  input  logic [3:0]      slot_filling,
  input  logic [3:0]      slot_complete,
  input  logic [3:0][4:0] slot_tag,
  input  logic [3:0][3:0] slot_older,
  // lanes
  input  logic [3:0]      win_credit,
  input  logic [3:0]      window_done,
  // ring commands
  output logic            send_valid,
  output logic [1:0]      send_slot,
  output logic            done_valid,
  output logic [1:0]      done_slot,
  output logic            rd_valid,
  output logic [1:0]      rd_slot,
  output logic [8:0]      rd_addr,
  // crossbar
  output logic            beat_valid,
  output logic            beat_first,
  output logic [1:0]      beat_slot,
  output logic [1:0]      beat_lane
);

  logic [3:0]      credit_in_q;
  logic [3:0]      credit_q;
  logic [3:0][1:0] lane_count_q;
  logic [3:0][4:0] lane_tag_q;
  logic            busy_q;
  logic            header_due_q;
  logic [1:0]      burst_slot_q;
  logic [1:0]      burst_lane_q;
  logic [8:0]      addr_q;

  // lane state
  logic [3:0] idle;
  logic [3:0] idle_ready;
  logic [1:0] idle_lane;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      idle[lane] = lane_count_q[lane] == 2'd0;
    end
    idle_ready = idle & credit_q;
    idle_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (idle_ready[lane]) begin
        idle_lane = 2'(lane);
      end
    end
  end

  // eligible windows; a packet's windows share one target, so the oldest-first pick below also
  // keeps each packet's windows in arrival order
  logic [3:0]      waiting;
  logic [3:0][3:0] holds;
  logic [3:0]      in_lane;
  logic [3:0]      ready;
  logic [3:0]      pick;
  logic            start;
  logic [1:0]      pick_slot;
  logic [1:0]      pick_lane;

  assign waiting = slot_filling | slot_complete;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        holds[slot][lane] = !idle[lane] && lane_tag_q[lane] == slot_tag[slot];
      end
      in_lane[slot] = |holds[slot];
      if (in_lane[slot]) begin
        ready[slot] = slot_complete[slot] & |(holds[slot] & credit_q);
      end else begin
        ready[slot] = slot_complete[slot] & |idle_ready;
      end
    end
  end

  // oldest ready window first
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      pick[slot] = ready[slot];
      for (int other = 0; other < 4; other++) begin
        if (other != slot && ready[other] && slot_older[other][slot]) begin
          pick[slot] = 1'b0;
        end
      end
    end
    pick_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (pick[slot]) begin
        pick_slot = 2'(slot);
      end
    end
    pick_lane = idle_lane;
    for (int lane = 0; lane < 4; lane++) begin
      if (holds[pick_slot][lane]) begin
        pick_lane = 2'(lane);
      end
    end
  end

  assign start = |pick & ~busy_q & ~func_stop;

  // burst: the header beat, then addresses 0 to 511
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      header_due_q <= 1'b0;
    end else if (func_clear) begin
      busy_q <= 1'b0;
      header_due_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      header_due_q <= 1'b1;
    end else if (busy_q && !func_stop) begin
      header_due_q <= 1'b0;
      if (!header_due_q && addr_q == 9'd511) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      burst_slot_q <= pick_slot;
      burst_lane_q <= pick_lane;
      addr_q <= '0;
    end else if (rd_valid) begin
      addr_q <= addr_q + 9'd1;
    end
  end

  assign send_valid = start;
  assign send_slot = pick_slot;
  assign rd_valid = busy_q & ~header_due_q & ~func_stop;
  assign rd_slot = burst_slot_q;
  assign rd_addr = addr_q;
  assign done_valid = rd_valid & (addr_q == 9'd511);
  assign done_slot = burst_slot_q;
  assign beat_valid = busy_q & ~func_stop;
  assign beat_first = header_due_q;
  assign beat_slot = burst_slot_q;
  assign beat_lane = burst_lane_q;

  // window memory credits and windows held by each lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in_q <= '0;
      credit_q <= '1;
      lane_count_q <= '0;
    end else if (func_clear) begin
      credit_in_q <= '0;
      credit_q <= '1;
      lane_count_q <= '0;
    end else begin
      credit_in_q <= win_credit;
      for (int lane = 0; lane < 4; lane++) begin
        if (start && pick_lane == 2'(lane)) begin
          credit_q[lane] <= 1'b0;
        end else if (credit_in_q[lane]) begin
          credit_q[lane] <= 1'b1;
        end
        if (start && pick_lane == 2'(lane) && !window_done[lane]) begin
          lane_count_q[lane] <= lane_count_q[lane] + 2'd1;
        end else if (window_done[lane] && !(start && pick_lane == 2'(lane))) begin
          lane_count_q[lane] <= lane_count_q[lane] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (start && pick_lane == 2'(lane)) begin
        lane_tag_q[lane] <= slot_tag[pick_slot];
      end
    end
  end

  // checks
  logic stranded;

  // a complete window whose packet has no window in a lane, and an idle lane, start a burst in the
  // next cycle unless one is already running
  assign stranded = |(slot_complete & ~in_lane) & |idle & ~busy_q;

  idle_lane_served : assert property (@(posedge clk) disable iff (!rst_n || func_stop || func_clear)
    stranded |=> busy_q);

  // no older window of the same packet is left behind
  for (genvar slot = 0; slot < 4; slot++) begin : g_order
    for (genvar other = 0; other < 4; other++) begin : g_other
      if (other != slot) begin : g_pair
        arrival_order : assert property (@(posedge clk) disable iff (!rst_n)
          start && pick_slot == 2'(slot) |->
            !(waiting[other] && slot_older[other][slot] && slot_tag[other] == slot_tag[slot]));
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    credit_single : assert property (@(posedge clk) disable iff (!rst_n || func_stop || func_clear)
      credit_in_q[lane] |-> !credit_q[lane]);

    idle_has_credit : assert property (@(posedge clk) disable iff (!rst_n || func_stop || func_clear)
      idle[lane] |-> credit_q[lane]);

    count_bounded : assert property (@(posedge clk) disable iff (!rst_n)
      lane_count_q[lane] != 2'd3);

    done_counted : assert property (@(posedge clk) disable iff (!rst_n || func_stop || func_clear)
      window_done[lane] |-> !idle[lane]);

    one_packet : assert property (@(posedge clk) disable iff (!rst_n)
      start && pick_lane == 2'(lane) && !idle[lane] |-> lane_tag_q[lane] == slot_tag[pick_slot]);
  end

endmodule
