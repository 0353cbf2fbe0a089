module feb_core_regs #(
  parameter int CLAIM_ENTRIES = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,
  output logic [3:0]  cfg_claim_tol,
  output logic [3:0]  cfg_track_tol,
  output logic [2:0]  cfg_cand_max,
  input  logic [5:0]  free_entries,
  input  logic        evt_drop_tag,
  input  logic        evt_drop_start,
  input  logic        evt_drop_inactive,
  input  logic        evt_drop_short,
  input  logic        evt_drop_long,
  input  logic        evt_window,
  input  logic [15:0] evt_window_cycles,
  input  logic        evt_estimate
);

  localparam logic [5:0] ADDR_CLAIM_TOL = 6'd2;
  localparam logic [5:0] ADDR_CAND_MAX = 6'd3;
  localparam logic [5:0] ADDR_ENTRIES = 6'd4;
  localparam logic [5:0] ADDR_DROP_TAG = 6'd5;
  localparam logic [5:0] ADDR_DROP_START = 6'd6;
  localparam logic [5:0] ADDR_DROP_INACTIVE = 6'd7;
  localparam logic [5:0] ADDR_DROP_SHORT = 6'd8;
  localparam logic [5:0] ADDR_DROP_LONG = 6'd9;
  localparam logic [5:0] ADDR_WINDOWS = 6'd10;
  localparam logic [5:0] ADDR_ESTIMATES = 6'd11;
  localparam logic [5:0] ADDR_MAX_WINDOW_CYCLES = 6'd12;
  localparam logic [5:0] ENTRIES_FIELD = 6'(CLAIM_ENTRIES);

  logic        req_seen;
  logic        req_armed;
  logic        serve;
  logic [2:0]  cand_max;
  logic [15:0] drop_tag;
  logic [15:0] drop_start;
  logic [15:0] drop_inactive;
  logic [15:0] drop_short;
  logic [15:0] drop_long;
  logic [31:0] windows;
  logic [31:0] estimates;
  logic [15:0] max_window_cycles;
  logic [31:0] read_value;
  logic        unused_wdata;

  // request crossing; resets high so that only a genuinely low request arms the port
  feb_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_armed <= 1'b0;
    end else if (!req_seen) begin
      req_armed <= 1'b1;
    end
  end

  assign serve = req_armed && req_seen && !reg_ack;

  // the register port raises a request only while this shows the core ready to serve it
  assign reg_ready = req_armed;

  // read mux
  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_CLAIM_TOL: begin
        read_value[3:0] = cfg_claim_tol;
        read_value[11:8] = cfg_track_tol;
      end
      ADDR_CAND_MAX: read_value[2:0] = cand_max;
      ADDR_ENTRIES: begin
        read_value[5:0] = ENTRIES_FIELD;
        read_value[21:16] = free_entries;
      end
      ADDR_DROP_TAG: read_value[15:0] = drop_tag;
      ADDR_DROP_START: read_value[15:0] = drop_start;
      ADDR_DROP_INACTIVE: read_value[15:0] = drop_inactive;
      ADDR_DROP_SHORT: read_value[15:0] = drop_short;
      ADDR_DROP_LONG: read_value[15:0] = drop_long;
      ADDR_WINDOWS: read_value = windows;
      ADDR_ESTIMATES: read_value = estimates;
      ADDR_MAX_WINDOW_CYCLES: read_value[15:0] = max_window_cycles;
      default: read_value = '0;
    endcase
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (serve) begin
      reg_ack <= 1'b1;
    end else if (!req_seen) begin
      reg_ack <= 1'b0;
    end
  end

  // read data and settings, clocked only when a request is served
  logic clk_serve;

  // open in reset too, since simulation applies an asynchronous reset only at an edge
  feb_clock_gate u_cg_serve (
    .clk     (clk),
    .en      (serve | ~rst_n),
    .scan_en (scan_en),
    .gclk    (clk_serve)
  );

  always_ff @(posedge clk_serve or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

  always_ff @(posedge clk_serve or negedge rst_n) begin
    if (!rst_n) begin
      cfg_claim_tol <= 4'd1;
      cfg_track_tol <= 4'd3;
      cand_max <= 3'd4;
    end else if (reg_write) begin
      if (reg_addr == ADDR_CLAIM_TOL) begin
        cfg_claim_tol <= reg_wdata[3:0];
        cfg_track_tol <= reg_wdata[11:8];
      end
      if (reg_addr == ADDR_CAND_MAX) begin
        cand_max <= reg_wdata[2:0];
      end
    end
  end

  assign unused_wdata = ^{reg_wdata[31:12], reg_wdata[7:4]};

  // the field reads back as written, while 0 and values above 4 act as 4
  assign cfg_cand_max = (cand_max == 3'd0 || cand_max > 3'd4) ? 3'd4 : cand_max;

  // counters, clocked only in a cycle with an event
  logic clk_count;

  // open in reset too, since simulation applies an asynchronous reset only at an edge
  feb_clock_gate u_cg_count (
    .clk     (clk),
    .en      (evt_drop_tag | evt_drop_start | evt_drop_inactive | evt_drop_short | evt_drop_long | evt_window
              | evt_estimate | ~rst_n),
    .scan_en (scan_en),
    .gclk    (clk_count)
  );

  // drop counters, saturating
  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      drop_tag <= '0;
      drop_start <= '0;
      drop_inactive <= '0;
      drop_short <= '0;
      drop_long <= '0;
    end else begin
      if (evt_drop_tag && drop_tag != 16'hffff) begin
        drop_tag <= drop_tag + 16'd1;
      end
      if (evt_drop_start && drop_start != 16'hffff) begin
        drop_start <= drop_start + 16'd1;
      end
      if (evt_drop_inactive && drop_inactive != 16'hffff) begin
        drop_inactive <= drop_inactive + 16'd1;
      end
      if (evt_drop_short && drop_short != 16'hffff) begin
        drop_short <= drop_short + 16'd1;
      end
      if (evt_drop_long && drop_long != 16'hffff) begin
        drop_long <= drop_long + 16'd1;
      end
    end
  end

  // window and estimate counters, wrapping
  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      windows <= '0;
      estimates <= '0;
      max_window_cycles <= '0;
    end else begin
      if (evt_window) begin
        windows <= windows + 32'd1;
      end
      if (evt_estimate) begin
        estimates <= estimates + 32'd1;
      end
      if (evt_window && evt_window_cycles > max_window_cycles) begin
        max_window_cycles <= evt_window_cycles;
      end
    end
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

  // handshake rules
  a_ack_on_request: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd1 && $rose(reg_ack) |-> $past(req_seen) && $past(req_armed));
  a_ack_held: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd1 && $fell(reg_ack) |-> !$past(req_seen));
  a_rdata_stable: assert property (@(posedge clk) disable iff (!rst_n)
    a_edges >= 3'd1 && reg_ack && $past(reg_ack) |-> $stable(reg_rdata));
`endif

endmodule
