// Receiving end of a four-phase request and acknowledge handshake.
module dpin_transfer_receiver (
  input  logic clk,
  input  logic rst,
  input  logic req,
  output logic capture,
  output logic ack,
  output logic armed
);

  logic req_sync;

  dpin_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // After its own reset the receiver must see the request low before it
  // takes data, so a request left over from before the reset is never used.
  assign capture = req_sync & armed & ~ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (capture) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
