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
