module feb_peak_search (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [8:0]       in_bin,
  input  logic [31:0]      in_data,
  output logic             ready,
  output logic [3:0]       cand_valid,
  output logic [3:0][8:0]  cand_bin,
  output logic [3:0][16:0] cand_left,
  output logic [3:0][16:0] cand_centre,
  output logic [3:0][16:0] cand_right
);

  // absolute values
  logic        abs_valid_q;
  logic [8:0]  abs_bin_q;
  logic [15:0] abs_re_q;
  logic [15:0] abs_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid_q <= 1'b0;
    end else begin
      abs_valid_q <= in_valid && !clear;
    end
  end

  // each stage's data is read only under its valid flag, so it is clocked only when that flag's
  // stage ahead of it is valid
  logic clk_abs;

  feb_clock_gate u_cg_abs (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (clk_abs)
  );

  always_ff @(posedge clk_abs) begin
    abs_bin_q <= in_bin;
    abs_re_q <= in_data[31] ? -in_data[31:16] : in_data[31:16];
    abs_im_q <= in_data[15] ? -in_data[15:0] : in_data[15:0];
  end

  // magnitude, max plus half min
  logic        mag_valid_q;
  logic [8:0]  mag_bin_q;
  logic [16:0] mag_q;
  logic [15:0] larger;
  logic [15:0] smaller;

  assign larger = (abs_re_q > abs_im_q) ? abs_re_q : abs_im_q;
  assign smaller = (abs_re_q > abs_im_q) ? abs_im_q : abs_re_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid_q <= 1'b0;
    end else begin
      mag_valid_q <= abs_valid_q && !clear;
    end
  end

  logic clk_mag;

  feb_clock_gate u_cg_mag (
    .clk     (clk),
    .en      (abs_valid_q),
    .scan_en (scan_en),
    .gclk    (clk_mag)
  );

  always_ff @(posedge clk_mag) begin
    mag_bin_q <= abs_bin_q;
    mag_q <= {1'b0, larger} + 17'(smaller >> 1);
  end

  // neighbours in the two runs, bins j and j + 256 arrive together
  logic [16:0] previous_q [2];
  logic [16:0] before_q [2];
  logic [16:0] first_q [2];
  logic [16:0] second_q [2];
  logic        run;
  logic [7:0]  position;

  assign run = mag_bin_q[8];
  assign position = mag_bin_q[7:0];

  logic clk_neighbour;

  feb_clock_gate u_cg_neighbour (
    .clk     (clk),
    .en      (mag_valid_q),
    .scan_en (scan_en),
    .gclk    (clk_neighbour)
  );

  always_ff @(posedge clk_neighbour) begin
    previous_q[run] <= mag_q;
    before_q[run] <= previous_q[run];
    if (position == 8'd0) begin
      first_q[run] <= mag_q;
    end
    if (position == 8'd1) begin
      second_q[run] <= mag_q;
    end
  end

  // bins 0, 255, 256 and 511 are settled after the last bin
  logic [2:0] edge_step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_step_q <= '0;
    end else if (clear) begin
      edge_step_q <= '0;
    end else if (mag_valid_q && mag_bin_q == 9'd511) begin
      edge_step_q <= 3'd1;
    end else if (edge_step_q != 3'd0 && edge_step_q != 3'd6) begin
      edge_step_q <= edge_step_q + 3'd1;
    end
  end

  // bin under test
  logic        test_valid;
  logic [8:0]  test_bin;
  logic [16:0] test_left;
  logic [16:0] test_centre;
  logic [16:0] test_right;

  always_comb begin
    test_valid = 1'b0;
    test_bin = mag_bin_q - 9'd1;
    test_left = before_q[run];
    test_centre = previous_q[run];
    test_right = mag_q;
    case (edge_step_q)
      3'd1: begin
        test_valid = 1'b1;
        test_bin = 9'd0;
        test_left = previous_q[1];
        test_centre = first_q[0];
        test_right = second_q[0];
      end
      3'd2: begin
        test_valid = 1'b1;
        test_bin = 9'd255;
        test_left = before_q[0];
        test_centre = previous_q[0];
        test_right = first_q[1];
      end
      3'd3: begin
        test_valid = 1'b1;
        test_bin = 9'd256;
        test_left = previous_q[0];
        test_centre = first_q[1];
        test_right = second_q[1];
      end
      3'd4: begin
        test_valid = 1'b1;
        test_bin = 9'd511;
        test_left = before_q[1];
        test_centre = previous_q[1];
        test_right = first_q[0];
      end
      default: begin
        test_valid = mag_valid_q && position >= 8'd2;
      end
    endcase
  end

  // local maximum
  logic        peak_valid_q;
  logic [8:0]  peak_bin_q;
  logic [16:0] peak_left_q;
  logic [16:0] peak_centre_q;
  logic [16:0] peak_right_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid_q <= 1'b0;
    end else begin
      peak_valid_q <= test_valid && !clear && test_centre > test_left && test_centre >= test_right;
    end
  end

  logic clk_peak;

  feb_clock_gate u_cg_peak (
    .clk     (clk),
    .en      (test_valid),
    .scan_en (scan_en),
    .gclk    (clk_peak)
  );

  always_ff @(posedge clk_peak) begin
    peak_bin_q <= test_bin;
    peak_left_q <= test_left;
    peak_centre_q <= test_centre;
    peak_right_q <= test_right;
  end

  // four best peaks, larger magnitude first, then lower bin
  logic [3:0]       better;
  logic [3:0]       better_above;
  logic [3:0]       shifted_valid;
  logic [3:0][8:0]  shifted_bin;
  logic [3:0][16:0] shifted_left;
  logic [3:0][16:0] shifted_centre;
  logic [3:0][16:0] shifted_right;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      better[slot] = cand_valid[slot] && (cand_centre[slot] > peak_centre_q || (cand_centre[slot] == peak_centre_q && cand_bin[slot] < peak_bin_q));
    end
  end

  assign better_above = {better[2:0], 1'b1};
  assign shifted_valid = {cand_valid[2:0], 1'b0};
  assign shifted_bin = {cand_bin[2:0], 9'd0};
  assign shifted_left = {cand_left[2:0], 17'd0};
  assign shifted_centre = {cand_centre[2:0], 17'd0};
  assign shifted_right = {cand_right[2:0], 17'd0};

  logic cand_enable;
  logic clk_cand;

  // the reset opens the gate, so that a reset that starts low with no falling edge still clears
  // the registers behind it in simulation
  assign cand_enable = !rst_n || clear || peak_valid_q;

  feb_clock_gate u_cg_cand (
    .clk     (clk),
    .en      (cand_enable),
    .scan_en (scan_en),
    .gclk    (clk_cand)
  );

  always_ff @(posedge clk_cand or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
    end else if (clear) begin
      cand_valid <= '0;
    end else if (peak_valid_q) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (!better[slot]) begin
          cand_valid[slot] <= better_above[slot] || shifted_valid[slot];
        end
      end
    end
  end

  always_ff @(posedge clk_cand) begin
    if (peak_valid_q) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (!better[slot]) begin
          cand_bin[slot] <= better_above[slot] ? peak_bin_q : shifted_bin[slot];
          cand_left[slot] <= better_above[slot] ? peak_left_q : shifted_left[slot];
          cand_centre[slot] <= better_above[slot] ? peak_centre_q : shifted_centre[slot];
          cand_right[slot] <= better_above[slot] ? peak_right_q : shifted_right[slot];
        end
      end
    end
  end

  assign ready = edge_step_q == 3'd6;

endmodule
