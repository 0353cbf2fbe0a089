module feb_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  input  logic        test_mode,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_req,
  output logic        bist_background,
  input  logic        bist_ack,
  input  logic        bist_run,
  input  logic        bist_refused,
  input  logic [15:0] bist_result
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1FEB_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [1:0]  ctrl;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic        select_bypass;
  logic        ack_seen;
  logic        run_seen;
  logic        refused_seen;
  logic        bist_req_next;
  logic        run_start;
  logic        busy;
  logic        done;
  logic        lost;
  logic        result_taken;
  logic        started;
  logic [1:0]  confirm;
  logic [15:0] fail_mask;
  logic [19:0] status;

  // controller
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register; updates on the rising edge that leaves Update-IR
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  assign select_idcode = ir == IR_IDCODE;
  assign select_ctrl = ir == IR_MBIST_CTRL;
  assign select_status = ir == IR_MBIST_STATUS;
  assign select_bypass = !select_idcode && !select_ctrl && !select_status;

  // data registers share one shift register; tdi enters at the selected register's top bit
  always_comb begin
    dr_shifted = {tdi, dr_shift[31:1]};
    if (select_status) begin
      dr_shifted[19] = tdi;
    end
    if (select_ctrl) begin
      dr_shifted[3] = tdi;
    end
    if (select_bypass) begin
      dr_shifted[0] = tdi;
    end
  end

  // the result shows with done
  assign status = {fail_mask & {16{done}}, lost, busy, |fail_mask && done, done};

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_ctrl) begin
        dr_shift <= {30'd0, ctrl};
      end else if (select_status) begin
        dr_shift <= {12'd0, status};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // MBIST_CTRL, written on the rising edge that leaves Update-DR
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ctrl <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      ctrl <= '0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      ctrl <= dr_shift[1:0];
    end
  end

  // test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= state == SHIFT_IR ? ir_shift[0] : dr_shift[0];
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

  // The core's handshake and status cross on their own, and the TAP follows the core's view of its
  // reset through them: bist_run is high from the start of a run until the run has ended and the
  // request is seen low, and bist_refused while a request is held that rose before the core saw it
  // low after its reset. Each resets high, so that a request waits until the core shows all three low.
  feb_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_ack),
    .q     (ack_seen)
  );

  feb_sync #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_run),
    .q     (run_seen)
  );

  feb_sync #(
    .RESET_VALUE (1'b1)
  ) u_refused_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_refused),
    .q     (refused_seen)
  );

  // the request rises only with the handshake idle and stays up until the run is done or lost
  always_comb begin
    if (test_mode) begin
      bist_req_next = 1'b0;
    end else if (bist_req) begin
      bist_req_next = ctrl[0] || (busy && !lost);
    end else begin
      bist_req_next = ctrl[0] && !ack_seen && !run_seen && !refused_seen && !busy;
    end
  end

  assign run_start = bist_req_next && !bist_req;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
      bist_background <= 1'b0;
    end else begin
      bist_req <= bist_req_next;
      if (!bist_req) begin
        bist_background <= ctrl[1];
      end
    end
  end

  // Run status. The run is lost when the core refuses the request, or when its run flag or its
  // acknowledge falls before the result is confirmed; a core reset clears both at once. The
  // result is taken when the acknowledge is seen, and done rises three tck edges later if the
  // acknowledge is still seen, since a core reset just before the capture shows by then.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      lost <= 1'b0;
      result_taken <= 1'b0;
      started <= 1'b0;
      confirm <= '0;
      fail_mask <= '0;
    end else if (run_start) begin
      busy <= 1'b1;
      done <= 1'b0;
      lost <= 1'b0;
      result_taken <= 1'b0;
      started <= 1'b0;
      confirm <= '0;
      fail_mask <= '0;
    end else if (busy) begin
      if (!lost) begin
        if (run_seen) begin
          started <= 1'b1;
        end
        if (refused_seen || (started && !run_seen) || (result_taken && !ack_seen)) begin
          lost <= 1'b1;
        end else if (ack_seen && !result_taken) begin
          result_taken <= 1'b1;
          fail_mask <= bist_result;
        end else if (result_taken) begin
          confirm <= confirm + 2'd1;
          if (confirm == 2'd2) begin
            done <= 1'b1;
            busy <= 1'b0;
          end
        end
      end
      if (!bist_req) begin
        busy <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // tck edges since trst_n, so that no assertion compares with a value from before the reset
  logic a_edges;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      a_edges <= 1'b0;
    end else begin
      a_edges <= 1'b1;
    end
  end

  // handshake rules
  a_request_after_ack_low: assert property (@(posedge tck) disable iff (!trst_n)
    a_edges && $rose(bist_req) |-> !$past(ack_seen) && !$past(run_seen) && !$past(refused_seen));
  a_request_held: assert property (@(posedge tck) disable iff (!trst_n)
    a_edges && $fell(bist_req) |-> $past(!busy || lost || test_mode));
  a_background_stable: assert property (@(posedge tck) disable iff (!trst_n)
    a_edges && bist_req && $past(bist_req) |-> $stable(bist_background));
  a_done_not_lost: assert property (@(posedge tck) disable iff (!trst_n)
    !(done && lost));
  a_done_not_busy: assert property (@(posedge tck) disable iff (!trst_n)
    !(done && busy));
`endif

endmodule
