module feb_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        start,
  input  logic [8:0]  bin,
  input  logic [16:0] left,
  input  logic [16:0] centre,
  input  logic [16:0] right,
  output logic        done,
  output logic [14:0] fine
);

  // step 0 forms the numerator and denominator, steps 1 to 6 give one quotient bit each
  logic        busy_q;
  logic [2:0]  step_q;

  // every register loads only from start to the cycle after the last step
  logic interp_enable;
  logic clk_interp;

  // the reset opens the gate, so that a reset that starts low with no falling edge still clears
  // the registers behind it in simulation
  assign interp_enable = !rst_n || clear || start || busy_q || done;

  feb_clock_gate u_cg_interp (
    .clk     (clk),
    .en      (interp_enable),
    .scan_en (scan_en),
    .gclk    (clk_interp)
  );

  always_ff @(posedge clk_interp or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= '0;
      done <= 1'b0;
    end else if (clear) begin
      busy_q <= 1'b0;
      step_q <= '0;
      done <= 1'b0;
    end else begin
      done <= busy_q && step_q == 3'd7;
      if (start) begin
        busy_q <= 1'b1;
        step_q <= '0;
      end else if (busy_q) begin
        step_q <= step_q + 3'd1;
        if (step_q == 3'd7) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  // peak
  logic [8:0]  bin_q;
  logic [16:0] left_q;
  logic [16:0] centre_q;
  logic [16:0] right_q;

  always_ff @(posedge clk_interp) begin
    if (start) begin
      bin_q <= bin;
      left_q <= left;
      centre_q <= centre;
      right_q <= right;
    end
  end

  // the quotient never exceeds 32 because the centre is a local maximum
  logic signed [17:0] difference;
  logic [16:0]        difference_abs;
  logic [17:0]        denominator;
  logic               negative_q;
  logic [21:0]        remainder_q;
  logic [22:0]        divisor_q;
  logic [5:0]         quotient_q;
  logic [22:0]        trial;
  logic               fits;

  assign difference = 18'(signed'({1'b0, right_q})) - 18'(signed'({1'b0, left_q}));
  assign difference_abs = 17'(difference[17] ? -difference : difference);
  assign denominator = {centre_q, 1'b0} - {1'b0, left_q} - {1'b0, right_q};
  assign trial = {1'b0, remainder_q} - divisor_q;
  assign fits = !trial[22];

  // restoring division of 32 |right - left| by the denominator
  always_ff @(posedge clk_interp) begin
    if (busy_q && step_q == 3'd0) begin
      negative_q <= difference[17];
      remainder_q <= {difference_abs, 5'd0};
      divisor_q <= {denominator, 5'd0};
      quotient_q <= '0;
    end else if (busy_q && step_q != 3'd7) begin
      if (fits) begin
        remainder_q <= trial[21:0];
      end
      quotient_q <= {quotient_q[4:0], fits};
      divisor_q <= divisor_q >> 1;
    end
  end

  // fine bin with six fraction bits
  logic [14:0] fraction;

  assign fraction = negative_q ? -{9'd0, quotient_q} : {9'd0, quotient_q};

  always_ff @(posedge clk_interp) begin
    if (busy_q && step_q == 3'd7) begin
      fine <= {bin_q, 6'd0} + fraction;
    end
  end

endmodule
