bind feb_win_load feb_win_load_check u_load_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .clear      (clear),
  .beat_valid (beat_valid),
  .beat_first (beat_first),
  .loading_q  (loading_q)
);

// est_ack is the lane's input, reached upward from the fit
bind feb_fit feb_fit_check u_fit_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .clear          (clear),
  .context_load   (context_load),
  .final_finish   (state_q == FINISH && est_final),
  .down_reference (state_q == REFERENCE && fit_down_q),
  .down_mask_q    (down_mask_q),
  .down_first_q   (down_first_q),
  .head_in        ({tag, estimate_valid, up_mask_q, down_mask_q, ts0_q}),
  .head_q         (head_q),
  .result_ack     (feb_lane.est_ack)
);

bind feb_lane feb_lane_gate_check u_gate_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .hold             (hold),
  .transform_start  (transform_start),
  .search_ready     (search_ready),
  .datapath_gate    (u_cg_datapath.en),
  .clm_req          (clm_req),
  .clm_op           (clm_op),
  .clm_ack          (clm_ack),
  .context_gate     (u_cg_context.en),
  .window_men       (u_win_mem.men),
  .window_wen       (u_win_mem.wen),
  .window_ren       (u_win_mem.ren),
  .window_bist_en   (u_win_mem.bist_en),
  .window_bist_men  (u_win_mem.bist_men),
  .window_bist_ren  (u_win_mem.bist_ren),
  .window_data_gate (u_cg_window_data.en)
);

bind feb_fft_seq feb_seq_check u_seq_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .clear     (clear),
  .tag_valid (tag_valid_q),
  .tag_b     (tag_b_q),
  .b_pending (b_pending_q)
);

bind feb_peak_search feb_search_check u_search_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .clear       (clear),
  .stage_valid ({|cand_valid, peak_valid_q, mag_valid_q, abs_valid_q})
);

bind feb_interp feb_interp_check u_interp_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .clear  (clear),
  .start  (start),
  .busy_q (busy_q),
  .done   (done)
);

// the sequencer's write strobes are reached upward from the butterfly
bind feb_butterfly feb_butterfly_check u_butterfly_check (
  .clk     (clk),
  .rst_n   (feb_lane.rst_n),
  .write_a (feb_lane.u_seq.write_a),
  .write_b (feb_lane.u_seq.b_enable),
  .sum_re  (sum_re),
  .sum_im  (sum_im),
  .diff_re (diff_re),
  .diff_im (diff_im)
);
