module feb_lane (
  input  logic         clk,
  input  logic         rst_n,

  // window in
  input  logic         win_valid,
  input  logic         win_first,
  input  logic [39:0]  win_data,
  output logic         win_credit,

  // context reads and claims
  output logic         clm_req,
  output logic         clm_op,
  output logic [4:0]   clm_tag,
  output logic [1:0]   clm_kind,
  output logic [22:0]  clm_ts,
  output logic [8:0]   clm_bin,
  output logic [8:0]   clm_coarse,
  input  logic         clm_ack,
  input  logic         clm_grant,
  input  logic [127:0] clm_ctx,

  // context and estimate out
  output logic         est_valid,
  output logic [4:0]   est_tag,
  output logic [127:0] est_ctx,
  output logic         est_final,
  output logic [127:0] est_result,
  output logic [15:0]  est_cycles,
  input  logic         est_ack,

  // settings
  input  logic [2:0]   cfg_cand_max,

  // memory bist
  input  logic         bist_mode,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [2:0]   bist_fail,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // input port registers
  logic         win_valid_q;
  logic         win_first_q;
  logic [38:0]  win_data_q;
  logic         clm_ack_q;
  logic         clm_grant_q;
  logic [124:0] clm_ctx_q;
  logic         est_ack_q;
  logic [2:0]   cfg_cand_max_q;
  logic         bist_mode_q;
  logic         bist_men_q;
  logic         bist_wen_q;
  logic         bist_ren_q;
  logic [8:0]   bist_addr_q;
  logic [1:0]   bist_pattern_q;
  logic         bist_check_q;
  logic         bist_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid_q <= 1'b0;
      win_first_q <= 1'b0;
      clm_ack_q <= 1'b0;
      clm_grant_q <= 1'b0;
      est_ack_q <= 1'b0;
      cfg_cand_max_q <= 3'd4;
      bist_mode_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      win_valid_q <= win_valid;
      win_first_q <= win_first;
      clm_ack_q <= clm_ack;
      clm_grant_q <= clm_grant;
      est_ack_q <= est_ack;
      cfg_cand_max_q <= cfg_cand_max;
      bist_mode_q <= bist_mode;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  logic hold;
  logic window_full;
  logic window_released;

  // The top sends a window only into a free window memory, so the beat register is clocked
  // only while the memory is free or is freed in this cycle. The header flag in bit 39 repeats
  // win_first.
  logic window_in_enable;
  logic clk_window_in;

  assign window_in_enable = !window_full || window_released;

  feb_clock_gate u_cg_window_in (
    .clk     (clk),
    .en      (window_in_enable),
    .scan_en (scan_en),
    .gclk    (clk_window_in)
  );

  always_ff @(posedge clk_window_in) begin
    win_data_q <= win_data[38:0];
  end

  // the context is read only in the cycle after the answer to a context read, so it is clocked
  // from that request to its answer; context bits 104:102 are always zero
  logic context_wait_q;
  logic context_enable;
  logic clk_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_wait_q <= 1'b0;
    end else if (hold) begin
      context_wait_q <= 1'b0;
    end else if (clm_req && !clm_op) begin
      context_wait_q <= 1'b1;
    end else if (clm_ack_q) begin
      context_wait_q <= 1'b0;
    end
  end

  assign context_enable = context_wait_q || (clm_req && !clm_op);

  feb_clock_gate u_cg_context (
    .clk     (clk),
    .en      (context_enable),
    .scan_en (scan_en),
    .gclk    (clk_context)
  );

  always_ff @(posedge clk_context) begin
    clm_ctx_q <= {clm_ctx[127:105], clm_ctx[101:0]};
  end

  // the bist address and pattern are used only while the function is stopped
  logic clk_bist_port;

  feb_clock_gate u_cg_bist_port (
    .clk     (clk),
    .en      (hold),
    .scan_en (scan_en),
    .gclk    (clk_bist_port)
  );

  always_ff @(posedge clk_bist_port) begin
    bist_addr_q <= bist_addr;
    bist_pattern_q <= bist_pattern;
  end

  // scan chains are stitched after synthesis
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, test_mode, win_data[39], clm_ctx[104:102]};
  assign scan_out = '0;

  // memory bist and function stop
  logic        mem_bist_en;
  logic        mem_bist_men;
  logic        mem_bist_wen;
  logic        mem_bist_ren;
  logic [8:0]  mem_bist_address;
  logic [31:0] mem_bist_din;
  logic [31:0] window_data_q;
  logic [31:0] bank0_data_q;
  logic [31:0] bank1_data_q;

  feb_lane_bist u_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .mode        (bist_mode_q),
    .men         (bist_men_q),
    .wen         (bist_wen_q),
    .ren         (bist_ren_q),
    .address     (bist_addr_q),
    .pattern     (bist_pattern_q),
    .check       (bist_check_q),
    .clear_fail  (bist_clear_q),
    .window_data (window_data_q),
    .bank0_data  (bank0_data_q),
    .bank1_data  (bank1_data_q),
    .hold        (hold),
    .mem_bist_en (mem_bist_en),
    .mem_men     (mem_bist_men),
    .mem_wen     (mem_bist_wen),
    .mem_ren     (mem_bist_ren),
    .mem_address (mem_bist_address),
    .mem_din     (mem_bist_din),
    .fail        (bist_fail)
  );

  // window load
  logic        window_men;
  logic        window_wen;
  logic        window_ren;
  logic [8:0]  window_address;
  logic [31:0] window_din;
  logic [31:0] window_dout;
  logic [1:0]  window_kind;
  logic [4:0]  window_tag;
  logic [22:0] window_timestamp;
  logic [8:0]  window_coarse;
  logic        window_read;
  logic [8:0]  window_read_address;

  feb_win_load u_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (hold),
    .beat_valid   (win_valid_q),
    .beat_first   (win_first_q),
    .beat_data    (win_data_q),
    .read         (window_read),
    .read_address (window_read_address),
    .released     (window_released),
    .mem_men      (window_men),
    .mem_wen      (window_wen),
    .mem_ren      (window_ren),
    .mem_address  (window_address),
    .mem_din      (window_din),
    .full         (window_full),
    .kind         (window_kind),
    .tag          (window_tag),
    .timestamp    (window_timestamp),
    .coarse       (window_coarse),
    .credit       (win_credit)
  );

  feb_sram_1p u_win_mem (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (window_men),
    .wen       (window_wen),
    .ren       (window_ren),
    .addr      (window_address),
    .din       (window_din),
    .dout      (window_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_address),
    .bist_din  (mem_bist_din)
  );

  // transform sequencer and working banks
  logic        transform_start;
  logic [9:0]  phase;
  logic        negate_sin;
  logic        source_window;
  logic        source_bank1;
  logic        round_wide;
  logic        a_capture;
  logic        a_advance;
  logic        dechirp_sum;
  logic [31:0] butterfly_a;
  logic [31:0] butterfly_b;
  logic        bank0_men;
  logic        bank0_wen;
  logic        bank0_ren;
  logic [8:0]  bank0_address;
  logic [31:0] bank0_din;
  logic [31:0] bank0_dout;
  logic        bank1_men;
  logic        bank1_wen;
  logic        bank1_ren;
  logic [8:0]  bank1_address;
  logic [31:0] bank1_din;
  logic [31:0] bank1_dout;
  logic        spectrum_valid;

  feb_fft_seq u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (hold),
    .start           (transform_start),
    .down_chirp      (clm_kind == 2'd2),
    .window_read     (window_read),
    .window_address  (window_read_address),
    .window_released (window_released),
    .phase           (phase),
    .negate_sin      (negate_sin),
    .source_window   (source_window),
    .source_bank1    (source_bank1),
    .round_wide      (round_wide),
    .a_capture       (a_capture),
    .a_advance       (a_advance),
    .dechirp_sum     (dechirp_sum),
    .butterfly_a     (butterfly_a),
    .butterfly_b     (butterfly_b),
    .bank0_men       (bank0_men),
    .bank0_wen       (bank0_wen),
    .bank0_ren       (bank0_ren),
    .bank0_address   (bank0_address),
    .bank0_din       (bank0_din),
    .bank1_men       (bank1_men),
    .bank1_wen       (bank1_wen),
    .bank1_ren       (bank1_ren),
    .bank1_address   (bank1_address),
    .bank1_din       (bank1_din),
    .spectrum_valid  (spectrum_valid)
  );

  feb_sram_1p u_bank0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (bank0_men),
    .wen       (bank0_wen),
    .ren       (bank0_ren),
    .addr      (bank0_address),
    .din       (bank0_din),
    .dout      (bank0_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_address),
    .bist_din  (mem_bist_din)
  );

  feb_sram_1p u_bank1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (bank1_men),
    .wen       (bank1_wen),
    .ren       (bank1_ren),
    .addr      (bank1_address),
    .din       (bank1_din),
    .dout      (bank1_dout),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_address),
    .bist_din  (mem_bist_din)
  );

  // read data flops at the memory pins; a memory output changes only in the cycle after a read,
  // by either port, so each flop is clocked only then
  logic bist_read;
  logic window_read_q;
  logic bank0_read_q;
  logic bank1_read_q;

  assign bist_read = mem_bist_men && mem_bist_ren;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read_q <= 1'b0;
      bank0_read_q <= 1'b0;
      bank1_read_q <= 1'b0;
    end else begin
      window_read_q <= (window_men && window_ren) || bist_read;
      bank0_read_q <= (bank0_men && bank0_ren) || bist_read;
      bank1_read_q <= (bank1_men && bank1_ren) || bist_read;
    end
  end

  logic clk_window_data;
  logic clk_bank0_data;
  logic clk_bank1_data;

  feb_clock_gate u_cg_window_data (
    .clk     (clk),
    .en      (window_read_q),
    .scan_en (scan_en),
    .gclk    (clk_window_data)
  );

  feb_clock_gate u_cg_bank0_data (
    .clk     (clk),
    .en      (bank0_read_q),
    .scan_en (scan_en),
    .gclk    (clk_bank0_data)
  );

  feb_clock_gate u_cg_bank1_data (
    .clk     (clk),
    .en      (bank1_read_q),
    .scan_en (scan_en),
    .gclk    (clk_bank1_data)
  );

  always_ff @(posedge clk_window_data) begin
    window_data_q <= window_dout;
  end

  always_ff @(posedge clk_bank0_data) begin
    bank0_data_q <= bank0_dout;
  end

  always_ff @(posedge clk_bank1_data) begin
    bank1_data_q <= bank1_dout;
  end

  // The chirp generator and the multiplier are clocked from the start of a transform until the
  // peak search has its candidates, after the last product has been written back.
  logic        search_ready;
  logic        datapath_enable;
  logic        clk_datapath;

  assign datapath_enable = transform_start || !search_ready;

  feb_clock_gate u_cg_datapath (
    .clk     (clk),
    .en      (datapath_enable),
    .scan_en (scan_en),
    .gclk    (clk_datapath)
  );

  // chirp and twiddle
  logic [15:0] cos_value;
  logic [15:0] sin_value;

  feb_chirp_gen u_chirp (
    .clk        (clk_datapath),
    .phase      (phase),
    .negate_sin (negate_sin),
    .cos_value  (cos_value),
    .sin_value  (sin_value)
  );

  // complex multiplier shared by the dechirp and the butterfly
  logic [31:0] multiplicand;
  logic [17:0] product_re;
  logic [17:0] product_im;

  assign multiplicand = source_window ? window_data_q : (source_bank1 ? bank1_data_q : bank0_data_q);

  feb_cmul u_cmul (
    .clk        (clk_datapath),
    .x_re       (multiplicand[31:16]),
    .x_im       (multiplicand[15:0]),
    .w_re       (cos_value),
    .w_im       (sin_value),
    .round_wide (round_wide),
    .y_re       (product_re),
    .y_im       (product_im)
  );

  feb_butterfly u_butterfly (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_capture  (a_capture),
    .a_advance  (a_advance),
    .read_bank1 (source_bank1),
    .bank0_data (bank0_data_q),
    .bank1_data (bank1_data_q),
    .dechirp    (dechirp_sum),
    .t_re       (product_re),
    .t_im       (product_im),
    .out_a      (butterfly_a),
    .out_b      (butterfly_b)
  );

  // peak search on the stage 8 write stream
  logic [3:0]       cand_valid;
  logic [3:0][8:0]  cand_bin;
  logic [3:0][16:0] cand_left;
  logic [3:0][16:0] cand_centre;
  logic [3:0][16:0] cand_right;

  feb_peak_search u_search (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (hold || transform_start),
    .in_valid    (spectrum_valid),
    .in_bin      (bank1_address),
    .in_data     (bank1_din),
    .ready       (search_ready),
    .cand_valid  (cand_valid),
    .cand_bin    (cand_bin),
    .cand_left   (cand_left),
    .cand_centre (cand_centre),
    .cand_right  (cand_right)
  );

  // interpolation
  logic        interp_start;
  logic [1:0]  interp_select;
  logic        interp_done;
  logic [14:0] fine;

  feb_interp u_interp (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (hold),
    .start   (interp_start),
    .bin     (cand_bin[interp_select]),
    .left    (cand_left[interp_select]),
    .centre  (cand_centre[interp_select]),
    .right   (cand_right[interp_select]),
    .done    (interp_done),
    .fine    (fine)
  );

  // fit and context
  logic fit_start;
  logic fit_granted;
  logic fit_done;
  logic context_load;

  feb_fit u_fit (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (hold),
    .context_load (context_load),
    .context_in   (clm_ctx_q),
    .start        (fit_start),
    .granted      (fit_granted),
    .fine         (fine),
    .kind         (clm_kind),
    .tag          (clm_tag),
    .timestamp    (clm_ts),
    .done         (fit_done),
    .est_ctx      (est_ctx),
    .est_final    (est_final),
    .est_result   (est_result)
  );

  // sequence of a window
  feb_lane_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (hold),
    .window_full      (window_full),
    .window_kind      (window_kind),
    .window_tag       (window_tag),
    .window_timestamp (window_timestamp),
    .window_coarse    (window_coarse),
    .cand_max         (cfg_cand_max_q),
    .transform_start  (transform_start),
    .search_ready     (search_ready),
    .cand_valid       (cand_valid),
    .cand_bin         (cand_bin),
    .interp_start     (interp_start),
    .interp_select    (interp_select),
    .interp_done      (interp_done),
    .fit_start        (fit_start),
    .fit_granted      (fit_granted),
    .fit_done         (fit_done),
    .context_load     (context_load),
    .clm_req          (clm_req),
    .clm_op           (clm_op),
    .clm_tag          (clm_tag),
    .clm_kind         (clm_kind),
    .clm_ts           (clm_ts),
    .clm_bin          (clm_bin),
    .clm_coarse       (clm_coarse),
    .clm_ack          (clm_ack_q),
    .clm_grant        (clm_grant_q),
    .est_valid        (est_valid),
    .est_tag          (est_tag),
    .est_cycles       (est_cycles),
    .est_ack          (est_ack_q)
  );

  // no access in the cycle on either side of a change of a memory's bist enable
  logic window_access;
  logic bank0_access;
  logic bank1_access;

  assign window_access = window_men || mem_bist_men;
  assign bank0_access = bank0_men || mem_bist_men;
  assign bank1_access = bank1_men || mem_bist_men;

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

  a_window_bist_switch: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd1 && $changed(mem_bist_en) |-> !window_access && !$past(window_access));
  a_bank0_bist_switch: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd1 && $changed(mem_bist_en) |-> !bank0_access && !$past(bank0_access));
  a_bank1_bist_switch: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd1 && $changed(mem_bist_en) |-> !bank1_access && !$past(bank1_access));
`endif

  // assertion state of the claim and result handshakes at the pins
  logic       claim_open_q;
  logic [2:0] claim_age_q;
  logic       result_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_open_q <= 1'b0;
      claim_age_q <= '0;
      result_open_q <= 1'b0;
    end else if (hold) begin
      claim_open_q <= 1'b0;
      result_open_q <= 1'b0;
    end else begin
      if (clm_req) begin
        claim_open_q <= 1'b1;
        claim_age_q <= 3'd1;
      end else if (clm_ack) begin
        claim_open_q <= 1'b0;
      end else if (claim_open_q && claim_age_q != 3'd7) begin
        claim_age_q <= claim_age_q + 3'd1;
      end
      if (est_valid) begin
        result_open_q <= 1'b1;
      end else if (est_ack) begin
        result_open_q <= 1'b0;
      end
    end
  end

  a_claim_single: assert property (@(posedge clk) disable iff (!rst_n || hold)
    clm_req |-> !claim_open_q);
  a_result_single: assert property (@(posedge clk) disable iff (!rst_n || hold)
    est_valid |-> !result_open_q);

  // contention between lanes can delay an answer, so its six-cycle bound is covered, not asserted
  c_claim_answer: cover property (@(posedge clk) disable iff (!rst_n || hold)
    clm_ack && claim_open_q && claim_age_q <= 3'd6);

  // the top sends a window only into a free window memory
  a_window_free: assert property (@(posedge clk) disable iff (!rst_n || hold)
    win_valid_q |-> !window_full);

endmodule
