// Round-robin writer of whole SDPs from the stream packers into the SDP queue.
module dpin_sdp_writer #(
  parameter int NUM_STREAMS = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [NUM_STREAMS-1:0]     sdp_req,
  input  logic [7*NUM_STREAMS-1:0]   sdp_length,
  input  logic [128*NUM_STREAMS-1:0] sdp_beat,
  input  logic [NUM_STREAMS-1:0]     sdp_last,
  output logic [NUM_STREAMS-1:0]     sdp_grant,

  input  logic                       wr_room,
  input  logic                       wr_ready,
  output logic                       wr_beat_valid,
  output logic [127:0]               wr_beat_data,
  output logic                       wr_commit,
  output logic [8:0]                 wr_desc,        // {stream, length_bytes}
  output logic                       wr_abort,
  output logic                       sdp_drop
);

  // ARBITRATION
  logic       busy;
  logic [1:0] current;
  logic [1:0] last_served;
  logic [1:0] pick;
  logic       pick_valid;
  logic [1:0] select;
  logic       take;
  logic [1:0] candidate;

  always_comb begin
    pick = '0;
    pick_valid = 1'b0;
    for (int k = NUM_STREAMS; k >= 1; k--) begin
      candidate = 2'((32'(last_served) + k) % NUM_STREAMS);
      if (sdp_req[candidate]) begin
        pick = candidate;
        pick_valid = 1'b1;
      end
    end
    select = busy ? current : pick;
    take = busy | pick_valid;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      sdp_grant[s] = take & (select == 2'(s));
    end
  end

  // The selected stream's fields are taken through the one-hot grant, so no
  // read reaches past the last stream when NUM_STREAMS is 3.
  logic       select_last;
  logic [6:0] select_length;

  always_comb begin
    select_last = 1'b0;
    select_length = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (sdp_grant[s]) begin
        select_last = select_last | sdp_last[s];
        select_length = select_length | sdp_length[7*s +: 7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      current <= '0;
      last_served <= 2'(NUM_STREAMS - 1);
    end else if (take) begin
      busy <= ~select_last;
      current <= select;
      if (select_last) begin
        last_served <= select;
      end
    end
  end

  // OUTPUT REGISTER
  logic         out_valid;
  logic         out_first;
  logic         out_commit;
  logic [127:0] out_data;
  logic [8:0]   out_desc;

  logic         out_clk;
  logic [127:0] beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_commit <= 1'b0;
    end else begin
      out_valid <= take;
      out_first <= take & ~busy;
      out_commit <= take & select_last;
    end
  end

  // Reset opens the gate and masks the grants, so the beat register clears.
  always_comb begin
    beat = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (sdp_grant[s] && !rst) begin
        beat = beat | sdp_beat[128*s +: 128];
      end
    end
  end

  dpin_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (rst | take),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= beat;
    if (rst) begin
      out_desc <= '0;
    end else begin
      out_desc <= {select, select_length};
    end
  end

  // QUEUE WRITE PORT
  // Room is tested as the first beat is offered, as in the stream packer.
  logic sdp_dropping;
  logic sdp_written;
  logic pass;

  always_comb begin
    if (out_first) begin
      pass = wr_room;
    end else begin
      pass = ~sdp_dropping & wr_ready;
    end
    wr_beat_valid = out_valid & pass;
    wr_commit = out_commit & pass;
    wr_abort = sdp_written & ~wr_ready;
  end

  assign wr_beat_data = out_data;
  assign wr_desc = out_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      sdp_dropping <= 1'b0;
      sdp_written <= 1'b0;
      sdp_drop <= 1'b0;
    end else begin
      if (out_valid) begin
        sdp_dropping <= ~out_commit & ~pass;
      end else if (wr_abort) begin
        sdp_dropping <= 1'b1;
      end
      if (wr_commit | wr_abort) begin
        sdp_written <= 1'b0;
      end else if (wr_beat_valid) begin
        sdp_written <= 1'b1;
      end
      sdp_drop <= out_valid & out_first & ~wr_room & wr_ready;
    end
  end

endmodule
