module feb_fit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,

  // context read answer
  input  logic         context_load,
  input  logic [124:0] context_in,

  // window
  input  logic         start,
  input  logic         granted,
  input  logic [14:0]  fine,
  input  logic [1:0]   kind,
  input  logic [4:0]   tag,
  input  logic [22:0]  timestamp,
  output logic         done,

  // returned context and estimate
  output logic [127:0] est_ctx,
  output logic         est_final,
  output logic [127:0] est_result
);

  typedef enum logic [3:0] {
    IDLE,
    SYMBOL,
    CLASSIFY,
    REFERENCE,
    UNWRAP,
    ACCUMULATE,
    ACCUMULATE_KF,
    SLOPE,
    TRIPLE,
    SCALE_LOW,
    SCALE_HIGH,
    ROUND,
    UP_REFERENCE,
    TIMING,
    OFFSET,
    FINISH
  } state_t;

  state_t state_q;

  // the fit works for about 20 cycles of a window and holds every register otherwise, so one
  // gate serves the unit; done needs the cycle after FINISH to fall
  logic fit_enable;
  logic clk_fit;

  // the reset opens the gate, so that a reset that starts low with no falling edge still clears
  // the registers behind it in simulation
  assign fit_enable = !rst_n || clear || context_load || start || state_q != IDLE || done;

  feb_clock_gate u_cg_fit (
    .clk     (clk),
    .en      (fit_enable),
    .scan_en (scan_en),
    .gclk    (clk_fit)
  );

  always_ff @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      done <= 1'b0;
    end else if (clear) begin
      state_q <= IDLE;
      done <= 1'b0;
    end else begin
      done <= state_q == FINISH;
      case (state_q)
        IDLE: state_q <= start ? SYMBOL : IDLE;
        SYMBOL: state_q <= CLASSIFY;
        CLASSIFY: state_q <= REFERENCE;
        REFERENCE: state_q <= UNWRAP;
        UNWRAP: state_q <= ACCUMULATE;
        ACCUMULATE: state_q <= ACCUMULATE_KF;
        ACCUMULATE_KF: state_q <= est_final ? SLOPE : FINISH;
        SLOPE: state_q <= TRIPLE;
        TRIPLE: state_q <= SCALE_LOW;
        SCALE_LOW: state_q <= SCALE_HIGH;
        SCALE_HIGH: state_q <= ROUND;
        ROUND: state_q <= UP_REFERENCE;
        UP_REFERENCE: state_q <= TIMING;
        TIMING: state_q <= OFFSET;
        OFFSET: state_q <= FINISH;
        default: state_q <= IDLE;
      endcase
    end
  end

  // context fields
  logic [7:0]  up_mask_q;
  logic [1:0]  down_mask_q;
  logic [14:0] first_q;
  logic [19:0] sum_f_q;
  logic [22:0] sum_kf_q;
  logic [14:0] down_first_q;
  logic [17:0] down_sum_q;
  logic        done_q;
  logic [22:0] ts0_q;

  assign est_ctx = {ts0_q, 3'b000, done_q, down_sum_q, down_first_q, sum_kf_q, sum_f_q, first_q, down_mask_q, up_mask_q};

  // window classification
  logic        granted_q;
  logic [14:0] fine_q;
  logic [13:0] symbol_q;
  logic        fit_up_q;
  logic        fit_down_q;
  logic        symbol_up;
  logic        symbol_down;

  assign symbol_up = (kind == 2'd0 || kind == 2'd1) && symbol_q < 14'd8;
  assign symbol_down = kind == 2'd2 && (symbol_q == 14'd8 || symbol_q == 14'd9);

  always_ff @(posedge clk_fit) begin
    if (state_q == IDLE && start) begin
      granted_q <= granted;
      fine_q <= fine;
    end
    if (state_q == SYMBOL) begin
      symbol_q <= 14'((timestamp - ts0_q) >> 9);
    end
    if (state_q == CLASSIFY) begin
      fit_up_q <= granted_q && symbol_up && !up_mask_q[symbol_q[2:0]];
      fit_down_q <= granted_q && symbol_down && !down_mask_q[symbol_q[0]];
    end
  end

  always_ff @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      est_final <= 1'b0;
    end else if (clear) begin
      est_final <= 1'b0;
    end else if (state_q == CLASSIFY) begin
      est_final <= kind == 2'd2 && symbol_q == 14'd9 && !done_q;
    end
  end

  // unwrap against the first fitted window of the kind
  logic [14:0] reference;
  logic [14:0] reference_q;
  logic [14:0] distance;
  logic [16:0] unwrapped;
  logic [16:0] unwrapped_q;
  logic [19:0] unwrapped_wide;
  logic [19:0] weighted;
  logic [19:0] weighted_q;

  assign reference = fit_up_q ? ((up_mask_q == 8'd0) ? fine_q : first_q) : ((down_mask_q == 2'd0) ? fine_q : down_first_q);
  assign distance = fine_q - reference_q;
  assign unwrapped = {2'b00, reference_q} + {{2{distance[14]}}, distance};
  assign unwrapped_wide = {{3{unwrapped_q[16]}}, unwrapped_q};
  assign weighted = (symbol_q[0] ? unwrapped_wide : 20'd0) + (symbol_q[1] ? {unwrapped_wide[18:0], 1'b0} : 20'd0) + (symbol_q[2] ? {unwrapped_wide[17:0], 2'b00} : 20'd0);

  always_ff @(posedge clk_fit) begin
    if (state_q == REFERENCE) begin
      reference_q <= reference;
    end
    if (state_q == UNWRAP) begin
      unwrapped_q <= unwrapped;
    end
    if (state_q == ACCUMULATE) begin
      weighted_q <= weighted;
    end
  end

  // context update
  always_ff @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      up_mask_q <= '0;
      down_mask_q <= '0;
      first_q <= '0;
      sum_f_q <= '0;
      sum_kf_q <= '0;
      down_first_q <= '0;
      down_sum_q <= '0;
      done_q <= 1'b0;
      ts0_q <= '0;
    end else if (context_load) begin
      up_mask_q <= context_in[7:0];
      down_mask_q <= context_in[9:8];
      first_q <= context_in[24:10];
      sum_f_q <= context_in[44:25];
      sum_kf_q <= context_in[67:45];
      down_first_q <= context_in[82:68];
      down_sum_q <= context_in[100:83];
      done_q <= context_in[101];
      ts0_q <= context_in[124:102];
    end else begin
      if (state_q == REFERENCE && fit_up_q && up_mask_q == 8'd0) begin
        first_q <= fine_q;
      end
      if (state_q == REFERENCE && fit_down_q && down_mask_q == 2'd0) begin
        down_first_q <= fine_q;
      end
      if (state_q == ACCUMULATE && fit_up_q) begin
        sum_f_q <= sum_f_q + unwrapped_wide;
        up_mask_q[symbol_q[2:0]] <= 1'b1;
      end
      if (state_q == ACCUMULATE && fit_down_q) begin
        down_sum_q <= down_sum_q + unwrapped_wide[17:0];
        down_mask_q[symbol_q[0]] <= 1'b1;
      end
      if (state_q == ACCUMULATE_KF && fit_up_q) begin
        sum_kf_q <= sum_kf_q + {{3{weighted_q[19]}}, weighted_q};
      end
      if (state_q == FINISH && est_final) begin
        done_q <= 1'b1;
      end
    end
  end

  // estimate; 49932 / 65536 is folded to 12483 / 16384 and 12483 is 3 * (4096 + 64 + 1), and only
  // bits 14:0 of the offsets count because they are taken modulo 512 bins
  logic [24:0] slope_q;
  logic [26:0] triple_q;
  logic [27:0] scale_q;
  logic [27:0] product;
  logic [31:0] rate_q;
  logic [20:0] sum_rounded;
  logic [28:0] rate_five;
  logic [18:0] down_rounded;
  logic [14:0] sum_rounded_q;
  logic [14:0] rate_five_q;
  logic [14:0] up_reference_q;
  logic [14:0] down_q;
  logic [14:0] timing_raw;
  logic [14:0] offset_raw;
  logic [15:0] sto_q;
  logic [15:0] cfo_q;
  logic [38:0] head_q;

  assign product = {triple_q[26], triple_q} + scale_q;
  assign sum_rounded = {sum_f_q[19], sum_f_q} + 21'd4;
  assign rate_five = rate_q[28:0] + {rate_q[26:0], 2'b00} + 29'd32;
  assign down_rounded = {down_sum_q[17], down_sum_q} + 19'd1;
  assign timing_raw = up_reference_q - down_q;
  assign offset_raw = up_reference_q - sto_q[14:0];

  always_ff @(posedge clk_fit) begin
    case (state_q)
      SLOPE: slope_q <= {sum_kf_q[22], sum_kf_q, 1'b0} - {{2{sum_f_q[19]}}, sum_f_q, 3'b000} + {{5{sum_f_q[19]}}, sum_f_q};
      TRIPLE: triple_q <= {{2{slope_q[24]}}, slope_q} + {slope_q[24], slope_q, 1'b0};
      SCALE_LOW: scale_q <= 28'(({{7{triple_q[26]}}, triple_q, 6'd0} + {{13{triple_q[26]}}, triple_q} + 40'd8192) >> 12);
      ROUND: begin
        sum_rounded_q <= 15'(sum_rounded >> 3);
        rate_five_q <= 15'(rate_five >> 6);
        down_q <= 15'(down_rounded >> 1);
      end
      UP_REFERENCE: up_reference_q <= sum_rounded_q + rate_five_q;
      default: begin
      end
    endcase
  end

  // result beats, beat 0 in bits 63:0
  logic estimate_valid;

  assign estimate_valid = up_mask_q == 8'hff && down_mask_q == 2'b11;
  assign est_result = {sto_q, rate_q, 16'd0, head_q, 9'd0, cfo_q};

  always_ff @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      rate_q <= '0;
      sto_q <= '0;
      cfo_q <= '0;
      head_q <= '0;
    end else begin
      if (state_q == SCALE_HIGH) begin
        rate_q <= 32'(signed'(26'(product >> 2)));
      end
      if (state_q == TIMING) begin
        sto_q <= 16'(signed'(timing_raw) >>> 1);
      end
      if (state_q == OFFSET) begin
        cfo_q <= 16'(signed'(offset_raw));
      end
      if (state_q == FINISH && est_final) begin
        head_q <= {tag, estimate_valid, up_mask_q, down_mask_q, ts0_q};
      end
    end
  end

endmodule
