// Bound into every clock gate wrapper in a simulation of the bench: counts the clock cycles of
// the run and those whose rising edge finds the functional enable high, and prints both at the
// end as "GATE_DUTY <instance> <enabled cycles> <cycles>". scripts/gate_duty.py tabulates them.
module feb_clock_gate_duty (
  input logic clk,
  input logic en
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (en === 1'b1) begin
      enabled <= enabled + 1;
    end
  end

  final $display("GATE_DUTY %m %0d %0d", enabled, cycles);

endmodule

bind feb_clock_gate feb_clock_gate_duty u_duty (
  .clk (clk),
  .en  (en)
);
