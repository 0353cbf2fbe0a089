module feb_claim_table #(
  parameter int CLAIM_ENTRIES = 13
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     func_stop,
  input  logic                     func_clear,
  input  logic [3:0]               cfg_claim_tol,
  input  logic [3:0]               cfg_track_tol,
  // ring writer
  output logic [CLAIM_ENTRIES-1:0] entry_free,
  output logic [CLAIM_ENTRIES-1:0] entry_active,
  input  logic                     hdr_start,
  input  logic                     hdr_window,
  input  logic                     hdr_release,
  input  logic [4:0]               hdr_tag,
  input  logic [22:0]              hdr_ts,
  input  logic                     short_drop,
  input  logic [4:0]               short_tag,
  // lane claims and context reads
  input  logic [3:0]               clm_req,
  input  logic [3:0]               clm_op,
  input  logic [3:0][4:0]          clm_tag,
  input  logic [3:0][1:0]          clm_kind,
  input  logic [3:0][22:0]         clm_ts,
  input  logic [3:0][8:0]          clm_bin,
  input  logic [3:0][8:0]          clm_coarse,
  output logic [3:0]               clm_ack,
  output logic [3:0]               clm_grant,
  output logic [3:0][127:0]        clm_ctx,
  // lane returns
  input  logic [3:0]               est_valid,
  input  logic [3:0][4:0]          est_tag,
  input  logic [3:0][127:0]        est_ctx,
  input  logic [3:0]               est_final,
  input  logic [3:0][127:0]        est_result,
  input  logic [3:0][15:0]         est_cycles,
  output logic [3:0]               est_ack,
  // result packer
  input  logic                     push_room,
  output logic                     push_valid,
  output logic [102:0]             push_estimate,
  // counters
  output logic [5:0]               free_entries,
  output logic                     evt_window,
  output logic [15:0]              evt_window_cycles
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] PENDING = 2'd2;
  localparam logic [1:0] KIND_DOWN = 2'd2;
  localparam logic [22:0] UP_START = 23'd0;
  localparam logic [22:0] UP_LENGTH = 23'd4096;
  localparam logic [22:0] DOWN_START = 23'd4096;
  localparam logic [22:0] DOWN_LENGTH = 23'd1024;
  localparam logic [22:0] OVERLAP_LEAD = 23'd511;

  // cdist(x, y) <= tolerance, given diff = (x - y) mod 512
  function automatic logic near(input logic [8:0] diff, input logic [3:0] tolerance);
    logic [8:0] negated;
    negated = 9'd0 - diff;
    return (diff <= 9'(tolerance)) || (negated <= 9'(tolerance));
  endfunction

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] lane;
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      lane = last + 2'(step);
      if (request[lane] && grant == '0) begin
        grant[lane] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (onehot[lane]) begin
        index = 2'(lane);
      end
    end
    return index;
  endfunction

  // entries; the fields that each entry loads under a clock gate of its own are packed vectors,
  // so that they read as registers and not as a memory written under one clock per entry
  logic [1:0]   state_q      [CLAIM_ENTRIES];
  logic [2:0]   count_q      [CLAIM_ENTRIES];
  logic [CLAIM_ENTRIES-1:0][22:0]  ts0_q;
  logic [CLAIM_ENTRIES-1:0][101:0] context_q;
  logic [CLAIM_ENTRIES-1:0] up_valid_q;
  logic [CLAIM_ENTRIES-1:0][8:0]   up_key_q;
  logic [CLAIM_ENTRIES-1:0] down_valid_q;
  logic [CLAIM_ENTRIES-1:0][8:0]   down_key_q;

  always_comb begin
    for (int entry = 0; entry < CLAIM_ENTRIES; entry++) begin
      entry_free[entry] = state_q[entry] == FREE;
      entry_active[entry] = state_q[entry] == ACTIVE;
    end
  end

  // lane-facing request registers, held until served
  logic [3:0]       pend_q;
  logic [3:0]       pend_op_q;
  logic [3:0][4:0]  pend_tag_q;
  logic [3:0]       pend_down_q;
  logic [3:0][22:0] pend_ts_q;
  logic [3:0][8:0]  pend_bin_q;
  logic [3:0][8:0]  pend_coarse_q;
  logic [3:0]       est_pend_q;
  logic [3:0]       eligible;
  logic [3:0]       pick;
  logic             pick_any;
  logic [1:0]       pick_lane;
  logic [1:0]       claim_last_q;

  // a context read waits while its own lane's return is not yet written
  assign eligible = pend_q & (pend_op_q | ~est_pend_q);
  assign pick = func_stop ? 4'd0 : round_robin(eligible, claim_last_q);
  assign pick_any = |eligible & ~func_stop;
  assign pick_lane = encode(pick);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_q <= '0;
      claim_last_q <= '0;
    end else if (func_stop || func_clear) begin
      pend_q <= '0;
      claim_last_q <= '0;
    end else begin
      pend_q <= (pend_q & ~pick) | clm_req;
      if (pick_any) begin
        claim_last_q <= pick_lane;
      end
    end
  end

  // request fields, clocked only when their lane asks
  for (genvar lane = 0; lane < 4; lane++) begin : g_request
    logic clk_request;

    feb_clock_gate u_cg_request (
      .clk     (clk),
      .en      (clm_req[lane]),
      .scan_en (scan_en),
      .gclk    (clk_request)
    );

    always_ff @(posedge clk_request) begin
      pend_op_q[lane] <= clm_op[lane];
      pend_tag_q[lane] <= clm_tag[lane];
      pend_down_q[lane] <= clm_kind[lane] == KIND_DOWN;
      pend_ts_q[lane] <= clm_ts[lane];
      pend_bin_q[lane] <= clm_bin[lane];
      pend_coarse_q[lane] <= clm_coarse[lane];
    end
  end

  // selected request; the key folds the window timestamp into the bin
  logic        pick_down;
  logic [22:0] pick_ts;
  logic [8:0]  pick_bin;
  logic [8:0]  pick_key;

  assign pick_down = pend_down_q[pick_lane];
  assign pick_ts = pend_ts_q[pick_lane];
  assign pick_bin = pend_bin_q[pick_lane];
  assign pick_key = pick_down ? pick_bin + pick_ts[8:0] : pick_bin - pick_ts[8:0];

  // the window overlaps a section when -512 < t - start < length; an entry started in this cycle
  // has no claims in the next, so its stale ts0 here does no harm
  logic [22:0]              section_start;
  logic [22:0]              section_span;
  logic [22:0]              offset [CLAIM_ENTRIES];
  logic [CLAIM_ENTRIES-1:0] overlap;

  assign section_start = pick_down ? DOWN_START : UP_START;
  assign section_span = (pick_down ? DOWN_LENGTH : UP_LENGTH) + OVERLAP_LEAD;

  always_comb begin
    for (int entry = 0; entry < CLAIM_ENTRIES; entry++) begin
      offset[entry] = pick_ts - ts0_q[entry] - section_start + OVERLAP_LEAD;
      overlap[entry] = offset[entry] < section_span;
    end
  end

  logic                     sel_valid_q;
  logic [1:0]               sel_lane_q;
  logic                     sel_op_q;
  logic [4:0]               sel_tag_q;
  logic                     sel_down_q;
  logic [CLAIM_ENTRIES-1:0] sel_overlap_q;
  logic [8:0]               sel_key_q;
  logic                     sel_coarse_ok_q;
  logic [3:0]               sel_claim_tol_q;
  logic [3:0]               sel_track_tol_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid_q <= 1'b0;
    end else if (func_stop || func_clear) begin
      sel_valid_q <= 1'b0;
    end else begin
      sel_valid_q <= pick_any;
    end
  end

  logic clk_select;

  feb_clock_gate u_cg_select (
    .clk     (clk),
    .en      (pick_any),
    .scan_en (scan_en),
    .gclk    (clk_select)
  );

  always_ff @(posedge clk_select) begin
    sel_lane_q <= pick_lane;
    sel_op_q <= pend_op_q[pick_lane];
    sel_tag_q <= pend_tag_q[pick_lane];
    sel_down_q <= pick_down;
    sel_overlap_q <= overlap;
    sel_key_q <= pick_key;
    sel_coarse_ok_q <= near(pick_bin - pend_coarse_q[pick_lane], cfg_track_tol);
    sel_claim_tol_q <= cfg_claim_tol;
    sel_track_tol_q <= cfg_track_tol;
  end

  // compare against every entry in one cycle
  logic [CLAIM_ENTRIES-1:0] conflict;
  logic                     own_valid;
  logic [8:0]               own_key;
  logic [22:0]              own_ts0;
  logic [101:0]             own_context;
  logic [1:0]               own_state;
  logic                     track_ok;
  logic                     grant;
  logic                     claim_write;
  logic                     held [CLAIM_ENTRIES];
  logic [8:0]               key [CLAIM_ENTRIES];

  always_comb begin
    for (int entry = 0; entry < CLAIM_ENTRIES; entry++) begin
      held[entry] = sel_down_q ? down_valid_q[entry] : up_valid_q[entry];
      key[entry] = sel_down_q ? down_key_q[entry] : up_key_q[entry];
      conflict[entry] = 5'(entry) != sel_tag_q
                        && state_q[entry] != FREE
                        && held[entry]
                        && sel_overlap_q[entry]
                        && near(sel_key_q - key[entry], sel_claim_tol_q);
    end
  end

  always_comb begin
    own_valid = 1'b0;
    own_key = '0;
    own_ts0 = '0;
    own_context = '0;
    own_state = FREE;
    for (int entry = 0; entry < CLAIM_ENTRIES; entry++) begin
      if (5'(entry) == sel_tag_q) begin
        own_valid = held[entry];
        own_key = key[entry];
        own_ts0 = ts0_q[entry];
        own_context = context_q[entry];
        own_state = state_q[entry];
      end
    end
  end

  assign track_ok = own_valid ? near(sel_key_q - own_key, sel_track_tol_q) : sel_coarse_ok_q;

  assign grant = sel_op_q & track_ok & ~|conflict;
  assign claim_write = sel_valid_q & grant;

  // answer, then the lane-facing registers
  logic         ans_valid_q;
  logic [1:0]   ans_lane_q;
  logic         ans_op_q;
  logic         ans_grant_q;
  logic [127:0] ans_ctx_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ans_valid_q <= 1'b0;
    end else if (func_stop || func_clear) begin
      ans_valid_q <= 1'b0;
    end else begin
      ans_valid_q <= sel_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid_q) begin
      ans_lane_q <= sel_lane_q;
      ans_op_q <= sel_op_q;
      ans_grant_q <= grant;
    end
  end

  // the context answer is clocked only for a context read
  logic clk_answer;

  feb_clock_gate u_cg_answer (
    .clk     (clk),
    .en      (sel_valid_q & ~sel_op_q),
    .scan_en (scan_en),
    .gclk    (clk_answer)
  );

  always_ff @(posedge clk_answer) begin
    ans_ctx_q <= {own_ts0, 3'd0, own_context};
  end

  // the grant and context registers drive all four lanes; only the acknowledged lane takes them
  logic         grant_out_q;
  logic [127:0] ctx_out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clm_ack <= '0;
      grant_out_q <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        clm_ack[lane] <= ans_valid_q && ans_lane_q == 2'(lane) && !func_stop && !func_clear;
      end
      if (ans_valid_q) begin
        grant_out_q <= ans_grant_q;
      end
    end
  end

  logic clk_context_out;

  feb_clock_gate u_cg_context_out (
    .clk     (clk),
    .en      (ans_valid_q & ~ans_op_q),
    .scan_en (scan_en),
    .gclk    (clk_context_out)
  );

  always_ff @(posedge clk_context_out) begin
    ctx_out_q <= ans_ctx_q;
  end

  assign clm_grant = {4{grant_out_q}};
  assign clm_ctx = {4{ctx_out_q}};

  // lane returns; the lane holds its return fields from est_valid until it sees est_ack, so one
  // register stage takes the served lane's fields, and the write follows a cycle later
  logic [1:0]   est_last_q;
  logic [3:0]   serve;
  logic         serve_any;
  logic [1:0]   serve_lane;
  logic         ret_valid_q;
  logic [1:0]   ret_lane_q;
  logic [4:0]   ret_tag_q;
  logic [101:0] ret_ctx_q;
  logic         ret_final_q;
  logic [102:0] ret_result_q;
  logic [15:0]  ret_cycles_q;

  logic [3:0] servable;

  assign servable = est_pend_q & (~est_final | {4{push_room}});
  assign serve = func_stop ? 4'd0 : round_robin(servable, est_last_q);
  assign serve_any = |servable & ~func_stop;
  assign serve_lane = encode(serve);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_pend_q <= '0;
      est_last_q <= '0;
      ret_valid_q <= 1'b0;
      ret_final_q <= 1'b0;
      est_ack <= '0;
      evt_window <= 1'b0;
    end else if (func_stop || func_clear) begin
      est_pend_q <= '0;
      est_last_q <= '0;
      ret_valid_q <= 1'b0;
      ret_final_q <= 1'b0;
      est_ack <= '0;
      evt_window <= 1'b0;
    end else begin
      est_pend_q <= (est_pend_q & ~serve) | est_valid;
      if (serve_any) begin
        est_last_q <= serve_lane;
      end
      ret_valid_q <= serve_any;
      ret_final_q <= serve_any && est_final[serve_lane];
      for (int lane = 0; lane < 4; lane++) begin
        est_ack[lane] <= ret_valid_q && ret_lane_q == 2'(lane);
      end
      evt_window <= ret_valid_q;
    end
  end

  // context bits 127:102 and the zero result fields are not kept
  logic clk_return;
  logic clk_window_cycles;

  feb_clock_gate u_cg_return (
    .clk     (clk),
    .en      (serve_any),
    .scan_en (scan_en),
    .gclk    (clk_return)
  );

  always_ff @(posedge clk_return) begin
    ret_lane_q <= serve_lane;
    ret_tag_q <= est_tag[serve_lane];
    ret_ctx_q <= est_ctx[serve_lane][101:0];
    ret_result_q <= {est_result[serve_lane][127:80], est_result[serve_lane][63:25], est_result[serve_lane][15:0]};
    ret_cycles_q <= est_cycles[serve_lane];
  end

  feb_clock_gate u_cg_window_cycles (
    .clk     (clk),
    .en      (ret_valid_q),
    .scan_en (scan_en),
    .gclk    (clk_window_cycles)
  );

  always_ff @(posedge clk_window_cycles) begin
    evt_window_cycles <= ret_cycles_q;
  end

  assign push_valid = ret_final_q;
  assign push_estimate = ret_result_q;

  // expiry sweep: every entry's claims are compared with the newest header in every cycle, since
  // headers may advance the timestamp by almost 2^21 each, back to back; no such step passes over
  // the clearing range, which is 6 x 2^20 wide
  logic [22:0] newest_q;
  logic [CLAIM_ENTRIES-1:0] up_expired;
  logic [CLAIM_ENTRIES-1:0] down_expired;

  // a section is over for good once it ended at least 2^20 samples before the newest header; an
  // age of 7 x 2^20 or more (modulo 2^23) is a section that ends within 2^20 samples ahead
  always_comb begin
    for (int entry = 0; entry < CLAIM_ENTRIES; entry++) begin
      logic [22:0] up_age;
      logic [22:0] down_age;
      up_age = newest_q - ts0_q[entry] - (UP_START + UP_LENGTH);
      down_age = newest_q - ts0_q[entry] - (DOWN_START + DOWN_LENGTH);
      up_expired[entry] = up_age[22:20] != 3'd0 && up_age[22:20] != 3'd7;
      down_expired[entry] = down_age[22:20] != 3'd0 && down_age[22:20] != 3'd7;
    end
  end

  logic clk_newest;

  // open in reset too, since simulation applies an asynchronous reset only at an edge
  feb_clock_gate u_cg_newest (
    .clk     (clk),
    .en      (hdr_start | hdr_window | hdr_release | ~rst_n),
    .scan_en (scan_en),
    .gclk    (clk_newest)
  );

  always_ff @(posedge clk_newest or negedge rst_n) begin
    if (!rst_n) begin
      newest_q <= '0;
    end else begin
      newest_q <= hdr_ts;
    end
  end

  // entry updates
  logic [CLAIM_ENTRIES-1:0] started;
  logic [CLAIM_ENTRIES-1:0] released;
  logic [CLAIM_ENTRIES-1:0] opened;
  logic [CLAIM_ENTRIES-1:0] returned;
  logic [CLAIM_ENTRIES-1:0] dropped;
  logic [CLAIM_ENTRIES-1:0] claimed;

  always_comb begin
    for (int entry = 0; entry < CLAIM_ENTRIES; entry++) begin
      started[entry] = hdr_start && hdr_tag == 5'(entry);
      released[entry] = hdr_release && hdr_tag == 5'(entry);
      opened[entry] = (hdr_start || hdr_window) && hdr_tag == 5'(entry);
      returned[entry] = ret_valid_q && ret_tag_q == 5'(entry);
      dropped[entry] = short_drop && short_tag == 5'(entry);
      claimed[entry] = claim_write && sel_tag_q == 5'(entry);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < CLAIM_ENTRIES; entry++) begin
        state_q[entry] <= FREE;
        count_q[entry] <= '0;
        up_valid_q[entry] <= 1'b0;
        down_valid_q[entry] <= 1'b0;
      end
    end else if (func_clear) begin
      for (int entry = 0; entry < CLAIM_ENTRIES; entry++) begin
        state_q[entry] <= FREE;
        count_q[entry] <= '0;
        up_valid_q[entry] <= 1'b0;
        down_valid_q[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < CLAIM_ENTRIES; entry++) begin
        if (started[entry]) begin
          state_q[entry] <= ACTIVE;
        end else if (released[entry]) begin
          state_q[entry] <= PENDING;
        end else if (state_q[entry] == PENDING && count_q[entry] == 3'd0) begin
          state_q[entry] <= FREE;
        end

        count_q[entry] <= count_q[entry] + 3'(opened[entry]) - 3'(returned[entry]) - 3'(dropped[entry]);

        if (started[entry]) begin
          up_valid_q[entry] <= 1'b0;
        end else if (claimed[entry] && !sel_down_q) begin
          up_valid_q[entry] <= 1'b1;
        end else if (up_expired[entry]) begin
          up_valid_q[entry] <= 1'b0;
        end

        if (started[entry]) begin
          down_valid_q[entry] <= 1'b0;
        end else if (claimed[entry] && sel_down_q) begin
          down_valid_q[entry] <= 1'b1;
        end else if (down_expired[entry]) begin
          down_valid_q[entry] <= 1'b0;
        end
      end
    end
  end

  // entry fields, each with its own gate
  // the key gate opens for every claim on the entry, because the grant's compare chain is too deep
  // to drive a gate enable in the same cycle
  for (genvar entry = 0; entry < CLAIM_ENTRIES; entry++) begin : g_fields
    logic clk_ts0;
    logic clk_context;
    logic clk_keys;
    logic key_load;

    feb_clock_gate u_cg_ts0 (
      .clk     (clk),
      .en      (started[entry]),
      .scan_en (scan_en),
      .gclk    (clk_ts0)
    );

    always_ff @(posedge clk_ts0) begin
      ts0_q[entry] <= hdr_ts;
    end

    feb_clock_gate u_cg_context (
      .clk     (clk),
      .en      (started[entry] | returned[entry]),
      .scan_en (scan_en),
      .gclk    (clk_context)
    );

    always_ff @(posedge clk_context) begin
      if (started[entry]) begin
        context_q[entry] <= '0;
      end else begin
        context_q[entry] <= ret_ctx_q;
      end
    end

    assign key_load = sel_valid_q && sel_op_q && sel_tag_q == 5'(entry);

    feb_clock_gate u_cg_keys (
      .clk     (clk),
      .en      (key_load),
      .scan_en (scan_en),
      .gclk    (clk_keys)
    );

    always_ff @(posedge clk_keys) begin
      if (claimed[entry]) begin
        if (sel_down_q) begin
          down_key_q[entry] <= sel_key_q;
        end else begin
          up_key_q[entry] <= sel_key_q;
        end
      end
    end
  end

  // free entries for the register port
  logic [5:0] free_count;

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < CLAIM_ENTRIES; entry++) begin
      free_count = free_count + 6'(entry_free[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_entries <= '0;
    end else begin
      free_entries <= free_count;
    end
  end

  // checks
  logic [1:0] return_state;
  logic [2:0] return_count;

  always_comb begin
    return_state = FREE;
    return_count = '0;
    for (int entry = 0; entry < CLAIM_ENTRIES; entry++) begin
      if (5'(entry) == ret_tag_q) begin
        return_state = state_q[entry];
        return_count = count_q[entry];
      end
    end
  end

  entries_in_range : assert property (@(posedge clk) CLAIM_ENTRIES >= 8 && CLAIM_ENTRIES <= 32);

  // no return, estimate or context answer for a freed entry
  return_live : assert property (@(posedge clk) disable iff (!rst_n || func_stop || func_clear)
    ret_valid_q |-> return_state != FREE && return_count != 3'd0);

  request_live : assert property (@(posedge clk) disable iff (!rst_n || func_stop || func_clear)
    sel_valid_q |-> own_state != FREE);

  for (genvar entry = 0; entry < CLAIM_ENTRIES; entry++) begin : g_entry
    count_bounded : assert property (@(posedge clk) disable iff (!rst_n)
      count_q[entry] != 3'd7);
  end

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

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic others;

    assign others = |(pend_q & ~(4'd1 << lane));

    // a lone request is answered four cycles after it leaves the lane's pin register, and the lane's
    // own input register brings that to six
    claim_latency : assert property (@(posedge clk) disable iff (!rst_n || func_stop || func_clear)
      a_edges >= 3'd4 && $past(clm_req[lane], 4) && $past(!others && (pend_op_q[lane] || !est_pend_q[lane]), 3)
        && !$past(func_stop, 1) && !$past(func_stop, 2) && !$past(func_stop, 3) && !$past(func_stop, 4)
        |-> clm_ack[lane] || $past(clm_ack[lane], 1) || $past(clm_ack[lane], 2) || $past(clm_ack[lane], 3));

    // with every lane asking, round robin adds at most three cycles
    claim_latency_shared : assert property (@(posedge clk) disable iff (!rst_n || func_stop || func_clear)
      a_edges >= 3'd7 && $past(clm_req[lane] && clm_op[lane], 7)
        && !$past(func_stop, 1) && !$past(func_stop, 2) && !$past(func_stop, 3) && !$past(func_stop, 4)
        && !$past(func_stop, 5) && !$past(func_stop, 6) && !$past(func_stop, 7)
        |-> clm_ack[lane] || $past(clm_ack[lane], 1) || $past(clm_ack[lane], 2) || $past(clm_ack[lane], 3)
          || $past(clm_ack[lane], 4) || $past(clm_ack[lane], 5) || $past(clm_ack[lane], 6));

    one_request : assert property (@(posedge clk) disable iff (!rst_n)
      clm_req[lane] |-> !pend_q[lane]);

    one_return : assert property (@(posedge clk) disable iff (!rst_n)
      est_valid[lane] |-> !est_pend_q[lane]);

    return_held : assert property (@(posedge clk) disable iff (!rst_n || func_stop || func_clear)
      a_edges >= 3'd1 && est_pend_q[lane] |-> $stable(est_tag[lane]) && $stable(est_ctx[lane]) && $stable(est_final[lane])
        && $stable(est_result[lane]) && $stable(est_cycles[lane]));
  end
`endif

endmodule
