// Event counters of one domain with a held copy for hclk.
module dpin_counter_snapshot #(
  parameter int COUNT = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [COUNT-1:0]      increment,
  input  logic                  req,
  output logic                  ack,
  output logic                  armed,
  output logic [COUNT-1:0][31:0] held
);

  logic                   capture;
  logic [COUNT-1:0][31:0] count;

  dpin_transfer_receiver u_receiver (
    .clk     (clk),
    .rst     (rst),
    .req     (req),
    .capture (capture),
    .ack     (ack),
    .armed   (armed)
  );

  // COUNTERS

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (rst) begin
        count[i] <= '0;
      end else if (increment[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // HELD COPY

  // No reset here. hclk may be sampling the copy on an acknowledge that it
  // saw just before this domain was reset, and a cleared copy would tear.
  // hclk reads it only after a capture, so it is never seen unknown.
  always_ff @(posedge clk) begin
    if (capture) begin
      held <= count;
    end
  end

endmodule
