// New load and hold selects of the gap register, as the patched packetizer forms them.
module packet_gap_select (
  input  logic [7:0] gap_count,
  input  logic [7:0] packet_gap,
  input  logic       capture,
  input  logic       rst,
  output logic       take,
  output logic       hold
);

  // The register takes the gap count at each capture and whenever the count
  // passes it. The reset term of the load stays in the 1.2 AND gate.
  assign take = capture | (gap_count > packet_gap);
  assign hold = ~take & ~rst;

endmodule
