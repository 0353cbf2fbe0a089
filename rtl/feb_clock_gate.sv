module feb_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  // scan_en opens the gate, so that every flop behind it shifts
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
