// Distributor of tunnel packet beats over the two bonded transport lanes.
module dpin_lane_dist (
  input  logic         clk,
  input  logic         rst,
  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  input  logic [2:0]   fifo_path,
  output logic         fifo_pop,
  output logic [63:0]  tl_lane0_data,
  output logic         tl_lane0_valid,
  input  logic         tl_lane0_ready,
  output logic [63:0]  tl_lane1_data,
  output logic         tl_lane1_valid,
  input  logic         tl_lane1_ready,
  output logic         beat_sent,
  output logic [2:0]   beat_path
);

  logic              lane0_room;
  logic              lane1_room;
  logic [2:0]        lane0_path;
  logic [2:0]        lane1_path;
  logic              lane0_sent;
  logic              lane1_sent;
  logic [2:0]        lane0_sent_path;
  logic [2:0]        lane1_sent_path;
  logic [2:0]        lane0_lead;       // beats sent on lane 0 less lane 1, two's complement -2..2
  logic              lane0_ahead;
  logic              lane1_ahead;

  // Both lanes take the same beat in the same cycle.
  assign fifo_pop = fifo_valid & lane0_room & lane1_room;

  // LANES
  dpin_lane_buffer u_lane0 (
    .clk       (clk),
    .rst       (rst),
    .push      (fifo_pop),
    .push_data (fifo_data[63:0]),
    .push_path (fifo_path),
    .room      (lane0_room),
    .out_data  (tl_lane0_data),
    .out_path  (lane0_path),
    .out_valid (tl_lane0_valid),
    .out_ready (tl_lane0_ready)
  );

  dpin_lane_buffer u_lane1 (
    .clk       (clk),
    .rst       (rst),
    .push      (fifo_pop),
    .push_data (fifo_data[127:64]),
    .push_path (fifo_path),
    .room      (lane1_room),
    .out_data  (tl_lane1_data),
    .out_path  (lane1_path),
    .out_valid (tl_lane1_valid),
    .out_ready (tl_lane1_ready)
  );

  // BEATS SENT
  // A beat counts once, when the later of its two halves has left.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane0_sent      <= 1'b0;
      lane1_sent      <= 1'b0;
      lane0_sent_path <= 3'd0;
      lane1_sent_path <= 3'd0;
    end else begin
      lane0_sent      <= tl_lane0_valid & tl_lane0_ready;
      lane1_sent      <= tl_lane1_valid & tl_lane1_ready;
      lane0_sent_path <= lane0_path;
      lane1_sent_path <= lane1_path;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane0_lead <= 3'd0;
    end else begin
      lane0_lead <= lane0_lead + {2'd0, lane0_sent} - {2'd0, lane1_sent};
    end
  end

  assign lane0_ahead = ~lane0_lead[2] & (lane0_lead != 3'd0);
  assign lane1_ahead = lane0_lead[2];

  always_comb begin
    if (lane0_ahead) begin
      beat_sent = lane1_sent;
      beat_path = lane1_sent_path;
    end else if (lane1_ahead) begin
      beat_sent = lane0_sent;
      beat_path = lane0_sent_path;
    end else begin
      beat_sent = lane0_sent & lane1_sent;
      beat_path = lane0_sent_path;
    end
  end

endmodule
