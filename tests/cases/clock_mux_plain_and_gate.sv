// Clock gate without its latch, a bad input for the clock mux pulse simulation.
module dpin_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk & (enable | scan_en);

endmodule
