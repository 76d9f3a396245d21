// Carries event pulses from a source clock to a destination clock.
module dpin_event_sync #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_event,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_event
);

  logic [WIDTH-1:0] src_pending;
  logic [WIDTH-1:0] src_req;
  logic [WIDTH-1:0] src_ack_sync;
  logic [WIDTH-1:0] src_launch;
  logic [WIDTH-1:0] dst_req_sync;
  logic [WIDTH-1:0] dst_ack;

  // SOURCE SIDE

  // Events that arrive while a request is out are merged and sent after it,
  // so none is lost however close together they come.
  assign src_launch = src_pending & ~src_req & ~src_ack_sync;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      src_pending <= '0;
      src_req <= '0;
    end else begin
      src_pending <= (src_pending & ~src_launch) | src_event;
      src_req <= (src_req & ~src_ack_sync) | src_launch;
    end
  end

  dpin_sync #(.WIDTH(WIDTH)) u_ack_sync (
    .clk (src_clk),
    .d   (dst_ack),
    .q   (src_ack_sync)
  );

  // DESTINATION SIDE

  dpin_sync #(.WIDTH(WIDTH)) u_req_sync (
    .clk (dst_clk),
    .d   (src_req),
    .q   (dst_req_sync)
  );

  // No reset on the acknowledge. It follows the request through a reset too,
  // so a request that is open or opens meanwhile is taken up without an event.
  always_ff @(posedge dst_clk) begin
    dst_ack <= dst_req_sync;
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_event <= '0;
    end else begin
      dst_event <= dst_req_sync & ~dst_ack;
    end
  end

endmodule
