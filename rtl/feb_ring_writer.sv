module feb_ring_writer #(
  parameter int CLAIM_ENTRIES = 13
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     func_stop,
  input  logic                     func_clear,
  // sample stream
  input  logic                     s_valid,
  output logic                     s_ready,
  input  logic [39:0]              s_data,
  // ring
  input  logic [3:0]               slot_free,
  output logic                     alloc_valid,
  output logic [1:0]               alloc_slot,
  output logic [38:0]              alloc_header,
  output logic                     wr_valid,
  output logic [1:0]               wr_slot,
  output logic [8:0]               wr_addr,
  output logic [31:0]              wr_data,
  output logic                     complete_valid,
  output logic [1:0]               complete_slot,
  output logic                     drop_valid,
  output logic [1:0]               drop_slot,
  // claim table
  input  logic [CLAIM_ENTRIES-1:0] entry_free,
  input  logic [CLAIM_ENTRIES-1:0] entry_active,
  output logic                     hdr_start,
  output logic                     hdr_window,
  output logic                     hdr_release,
  output logic [4:0]               hdr_tag,
  output logic [22:0]              hdr_ts,
  output logic                     short_drop,
  output logic [4:0]               short_tag,
  // counters
  output logic                     evt_drop_tag,
  output logic                     evt_drop_start,
  output logic                     evt_drop_inactive,
  output logic                     evt_drop_short,
  output logic                     evt_drop_long
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd3;

  // input skid buffer
  logic        ready_q;
  logic        accept;
  logic        take;
  logic        head_valid;
  logic [39:0] head_data;
  logic        spare_valid;
  logic [39:0] spare_data;

  assign s_ready = ready_q & ~func_stop;
  assign accept = s_valid & s_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (func_clear) begin
      ready_q <= 1'b1;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (take || !head_valid) begin
      ready_q <= 1'b1;
      head_valid <= spare_valid | accept;
      spare_valid <= 1'b0;
    end else begin
      ready_q <= ~(spare_valid | accept);
      spare_valid <= spare_valid | accept;
    end
  end

  // each data register is clocked only when it loads
  logic head_load;
  logic spare_load;
  logic clk_head;
  logic clk_spare;

  assign head_load = (take || !head_valid) && (spare_valid || accept);
  assign spare_load = head_valid && !take && accept;

  feb_clock_gate u_cg_head (
    .clk     (clk),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (clk_head)
  );

  always_ff @(posedge clk_head) begin
    if (spare_valid) begin
      head_data <= spare_data;
    end else begin
      head_data <= s_data;
    end
  end

  feb_clock_gate u_cg_spare (
    .clk     (clk),
    .en      (spare_load),
    .scan_en (scan_en),
    .gclk    (clk_spare)
  );

  always_ff @(posedge clk_spare) begin
    spare_data <= s_data;
  end

  // header fields
  logic                    work;
  logic                    is_header;
  logic [1:0]              kind;
  logic [4:0]              tag;
  logic                    tag_in_range;
  logic [31:0]             free_wide;
  logic [31:0]             active_wide;
  logic                    tag_free;
  logic                    tag_active;
  logic                    slot_open;
  logic [1:0]              first_free;

  assign work = head_valid & ~func_stop;
  assign is_header = head_data[39];
  assign kind = head_data[38:37];
  assign tag = head_data[36:32];
  assign tag_in_range = 32'(tag) < 32'(CLAIM_ENTRIES);
  assign free_wide = 32'(entry_free);
  assign active_wide = 32'(entry_active);
  assign tag_free = tag_in_range & free_wide[tag];
  assign tag_active = tag_in_range & active_wide[tag];
  assign slot_open = |slot_free;

  always_comb begin
    first_free = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        first_free = 2'(slot);
      end
    end
  end

  // open window
  logic       open_q;
  logic       long_armed_q;
  logic [1:0] open_slot_q;
  logic [8:0] open_count_q;
  logic [4:0] open_tag_q;

  // header checks
  logic sample;
  logic header;
  logic write_sample;
  logic last_sample;
  logic surplus;
  logic cut_short;
  logic checked;
  logic bad_tag;
  logic is_start;
  logic is_release;
  logic is_window;
  logic start_ok;
  logic start_busy;
  logic release_ok;
  logic release_bad;
  logic window_ok;
  logic window_bad;

  assign sample = work & ~is_header;
  assign header = work & is_header;
  assign write_sample = sample & open_q;
  assign last_sample = write_sample & (open_count_q == 9'd511);
  assign surplus = sample & ~open_q & long_armed_q;
  assign cut_short = header & open_q;
  assign checked = header & ~open_q;
  assign is_start = kind == KIND_START;
  assign is_release = kind == KIND_RELEASE;
  assign is_window = ~is_start & ~is_release;

  assign bad_tag = checked & ~tag_in_range;
  assign start_ok = checked & is_start & tag_free & slot_open;
  assign start_busy = checked & is_start & tag_active;
  assign release_ok = checked & is_release & tag_active;
  assign release_bad = checked & tag_in_range & is_release & ~tag_active;
  assign window_ok = checked & is_window & tag_active & slot_open;
  assign window_bad = checked & tag_in_range & is_window & ~tag_active;

  // a start on a release-pending tag, or a window with no free slot, waits at the head
  assign take = sample | bad_tag | start_ok | start_busy | release_ok | release_bad | window_ok | window_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      long_armed_q <= 1'b0;
    end else if (func_clear) begin
      open_q <= 1'b0;
      long_armed_q <= 1'b0;
    end else begin
      if (last_sample || cut_short) begin
        open_q <= 1'b0;
      end else if (start_ok || window_ok) begin
        open_q <= 1'b1;
      end
      if (last_sample) begin
        long_armed_q <= 1'b1;
      end else if (surplus || header) begin
        long_armed_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_ok || window_ok) begin
      open_slot_q <= first_free;
      open_tag_q <= tag;
      open_count_q <= '0;
    end else if (write_sample) begin
      open_count_q <= open_count_q + 9'd1;
    end
  end

  // ring commands
  assign alloc_valid = start_ok | window_ok;
  assign alloc_slot = first_free;
  assign alloc_header = head_data[38:0];
  assign wr_valid = write_sample;
  assign wr_slot = open_slot_q;
  assign wr_addr = open_count_q;
  assign wr_data = head_data[31:0];
  assign complete_valid = last_sample;
  assign complete_slot = open_slot_q;
  assign drop_valid = cut_short;
  assign drop_slot = open_slot_q;

  // claim table commands
  assign hdr_start = start_ok;
  assign hdr_window = window_ok;
  assign hdr_release = release_ok;
  assign hdr_tag = tag;
  assign hdr_ts = head_data[31:9];
  assign short_drop = cut_short;
  assign short_tag = open_tag_q;

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_drop_tag <= 1'b0;
      evt_drop_start <= 1'b0;
      evt_drop_inactive <= 1'b0;
      evt_drop_short <= 1'b0;
      evt_drop_long <= 1'b0;
    end else begin
      evt_drop_tag <= bad_tag;
      evt_drop_start <= start_busy;
      evt_drop_inactive <= release_bad | window_bad;
      evt_drop_short <= cut_short;
      evt_drop_long <= surplus;
    end
  end

  // checks
  pending_start_waits : assert property (@(posedge clk) disable iff (!rst_n)
    checked && is_start && tag_in_range && !tag_free && !tag_active |-> !take);

  full_ring_waits : assert property (@(posedge clk) disable iff (!rst_n)
    checked && !slot_open && ((is_window && tag_active) || (is_start && tag_free)) |-> !take);

  one_outcome : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({bad_tag, start_ok, start_busy, release_ok, release_bad, window_ok, window_bad, cut_short}));

endmodule
