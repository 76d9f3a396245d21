// Stream packer that packs one stream's words into queue beats and gathers its SDPs.
module dpin_stream_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] word_data,
  input  logic [3:0]   word_kind,
  input  logic [3:0]   word_valid,
  input  logic [3:0]   word_sdp,
  input  logic [3:0]   word_sdp_start,
  input  logic [3:0]   word_sdp_end,
  input  logic         mtp_start,
  input  logic         align_lost,
  input  logic         ingress_disabled,

  input  logic         wr_room,
  input  logic         wr_ready,
  output logic         wr_beat_valid,
  output logic [127:0] wr_beat_data,
  output logic         wr_commit,
  output logic [9:0]   wr_desc,        // {kind, length_bytes}
  output logic         wr_abort,
  output logic [2:0]   drop_count,

  output logic         sdp_req,
  output logic [6:0]   sdp_length,
  output logic [127:0] sdp_beat,
  output logic         sdp_last,
  input  logic         sdp_grant,
  output logic [2:0]   sdp_drop_count
);

  // A new packet is taken only while at most this many beats wait in the word ring.
  // With 4 more beats in the cycle of the check, one more while the open packet
  // closes and one commit without a beat, at most 8 beats (32 words) are ever held.
  localparam logic [3:0] ADMIT_BEATS = 4'd3;

  // WORD RING STATE
  // Ring words and closed records have no reset. They are read only between
  // the reset pointers, and a beat word past the packet end is forced to zero.
  logic [31:0] ring [32];
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [3:0]  pending_beats;

  // OPEN PACKET STATE
  logic        open_q;
  logic        dropping_q;
  logic        kind_q;
  logic [6:0]  count_q;
  logic        seen_q;

  // CLOSED PACKET FIFO
  logic [7:0]  closed [8];  // {kind, length_words}
  logic [3:0]  closed_write;
  logic [3:0]  closed_read;

  // PACKET BOUNDARIES
  logic        open_d;
  logic        dropping_d;
  logic        kind_d;
  logic [6:0]  count_d;
  logic        admit;
  logic [3:0]  accept;
  logic [3:0]  beat_start;
  logic [3:0]  local_drop;
  logic [3:0]  close_valid;
  logic [7:0]  close_record [4];
  logic        idle_close;
  logic        stop_close;

  always_comb begin
    open_d = open_q;
    dropping_d = dropping_q;
    kind_d = kind_q;
    count_d = count_q;
    admit = (pending_beats <= ADMIT_BEATS);
    idle_close = mtp_start & open_q & ~seen_q;
    stop_close = ingress_disabled & open_q;

    for (int i = 0; i < 4; i++) begin
      accept[i] = 1'b0;
      beat_start[i] = 1'b0;
      local_drop[i] = 1'b0;
      close_valid[i] = 1'b0;
      close_record[i] = {kind_d, count_d};

      if (word_valid[i]) begin
        if (open_d & (word_kind[i] != kind_d)) begin
          close_valid[i] = ~dropping_d;
          open_d = 1'b0;
        end
        if (!open_d) begin
          dropping_d = ~admit;
          local_drop[i] = ~admit;
          kind_d = word_kind[i];
          count_d = 7'd0;
        end
        accept[i] = ~dropping_d;
        beat_start[i] = ~dropping_d & (count_d[1:0] == 2'd0);
        count_d = count_d + 7'd1;
        open_d = 1'b1;
        if (count_d == 7'd64) begin
          close_valid[i] = ~dropping_d;
          close_record[i] = {kind_d, count_d};
          open_d = 1'b0;
        end
      end
    end

    // Words never share a cycle with the MTP start or the disabled ingress, so
    // slot 0 of the record is free.
    if (idle_close | stop_close) begin
      close_valid[0] = ~dropping_q;
      open_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      dropping_q <= 1'b0;
      kind_q <= 1'b0;
      count_q <= '0;
      seen_q <= 1'b0;
    end else begin
      open_q <= open_d;
      dropping_q <= dropping_d;
      kind_q <= kind_d;
      count_q <= count_d;
      if (mtp_start) begin
        seen_q <= 1'b0;
      end else if (|word_valid) begin
        seen_q <= 1'b1;
      end
    end
  end

  // RING WRITE
  // Accepted words fill consecutive lanes from the write pointer, so each lane's
  // row and rank follow from the registered pointer and only the count is late.
  logic [1:0]  word_rank [4];
  logic [2:0]  accepted;
  logic [1:0]  lane_rank [4];
  logic [2:0]  lane_row [4];
  logic [31:0] lane_word [4];
  logic [3:0]  lane_write;

  always_comb begin
    accepted = '0;
    for (int i = 0; i < 4; i++) begin
      word_rank[i] = accepted[1:0];
      accepted = accepted + {2'd0, accept[i]};
    end
    for (int j = 0; j < 4; j++) begin
      lane_rank[j] = 2'(j) - write_pointer[1:0];
      lane_row[j] = write_pointer[4:2] + {2'd0, (2'(j) < write_pointer[1:0])};
      lane_write[j] = ({1'b0, lane_rank[j]} < accepted);
      lane_word[j] = '0;
      for (int i = 0; i < 4; i++) begin
        if (accept[i] && (word_rank[i] == lane_rank[j])) begin
          lane_word[j] = lane_word[j] | word_data[32*i +: 32];
        end
      end
    end
  end

  // One gate per ring word, because a row is often filled over two cycles.
  for (genvar r = 0; r < 8; r++) begin : g_ring_row
    for (genvar j = 0; j < 4; j++) begin : g_ring_word
      logic        word_clk;
      logic [31:0] stored;

      dpin_clock_gate u_gate (
        .clk     (clk),
        .enable  (lane_write[j] & (lane_row[j] == 3'(r))),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= lane_word[j];
      end

      assign ring[4*r + j] = stored;
    end
  end

  // CLOSED PACKET WRITE
  logic [2:0] closed_rank [4];
  logic [2:0] closes;

  always_comb begin
    closes = '0;
    for (int i = 0; i < 4; i++) begin
      closed_rank[i] = closed_write[2:0] + closes;
      closes = closes + {2'd0, close_valid[i]};
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_closed
    logic       record_write;
    logic [7:0] record;
    logic       record_clk;
    logic [7:0] stored;

    always_comb begin
      record_write = 1'b0;
      record = close_record[0];
      for (int i = 0; i < 4; i++) begin
        if (close_valid[i] && (closed_rank[i] == 3'(e))) begin
          record_write = 1'b1;
          record = close_record[i];
        end
      end
    end

    dpin_clock_gate u_gate (
      .clk     (clk),
      .enable  (record_write),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= record;
    end

    assign closed[e] = stored;
  end

  // BEAT SELECTION
  logic [5:0]  available;
  logic        head_closed;
  logic [6:0]  head_length;
  logic        head_kind;
  logic [6:0]  sent_q;
  logic [6:0]  remaining;
  logic [2:0]  take;
  logic        take_commit;
  logic        take_entry;
  logic [2:0]  row_this;
  logic [2:0]  row_next;
  logic [31:0] read_lane [4];
  logic [127:0] take_data;
  logic [2:0]  starts;
  logic [2:0]  local_drops;

  always_comb begin
    available = write_pointer - read_pointer;
    head_closed = (closed_write != closed_read);
    {head_kind, head_length} = head_closed ? closed[closed_read[2:0]] : 8'd0;
    remaining = head_length - sent_q;
    if (head_closed) begin
      take_entry = 1'b1;
      take_commit = (remaining <= 7'd4);
      take = (remaining > 7'd4) ? 3'd4 : remaining[2:0];
    end else begin
      take_entry = (available >= 6'd4);
      take_commit = 1'b0;
      take = (available >= 6'd4) ? 3'd4 : 3'd0;
    end

    row_this = read_pointer[4:2];
    row_next = read_pointer[4:2] + 3'd1;
    for (int j = 0; j < 4; j++) begin
      if (2'(j) < read_pointer[1:0]) begin
        read_lane[j] = ring[{row_next, 2'(j)}];
      end else begin
        read_lane[j] = ring[{row_this, 2'(j)}];
      end
    end
    for (int k = 0; k < 4; k++) begin
      if ((3'(k) < take) && !rst) begin
        take_data[32*k +: 32] = read_lane[2'(read_pointer[1:0] + 2'(k))];
      end else begin
        take_data[32*k +: 32] = '0;
      end
    end

    starts = '0;
    local_drops = '0;
    for (int i = 0; i < 4; i++) begin
      starts = starts + {2'd0, beat_start[i]};
      local_drops = local_drops + {2'd0, local_drop[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      closed_write <= '0;
      closed_read <= '0;
      sent_q <= '0;
      pending_beats <= '0;
    end else begin
      write_pointer <= write_pointer + 6'(accepted);
      read_pointer <= read_pointer + 6'(take);
      closed_write <= closed_write + 4'(closes);
      if (take_entry & take_commit) begin
        closed_read <= closed_read + 4'd1;
        sent_q <= '0;
      end else begin
        sent_q <= sent_q + 7'(take);
      end
      pending_beats <= pending_beats + {1'b0, starts} - {3'd0, take != 3'd0};
    end
  end

  // OUTPUT REGISTER
  logic         out_valid;
  logic         out_first;
  logic         out_commit;
  logic [127:0] out_data;
  logic [9:0]   out_desc;

  logic         out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_commit <= 1'b0;
    end else begin
      out_valid <= take != 3'd0;
      out_first <= take_entry & (sent_q == 7'd0);
      out_commit <= take_entry & take_commit;
    end
  end

  // Reset opens the gate and loads zero data through the beat selection.
  dpin_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (rst | take_entry),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= take_data;
    if (rst) begin
      out_desc <= '0;
    end else begin
      out_desc <= {head_kind, head_length, 2'b00};
    end
  end

  // QUEUE WRITE PORT
  // Room is tested as the first beat is offered, so that every earlier beat and
  // commit is already counted by the queue. The beat valid and commit are therefore
  // combinational from wr_room and wr_ready. A packet meets no room while the queue
  // is not ready (a reset on either side), and is then dropped without a count.
  logic packet_dropping;
  logic packet_written;
  logic entry;
  logic pass;
  logic room_drop;

  always_comb begin
    entry = out_valid | out_commit;
    if (out_first) begin
      pass = wr_room;
    end else begin
      pass = ~packet_dropping & wr_ready;
    end
    wr_beat_valid = out_valid & pass;
    wr_commit = out_commit & pass;
    wr_abort = packet_written & ~wr_ready;
    room_drop = out_valid & out_first & ~wr_room & wr_ready;
  end

  assign wr_beat_data = out_data;
  assign wr_desc = out_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_dropping <= 1'b0;
      packet_written <= 1'b0;
      drop_count <= '0;
    end else begin
      if (entry) begin
        packet_dropping <= ~out_commit & ~pass;
      end else if (wr_abort) begin
        packet_dropping <= 1'b1;
      end
      if (wr_commit | wr_abort) begin
        packet_written <= 1'b0;
      end else if (wr_beat_valid) begin
        packet_written <= 1'b1;
      end
      drop_count <= local_drops + {2'd0, room_drop};
    end
  end

  // SDP ASSEMBLY
  dpin_sdp_assembler u_sdp (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .word_data      (word_data),
    .word_sdp       (word_sdp),
    .word_sdp_start (word_sdp_start),
    .word_sdp_end   (word_sdp_end),
    .align_lost     (align_lost),
    .sdp_req        (sdp_req),
    .sdp_length     (sdp_length),
    .sdp_beat       (sdp_beat),
    .sdp_last       (sdp_last),
    .sdp_grant      (sdp_grant),
    .drop_count     (sdp_drop_count)
  );

endmodule
