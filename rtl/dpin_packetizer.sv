// Reads the granted queue, puts the tunnel header in front and writes the lane FIFO.
module dpin_packetizer (
  input  logic                        clk,
  input  logic                        rst,

  // grant from the scheduler
  input  logic                        grant,
  input  logic [4:0]                  pkt_granted,
  input  logic [4:0]                  grant_beats,
  input  logic [2:0]                  grant_path,
  input  logic [6:0]                  grant_hop_id,
  input  logic [8:0]                  grant_length,
  input  logic                        grant_kind,
  input  logic [1:0]                  grant_stream,
  output logic                        pkt_ready,
  output logic                        slot_done,

  // queue read ports
  output logic [4:0]                  rd_start,
  input  logic [4:0]                  rd_beat_valid,
  input  logic [4:0][127:0]           rd_beat_data,

  // lane FIFO write port
  input  logic                        lf_wr_ready,
  output logic                        lf_wr_valid,
  output logic [127:0]                lf_wr_data,
  output logic [2:0]                  lf_wr_path,
  output logic                        lf_wr_first,
  output logic [4:0]                  lf_wr_beats,

  // largest gap count since the last snapshot capture, for PACKET_GAP
  input  logic                        gap_capture,
  output logic [7:0]                  packet_gap
);

  localparam int SDP = 4;

  // HEC over header bits [31:8], CRC-8 polynomial 0x07, MSB first, init 0
  function automatic logic [7:0] hec(input logic [23:0] fields);
    logic [7:0] crc;
    logic       feedback;
    crc = '0;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ fields[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // Queue read starts with the scheduler's grant register, so the queue sees
  // it in the cycle after the decision
  assign rd_start = pkt_granted;

  logic ready_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= lf_wr_ready;
    end
  end

  // START SPACING
  // The next start may follow the current one after exactly its beat count.
  logic [4:0] busy_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_left <= '0;
      pkt_ready <= 1'b1;
    end else if (grant) begin
      busy_left <= grant_beats - 5'd1;
      pkt_ready <= grant_beats <= 5'd2;
    end else begin
      if (busy_left != '0) begin
        busy_left <= busy_left - 5'd1;
      end
      pkt_ready <= busy_left <= 5'd2;
    end
  end

  // HEADER
  // The HopID comes with the grant, from the configuration that chose the
  // packet's credit path.
  logic [3:0] pdf;

  always_comb begin
    if (pkt_granted[SDP]) begin
      pdf = 4'h3;
    end else begin
      pdf = grant_kind ? 4'h2 : 4'h1;
    end
  end

  logic [23:0] header_fields;
  logic        header_pending;
  logic [31:0] header;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_fields  <= '0;
      header_pending <= 1'b0;
      header         <= '0;
    end else begin
      header_pending <= grant;
      if (grant) begin
        header_fields <= {pdf, grant_hop_id, grant_length, grant_stream, 2'b00};
      end
      if (header_pending) begin
        header <= {header_fields, hec(header_fields)};
      end
    end
  end

  // SLOT GENERATOR
  // One slot per output beat. A length that is a multiple of 16 bytes leaves
  // the last input word for an extra beat, which reads nothing from the queue.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       input_beat;
    logic       ok;
    logic [4:0] source;
    logic [2:0] path;
    logic [4:0] beats;
  } slot_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       ok;
    logic [2:0] path;
    logic [4:0] beats;
  } write_t;

  logic       gen_valid;
  logic       gen_ok;
  logic [4:0] gen_source;
  logic [2:0] gen_path;
  logic [4:0] gen_beats;
  logic [4:0] slot_index;
  logic [4:0] slot_final;
  logic       slot_extra;
  logic       slot_last;
  slot_t      slot_now;
  slot_t      slot_read;
  write_t     slot_corner;

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_valid  <= 1'b0;
      gen_ok     <= 1'b0;
      gen_source <= '0;
      gen_path   <= '0;
      gen_beats  <= '0;
      slot_index <= '0;
      slot_final <= '0;
      slot_extra <= 1'b0;
    end else if (grant) begin
      gen_valid  <= 1'b1;
      gen_ok     <= ready_seen;
      gen_source <= pkt_granted;
      gen_path   <= grant_path;
      gen_beats  <= grant_beats;
      slot_index <= '0;
      slot_final <= grant_beats - 5'd1;
      slot_extra <= grant_length[3:0] == 4'h0;
    end else begin
      gen_ok <= gen_ok & ready_seen;
      if (slot_last) begin
        gen_valid <= 1'b0;
      end else begin
        slot_index <= slot_index + 5'd1;
      end
    end
  end

  assign slot_last = slot_index == slot_final;

  always_comb begin
    slot_now.valid      = gen_valid;
    slot_now.first      = slot_index == '0;
    slot_now.input_beat = !(slot_last && slot_extra);
    slot_now.ok         = gen_ok;
    slot_now.source     = gen_source;
    slot_now.path       = gen_path;
    slot_now.beats      = gen_beats;
  end

  // READ MUX AND CORNER REGISTER
  logic [4:0]   select;
  logic [127:0] beat_in;
  logic [127:0] corner;

  always_comb begin
    beat_in = '0;
    for (int q = 0; q < 5; q++) begin
      select[q] = slot_read.valid && slot_read.input_beat && slot_read.source[q] && rd_beat_valid[q];
      beat_in   = beat_in | (rd_beat_data[q] & {128{select[q]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_read   <= '0;
      slot_corner <= '0;
      corner      <= '0;
    end else begin
      slot_read      <= slot_now;
      slot_read.ok   <= slot_now.ok & ready_seen;
      slot_corner.valid <= slot_read.valid;
      slot_corner.first <= slot_read.first;
      slot_corner.ok    <= slot_read.ok & ready_seen;
      slot_corner.path  <= slot_read.path;
      slot_corner.beats <= slot_read.beats;
      corner         <= beat_in;
    end
  end

  // REALIGN AND WRITE
  // Payload word k goes to word k+1, so word 0 carries the header on the
  // first beat and the previous input beat's last word after that.
  logic [31:0] carry_word;
  logic        dropping;
  logic        drop_now;

  assign drop_now = slot_corner.first ? !(slot_corner.ok && ready_seen) :
                                        dropping || !(slot_corner.ok && ready_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_word  <= '0;
      dropping    <= 1'b0;
      lf_wr_valid <= 1'b0;
      lf_wr_data  <= '0;
      lf_wr_path  <= '0;
      lf_wr_first <= 1'b0;
      lf_wr_beats <= '0;
      slot_done   <= 1'b0;
    end else begin
      carry_word  <= corner[127:96];
      lf_wr_valid <= slot_corner.valid && !drop_now;
      slot_done   <= slot_corner.valid;
      if (slot_corner.valid) begin
        dropping    <= drop_now;
        lf_wr_data  <= {corner[95:0], slot_corner.first ? header : carry_word};
        lf_wr_path  <= slot_corner.path;
        lf_wr_first <= slot_corner.first;
        lf_wr_beats <= slot_corner.beats;
      end
    end
  end

  // PACKET SPACING
  // The capture cycle's own count opens the next interval, since the held
  // copy takes packet_gap as it stands in that cycle.
  logic [7:0] gap_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_count <= '0;
    end else if (lf_wr_valid && lf_wr_first) begin
      gap_count <= 8'd1;
    end else if (gap_count != 8'hFF) begin
      gap_count <= gap_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_gap <= '0;
    end else if (gap_capture || gap_count > packet_gap) begin
      packet_gap <= gap_count;
    end
  end

  // GRANT TO LANE FIFO
  // The first beat of a granted packet must be written within 6 cycles of the
  // grant register, so it stands in the lane FIFO at most 7 cycles after it.
  // A packet granted into a lane FIFO that is not ready is dropped whole.
  // Ranged delays are written out with $past for the simulator that signoff uses.
  logic first_write;

  assign first_write = lf_wr_valid && lf_wr_first;

  grant_to_first_beat : assert property (
    @(posedge clk) disable iff (rst || !lf_wr_ready)
    $past(grant, 6) |-> (first_write || $past(first_write, 1) || $past(first_write, 2) ||
                         $past(first_write, 3) || $past(first_write, 4) || $past(first_write, 5))
  );

  first_beat_after_grant : assert property (
    @(posedge clk) disable iff (rst || !lf_wr_ready)
    first_write |-> ($past(grant, 1) || $past(grant, 2) || $past(grant, 3) ||
                     $past(grant, 4) || $past(grant, 5) || $past(grant, 6))
  );

endmodule
