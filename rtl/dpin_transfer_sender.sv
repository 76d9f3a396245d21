// Sending end of a four-phase request and acknowledge handshake on hclk.
module dpin_transfer_sender (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic resend,
  input  logic hold,
  input  logic ack,
  input  logic armed,
  input  logic valid,
  output logic req,
  output logic pending,
  output logic busy,
  output logic done
);

  logic ack_sync;
  logic armed_sync;
  logic valid_sync;
  logic abort;
  logic raise;
  logic refill;

  dpin_sync #(.WIDTH(3)) u_status_sync (
    .clk (clk),
    .d   ({ack, armed, valid}),
    .q   ({ack_sync, armed_sync, valid_sync})
  );

  // HANDSHAKE STEPS

  assign done = req & ack_sync;

  // A receiver that is reset before it captures drops its armed flag, and
  // the request is withdrawn so that a long reset cannot hold the bus.
  assign abort = req & ~ack_sync & ~armed_sync;

  assign raise = ~req & pending & armed_sync & ~ack_sync & ~hold;

  // A receiver out of reset without data is sent the data again.
  assign refill = resend & armed_sync & ~valid_sync & ~req & ~ack_sync;

  assign busy = req | (pending & armed_sync);

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (start || refill) begin
        pending <= 1'b1;
      end else if (done) begin
        pending <= 1'b0;
      end
      if (done || abort) begin
        req <= 1'b0;
      end else if (raise) begin
        req <= 1'b1;
      end
    end
  end

endmodule
