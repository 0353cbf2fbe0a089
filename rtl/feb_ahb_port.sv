module feb_ahb_port (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        reg_req,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4645_4231;
  localparam logic [5:0] ADDR_ID = 6'd0;
  localparam logic [5:0] ADDR_CORE_STATUS = 6'd1;
  localparam logic [5:0] ADDR_CORE_FIRST = 6'd2;
  localparam logic [5:0] ADDR_CORE_LAST = 6'd12;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_DATA,
    CORE_HANDSHAKE,
    CORE_CHECK
  } state_t;

  logic        core_ready;
  logic        core_in_reset;
  logic        ack_seen;
  logic [1:0]  check_count;
  state_t      state;
  state_t      state_next;
  logic        accept;
  logic [5:0]  word;
  logic        word_size;
  logic        is_local;
  logic        is_core;
  logic        unused_inputs;

  // The core's own view of its reset: reg_ready is high once the core has seen the request low
  // after its reset, so that it serves the next request, and a core reset clears it at once. Its
  // synchronizer has no reset, so that hresetn alone leaves it as it is.
  feb_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (reg_ready),
    .q     (core_ready)
  );

  assign core_in_reset = !core_ready;

  // resets high so that a request waits for the core to drop an old acknowledge
  feb_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  assign unused_inputs = ^{haddr[31:8], haddr[1:0], htrans[0], hburst, hprot, hmastlock};

  // address phase decode
  assign accept = hsel && hready && htrans[1] && hreadyout;
  assign word = haddr[7:2];
  assign word_size = hsize == 3'd2;
  assign is_local = word_size && (word == ADDR_ID || word == ADDR_CORE_STATUS);
  assign is_core = word_size && word >= ADDR_CORE_FIRST && word <= ADDR_CORE_LAST;

  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_SECOND: begin
        if (accept && is_core && !core_in_reset) begin
          state_next = CORE_DATA;
        end else if (accept && !is_local) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: state_next = ERROR_SECOND;
      CORE_DATA: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = CORE_HANDSHAKE;
        end
      end
      CORE_HANDSHAKE: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (reg_req && ack_seen) begin
          state_next = CORE_CHECK;
        end
      end
      // The read data was taken in the cycle before. A core reset that met it shows through the
      // synchronizer within three edges and ends the transfer in error.
      CORE_CHECK: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (check_count == 2'd2) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  // the bus releases hresetn on a rising hclk edge and it is timed as an hclk input, so the port
  // takes it without a synchronizer and serves a transfer in the first cycle after it
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= state_next == IDLE || state_next == ERROR_SECOND;
      hresp <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      check_count <= '0;
    end else if (state == CORE_CHECK) begin
      check_count <= check_count + 2'd1;
    end else begin
      check_count <= '0;
    end
  end

  // Request, raised only after the previous acknowledge is seen low, and held through the check,
  // so that a core reset in the meantime leaves the core unready until the port has seen it.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reg_req <= 1'b0;
    end else if (state_next != CORE_HANDSHAKE && state_next != CORE_CHECK) begin
      reg_req <= 1'b0;
    end else if (!ack_seen) begin
      reg_req <= 1'b1;
    end
  end

  // holding registers, never reset
  always_ff @(posedge hclk) begin
    if (accept && is_core) begin
      reg_addr <= word;
      reg_write <= hwrite;
    end
  end

  logic clk_wdata;

  feb_clock_gate u_cg_wdata (
    .clk     (hclk),
    .en      (state == CORE_DATA && reg_write),
    .scan_en (scan_en),
    .gclk    (clk_wdata)
  );

  always_ff @(posedge clk_wdata) begin
    reg_wdata <= hwdata;
  end

  // read data
  logic local_read;
  logic core_read;
  logic clk_rdata;

  assign local_read = accept && is_local && !hwrite;
  assign core_read = state == CORE_HANDSHAKE && reg_req && ack_seen && !reg_write;

  // open in reset too, since simulation applies an asynchronous reset only at an edge
  feb_clock_gate u_cg_rdata (
    .clk     (hclk),
    .en      (local_read | core_read | ~hresetn),
    .scan_en (scan_en),
    .gclk    (clk_rdata)
  );

  always_ff @(posedge clk_rdata or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (local_read) begin
      if (word == ADDR_ID) begin
        hrdata <= ID_VALUE;
      end else begin
        hrdata <= {31'd0, core_in_reset};
      end
    end else begin
      hrdata <= reg_rdata;
    end
  end

  // bus rules
  a_reset_ready: assert property (@(posedge hclk)
    !hresetn && $past(!hresetn) |-> hreadyout && !hresp);
  a_error_two_cycles: assert property (@(posedge hclk) disable iff (!hresetn)
    hresp && !hreadyout |=> hresp && hreadyout);
  a_first_cycle_served: assert property (@(posedge hclk) disable iff (!hresetn)
    $rose(hresetn) && accept && !is_local |=> !hreadyout);

`ifndef SYNTHESIS
  // hclk edges since hresetn, so that no assertion compares with a value from before the reset
  logic a_edges;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      a_edges <= 1'b0;
    end else begin
      a_edges <= 1'b1;
    end
  end

  // handshake rules
  a_request_after_ack_low: assert property (@(posedge hclk) disable iff (!hresetn)
    a_edges && $rose(reg_req) |-> !$past(ack_seen) && $past(core_ready));
  a_request_held: assert property (@(posedge hclk) disable iff (!hresetn)
    a_edges && $fell(reg_req) |-> $past(ack_seen) || $past(core_in_reset));
  a_request_data_stable: assert property (@(posedge hclk) disable iff (!hresetn)
    a_edges && reg_req && $past(reg_req) |-> $stable(reg_addr) && $stable(reg_write) && $stable(reg_wdata));
`endif

endmodule
