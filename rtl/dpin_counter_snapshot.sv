// Event counters of one domain with a held copy for hclk.
module dpin_counter_snapshot #(
  parameter int COUNT        = 1,
  parameter int AMOUNT_WIDTH = 1,  // events per cycle, as a count
  parameter int LEVELS       = 0,  // plain values held alongside the counters
  parameter int LEVEL_WIDTH  = 8
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [COUNT-1:0][AMOUNT_WIDTH-1:0]    increment,
  input  logic [(LEVELS > 0 ? LEVELS : 1)-1:0][LEVEL_WIDTH-1:0] level,
  input  logic                                  req,
  output logic                                  ack,
  output logic                                  armed,
  output logic                                  capture,
  output logic [COUNT-1:0][31:0]                held,
  output logic [(LEVELS > 0 ? LEVELS : 1)-1:0][LEVEL_WIDTH-1:0] held_level
);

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
      end else if (increment[i] != '0) begin
        count[i] <= count[i] + 32'(increment[i]);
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

  if (LEVELS > 0) begin : g_levels
    always_ff @(posedge clk) begin
      if (capture) begin
        held_level <= level;
      end
    end
  end else begin : g_no_levels
    assign held_level = '0;
  end

endmodule
