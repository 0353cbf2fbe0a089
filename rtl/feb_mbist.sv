module feb_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_req,
  input  logic         bist_background,
  output logic         bist_ack,
  output logic         bist_run,
  output logic         bist_refused,
  output logic [15:0]  bist_result,
  output logic         func_stop,
  output logic         func_clear,
  // ring slots
  output logic         ring_bist_en,
  output logic         ring_bist_wr_men,
  output logic [8:0]   ring_bist_wr_addr,
  output logic [31:0]  ring_bist_wr_data,
  output logic         ring_bist_rd_men,
  output logic [8:0]   ring_bist_rd_addr,
  input  logic [127:0] ring_rd_data,
  // lanes
  output logic         lane_bist_mode,
  output logic         lane_bist_men,
  output logic         lane_bist_wen,
  output logic         lane_bist_ren,
  output logic [8:0]   lane_bist_addr,
  output logic [1:0]   lane_bist_pattern,
  output logic         lane_bist_check,
  output logic         lane_bist_clear,
  input  logic [11:0]  lane_bist_fail
);

  // The lanes must delay bist_mode, bist_clear and every command by the same number of
  // cycles to their memories, at most 4, and show a failed compare on bist_fail within
  // 12 cycles of the read command leaving this block. Every wait below is 16 cycles, which
  // covers that latency and gives the quiet cycles around each BIST enable change.
  localparam logic [3:0] WAIT_CYCLES = 4'd15;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [3:0] {
    IDLE,
    STOP,
    RING_ON,
    MARCH,
    DRAIN,
    RING_OFF,
    MODE_OFF,
    CLEAR,
    DONE
  } state_t;

  logic        req_seen;
  logic        req_armed;
  state_t      state;
  logic [3:0]  wait_count;
  logic        wait_over;
  logic        background;
  logic [2:0]  element;
  logic        second_op;
  logic [8:0]  address;
  logic        write_op;
  logic        read_op;
  logic        value;
  logic        last_op;
  logic [2:0]  element_next;
  logic        second_op_next;
  logic [8:0]  address_next;
  logic        two_ops;
  logic        descending;
  logic        last_address;
  logic        descending_next;
  logic        write_next;
  logic        value_next;
  logic        check_stage1;
  logic        check_stage2;
  logic        check_stage3;
  logic        value_stage1;
  logic        value_stage2;
  logic        value_stage3;
  logic [127:0] ring_data;
  logic [31:0] expected;
  logic [3:0]  ring_fail;
  logic [11:0] lane_fail;
  logic        any_enable;
  logic        start;

  // request crossing; resets high so that only a genuinely low request arms the controller
  feb_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_req),
    .q     (req_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_armed <= 1'b0;
    end else if (!req_seen) begin
      req_armed <= 1'b1;
    end
  end

  // A request seen high before it was seen low since the reset is refused, and the TAP reports it
  // lost. The refusal waits two cycles, until the synchronizer holds a sample taken after the reset.
  logic [1:0] req_settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_settle <= '0;
      bist_refused <= 1'b0;
    end else begin
      req_settle <= {req_settle[0], 1'b1};
      bist_refused <= req_settle[1] && req_seen && !req_armed;
    end
  end

  // March C- element order
  // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;
  assign last_op = element == LAST_ELEMENT && last_address;

  always_comb begin
    element_next = element;
    second_op_next = 1'b0;
    address_next = address;
    if (two_ops && !second_op) begin
      second_op_next = 1'b1;
    end else if (last_address) begin
      element_next = element + 3'd1;
      address_next = descending_next ? 9'd511 : 9'd0;
    end else if (descending) begin
      address_next = address - 9'd1;
    end else begin
      address_next = address + 9'd1;
    end
  end

  assign descending_next = element == 3'd2 || element == 3'd3;

  // operation of the next step; reads of elements 2 and 4 expect 1, writes of 1 and 3 write 1
  always_comb begin
    if (element_next == 3'd0 || element_next == LAST_ELEMENT) begin
      write_next = element_next == 3'd0;
    end else begin
      write_next = second_op_next;
    end
    if (write_next) begin
      value_next = element_next == 3'd1 || element_next == 3'd3;
    end else begin
      value_next = element_next == 3'd2 || element_next == 3'd4;
    end
  end

  assign wait_over = wait_count == 4'd0;
  assign start = state == IDLE && req_armed && req_seen;

  // The sequence, the compare stages and the result flags are clocked only during a run. In IDLE
  // every register of the group already holds the value that its next state would give it.
  logic clk_sequence;
  logic clk_compare;

  // open in reset too, since simulation applies an asynchronous reset only at an edge
  feb_clock_gate u_cg_sequence (
    .clk     (clk),
    .en      (state != IDLE || start || !rst_n),
    .scan_en (scan_en),
    .gclk    (clk_sequence)
  );

  // sequence
  always_ff @(posedge clk_sequence or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      background <= 1'b0;
      func_stop <= 1'b0;
      func_clear <= 1'b0;
      ring_bist_en <= 1'b0;
      lane_bist_mode <= 1'b0;
      lane_bist_clear <= 1'b0;
      bist_ack <= 1'b0;
      bist_run <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      write_op <= 1'b0;
      read_op <= 1'b0;
      value <= 1'b0;
    end else begin
      lane_bist_clear <= 1'b0;
      func_clear <= 1'b0;
      if (!wait_over) begin
        wait_count <= wait_count - 4'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= STOP;
            bist_run <= 1'b1;
            wait_count <= WAIT_CYCLES;
            background <= bist_background;
            func_stop <= 1'b1;
            lane_bist_mode <= 1'b1;
            lane_bist_clear <= 1'b1;
          end
        end
        STOP: begin
          if (wait_over) begin
            state <= RING_ON;
            wait_count <= WAIT_CYCLES;
            ring_bist_en <= 1'b1;
          end
        end
        RING_ON: begin
          if (wait_over) begin
            state <= MARCH;
            element <= '0;
            second_op <= 1'b0;
            address <= '0;
            write_op <= 1'b1;
            read_op <= 1'b0;
            value <= 1'b0;
          end
        end
        MARCH: begin
          if (last_op) begin
            state <= DRAIN;
            wait_count <= WAIT_CYCLES;
            write_op <= 1'b0;
            read_op <= 1'b0;
          end else begin
            element <= element_next;
            second_op <= second_op_next;
            address <= address_next;
            write_op <= write_next;
            read_op <= !write_next;
            value <= value_next;
          end
        end
        DRAIN: begin
          if (wait_over) begin
            state <= RING_OFF;
            wait_count <= WAIT_CYCLES;
            ring_bist_en <= 1'b0;
          end
        end
        RING_OFF: begin
          if (wait_over) begin
            state <= MODE_OFF;
            wait_count <= WAIT_CYCLES;
            lane_bist_mode <= 1'b0;
          end
        end
        MODE_OFF: begin
          if (wait_over) begin
            state <= CLEAR;
            func_clear <= 1'b1;
          end
        end
        CLEAR: begin
          state <= DONE;
          func_stop <= 1'b0;
          bist_ack <= 1'b1;
        end
        DONE: begin
          if (!req_seen) begin
            state <= IDLE;
            bist_ack <= 1'b0;
            bist_run <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          bist_run <= 1'b0;
        end
      endcase
    end
  end

  // commands, shared by the four ring slots and the four lanes
  assign ring_bist_wr_men = write_op;
  assign ring_bist_rd_men = read_op;
  assign ring_bist_wr_addr = address;
  assign ring_bist_rd_addr = address;
  assign lane_bist_men = write_op || read_op;
  assign lane_bist_wen = write_op;
  assign lane_bist_ren = read_op;
  assign lane_bist_check = read_op;
  assign lane_bist_addr = address;
  assign lane_bist_pattern = {background, value};

  // solid background is all zeros, checkerboard 0x5555_5555; value 1 inverts it
  assign ring_bist_wr_data = {16{value, value ^ background}};

  // ring compare; the read data is registered before the compare
  always_ff @(posedge clk_sequence or negedge rst_n) begin
    if (!rst_n) begin
      check_stage1 <= 1'b0;
      check_stage2 <= 1'b0;
      check_stage3 <= 1'b0;
      value_stage1 <= 1'b0;
      value_stage2 <= 1'b0;
      value_stage3 <= 1'b0;
    end else begin
      check_stage1 <= read_op;
      check_stage2 <= check_stage1;
      check_stage3 <= check_stage2;
      value_stage1 <= value;
      value_stage2 <= value_stage1;
      value_stage3 <= value_stage2;
    end
  end

  feb_clock_gate u_cg_compare (
    .clk     (clk),
    .en      (check_stage2),
    .scan_en (scan_en),
    .gclk    (clk_compare)
  );

  always_ff @(posedge clk_compare) begin
    ring_data <= ring_rd_data;
  end

  assign expected = {16{value_stage3, value_stage3 ^ background}};

  always_ff @(posedge clk_sequence or negedge rst_n) begin
    if (!rst_n) begin
      ring_fail <= '0;
    end else if (start) begin
      ring_fail <= '0;
    end else if (check_stage3) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (ring_data[32*slot +: 32] != expected) begin
          ring_fail[slot] <= 1'b1;
        end
      end
    end
  end

  // lane flags are sampled after the drain, before the lanes leave BIST mode
  always_ff @(posedge clk_sequence or negedge rst_n) begin
    if (!rst_n) begin
      lane_fail <= '0;
    end else if (state == DRAIN && wait_over) begin
      lane_fail <= lane_bist_fail;
    end
  end

  assign bist_result = {lane_fail, ring_fail};

  // enable rule: no access in the cycle before, at and after a BIST enable change
  assign any_enable = write_op || read_op;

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

  a_ring_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd1 && ring_bist_en != $past(ring_bist_en) |-> !any_enable && !$past(any_enable));
  a_ring_quiet_after: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd2 && $past(ring_bist_en) != $past(ring_bist_en, 2) |-> !any_enable);
  a_mode_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd1 && lane_bist_mode != $past(lane_bist_mode) |-> !any_enable && !$past(any_enable));
  a_mode_quiet_after: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd2 && $past(lane_bist_mode) != $past(lane_bist_mode, 2) |-> !any_enable);
  a_access_in_bist: assert property (@(posedge clk) disable iff (!rst_n)
    any_enable |-> ring_bist_en && lane_bist_mode && func_stop);
  a_stopped_in_bist: assert property (@(posedge clk) disable iff (!rst_n)
    ring_bist_en || lane_bist_mode || func_clear |-> func_stop);

  // handshake rules
  a_ack_on_request: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd1 && $rose(bist_ack) |-> $past(req_armed));
  a_ack_held: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd1 && $fell(bist_ack) |-> !$past(req_seen));
  a_result_stable: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd1 && bist_ack && $past(bist_ack) |-> $stable(bist_result));
`endif

endmodule
