// Clock gate wrapper: the kit's latch-based integrated clock gate with a test enable.
// gclk follows clk in every cycle whose rising edge finds en or scan_en high. The cell's latch
// is open while clk is low, so en may change at any time in the low phase and is sampled at the
// rising edge; scan_en opens the gate in shift, so that every flop behind it shifts, and capture
// (scan_en low) tests the functional enable.
module feb_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
