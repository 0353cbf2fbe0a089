module feb_lane_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,

  // loaded window
  input  logic             window_full,
  input  logic [1:0]       window_kind,
  input  logic [4:0]       window_tag,
  input  logic [22:0]      window_timestamp,
  input  logic [8:0]       window_coarse,
  input  logic [2:0]       cand_max,

  // units
  output logic             transform_start,
  input  logic             search_ready,
  input  logic [3:0]       cand_valid,
  input  logic [3:0][8:0]  cand_bin,
  output logic             interp_start,
  output logic [1:0]       interp_select,
  input  logic             interp_done,
  output logic             fit_start,
  output logic             fit_granted,
  input  logic             fit_done,
  output logic             context_load,

  // claim port
  output logic             clm_req,
  output logic             clm_op,
  output logic [4:0]       clm_tag,
  output logic [1:0]       clm_kind,
  output logic [22:0]      clm_ts,
  output logic [8:0]       clm_bin,
  output logic [8:0]       clm_coarse,
  input  logic             clm_ack,
  input  logic             clm_grant,

  // result port
  output logic             est_valid,
  output logic [4:0]       est_tag,
  output logic [15:0]      est_cycles,
  input  logic             est_ack
);

  typedef enum logic [2:0] {
    IDLE,
    TRANSFORM,
    CLAIM,
    CLAIM_WAIT,
    INTERP,
    FIT,
    RESULT
  } state_t;

  state_t     state_q;
  logic       answer_wait_q;
  logic [2:0] cand_limit_q;
  logic [1:0] cand_index_q;
  logic       counting_q;
  logic [15:0] cycles_q;

  logic       begin_window;
  logic       answer;
  logic       offer;

  assign begin_window = state_q == IDLE && window_full;
  assign answer = answer_wait_q && clm_ack;
  assign context_load = answer && !clm_op;
  assign offer = cand_valid[cand_index_q] && {1'b0, cand_index_q} < cand_limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      answer_wait_q <= 1'b0;
      cand_limit_q <= 3'd4;
      cand_index_q <= '0;
      transform_start <= 1'b0;
      interp_start <= 1'b0;
      fit_start <= 1'b0;
      fit_granted <= 1'b0;
      clm_req <= 1'b0;
      clm_op <= 1'b0;
      est_valid <= 1'b0;
    end else if (clear) begin
      state_q <= IDLE;
      answer_wait_q <= 1'b0;
      transform_start <= 1'b0;
      interp_start <= 1'b0;
      fit_start <= 1'b0;
      clm_req <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      transform_start <= 1'b0;
      interp_start <= 1'b0;
      fit_start <= 1'b0;
      clm_req <= 1'b0;
      est_valid <= 1'b0;
      if (answer) begin
        answer_wait_q <= 1'b0;
      end
      case (state_q)
        IDLE: begin
          if (window_full) begin
            transform_start <= 1'b1;
            clm_req <= 1'b1;
            clm_op <= 1'b0;
            answer_wait_q <= 1'b1;
            cand_limit_q <= (cand_max == 3'd0 || cand_max > 3'd4) ? 3'd4 : cand_max;
            cand_index_q <= '0;
            state_q <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (search_ready && !answer_wait_q) begin
            state_q <= CLAIM;
          end
        end
        CLAIM: begin
          if (offer) begin
            clm_req <= 1'b1;
            clm_op <= 1'b1;
            answer_wait_q <= 1'b1;
            state_q <= CLAIM_WAIT;
          end else begin
            fit_start <= 1'b1;
            fit_granted <= 1'b0;
            state_q <= FIT;
          end
        end
        CLAIM_WAIT: begin
          if (answer && clm_grant) begin
            interp_start <= 1'b1;
            state_q <= INTERP;
          end else if (answer && cand_index_q == 2'd3) begin
            fit_start <= 1'b1;
            fit_granted <= 1'b0;
            state_q <= FIT;
          end else if (answer) begin
            cand_index_q <= cand_index_q + 2'd1;
            state_q <= CLAIM;
          end
        end
        INTERP: begin
          if (interp_done) begin
            fit_start <= 1'b1;
            fit_granted <= 1'b1;
            state_q <= FIT;
          end
        end
        FIT: begin
          if (fit_done) begin
            est_valid <= 1'b1;
            state_q <= RESULT;
          end
        end
        RESULT: begin
          if (est_ack) begin
            state_q <= IDLE;
          end
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  assign interp_select = cand_index_q;

  // header of the window in work, also the claim request fields
  logic header_enable;
  logic clk_header;

  // the reset opens the gate, so that a reset that starts low with no falling edge still clears
  // the registers behind it in simulation
  assign header_enable = !rst_n || begin_window || state_q == CLAIM;

  feb_clock_gate u_cg_header (
    .clk     (clk),
    .en      (header_enable),
    .scan_en (scan_en),
    .gclk    (clk_header)
  );

  always_ff @(posedge clk_header or negedge rst_n) begin
    if (!rst_n) begin
      clm_tag <= '0;
      clm_kind <= '0;
      clm_ts <= '0;
      clm_coarse <= '0;
      clm_bin <= '0;
    end else begin
      if (begin_window) begin
        clm_tag <= window_tag;
        clm_kind <= window_kind;
        clm_ts <= window_timestamp;
        clm_coarse <= window_coarse;
      end
      if (state_q == CLAIM && offer) begin
        clm_bin <= cand_bin[cand_index_q];
      end
    end
  end

  // cycles from the first window memory read to the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting_q <= 1'b0;
      cycles_q <= '0;
    end else if (clear) begin
      counting_q <= 1'b0;
    end else begin
      if (transform_start) begin
        counting_q <= 1'b1;
        cycles_q <= '0;
      end else if (counting_q && cycles_q != 16'hffff) begin
        cycles_q <= cycles_q + 16'd1;
      end
      if (state_q == FIT && fit_done) begin
        counting_q <= 1'b0;
      end
    end
  end

  // tag and cycle count of the result
  logic result_enable;
  logic clk_result;

  assign result_enable = !rst_n || (state_q == FIT && fit_done);

  feb_clock_gate u_cg_result (
    .clk     (clk),
    .en      (result_enable),
    .scan_en (scan_en),
    .gclk    (clk_result)
  );

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      est_tag <= '0;
      est_cycles <= '0;
    end else begin
      est_tag <= clm_tag;
      est_cycles <= (cycles_q == 16'hffff) ? cycles_q : cycles_q + 16'd1;
    end
  end

endmodule
