module feb_chirp_gen (
  input  logic        clk,
  input  logic [9:0]  phase,
  input  logic        negate_sin,
  output logic [15:0] cos_value,
  output logic [15:0] sin_value
);

  logic [14:0] table_sin;
  logic [14:0] table_cos;
  logic [14:0] cos_magnitude_q;
  logic [14:0] sin_magnitude_q;
  logic        cos_negative_q;
  logic        sin_negative_q;

  feb_sine_rom u_table (
    .index     (phase[7:0]),
    .sin_value (table_sin),
    .cos_value (table_cos)
  );

  // quadrant fold
  always_ff @(posedge clk) begin
    cos_magnitude_q <= phase[8] ? table_sin : table_cos;
    sin_magnitude_q <= phase[8] ? table_cos : table_sin;
    cos_negative_q <= phase[9] ^ phase[8];
    sin_negative_q <= phase[9] ^ negate_sin;
  end

  // sign
  always_ff @(posedge clk) begin
    cos_value <= cos_negative_q ? -{1'b0, cos_magnitude_q} : {1'b0, cos_magnitude_q};
    sin_value <= sin_negative_q ? -{1'b0, sin_magnitude_q} : {1'b0, sin_magnitude_q};
  end

endmodule
