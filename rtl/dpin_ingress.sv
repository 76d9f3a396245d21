// Display lane ingress with deskew, MTP alignment, slot routing and word classification.
module dpin_ingress #(
  parameter int NUM_STREAMS = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [31:0]              dp_lane0_data,
  input  logic                     dp_lane0_ctrl,
  input  logic                     dp_lane0_valid,
  input  logic [31:0]              dp_lane1_data,
  input  logic                     dp_lane1_ctrl,
  input  logic                     dp_lane1_valid,
  input  logic [31:0]              dp_lane2_data,
  input  logic                     dp_lane2_ctrl,
  input  logic                     dp_lane2_valid,
  input  logic [31:0]              dp_lane3_data,
  input  logic                     dp_lane3_ctrl,
  input  logic                     dp_lane3_valid,

  input  logic                     ingress_enable,
  input  logic [191:0]             slot_table_pending,
  input  logic                     slot_table_load_active,

  output logic [127:0]             word_data,
  output logic [3:0]               word_kind,       // 1 for control words
  output logic [4*NUM_STREAMS-1:0] word_valid,      // data or control word of the stream
  output logic [4*NUM_STREAMS-1:0] word_sdp,        // SDP payload word
  output logic [4*NUM_STREAMS-1:0] word_sdp_start,  // SS marker
  output logic [4*NUM_STREAMS-1:0] word_sdp_end,    // SE marker
  output logic                     mtp_start,
  output logic                     align_lost,
  output logic                     align_error,
  output logic                     ingress_disabled  // in step with the word outputs
);

  localparam logic [7:0] CODE_FILL = 8'h02;
  localparam logic [7:0] CODE_SS = 8'h05;
  localparam logic [7:0] CODE_SE = 8'h06;

  // PIN REGISTERS
  logic [31:0] pin_data [4];
  logic [3:0]  pin_ctrl;
  logic [3:0]  pin_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < 4; l++) begin
        pin_data[l] <= '0;
      end
      pin_ctrl <= '0;
      pin_valid <= '0;
    end else begin
      pin_data[0] <= dp_lane0_data;
      pin_data[1] <= dp_lane1_data;
      pin_data[2] <= dp_lane2_data;
      pin_data[3] <= dp_lane3_data;
      pin_ctrl <= {dp_lane3_ctrl, dp_lane2_ctrl, dp_lane1_ctrl, dp_lane0_ctrl};
      pin_valid <= {dp_lane3_valid, dp_lane2_valid, dp_lane1_valid, dp_lane0_valid};
    end
  end

  // DESKEW FIFOS
  logic [31:0] head_data [4];
  logic [3:0]  head_ctrl;
  logic [3:0]  head_header;
  logic [3:0]  not_empty;
  logic [3:0]  full;
  logic [3:0]  write;
  logic [3:0]  pop;
  logic        flush;

  assign write = pin_valid & {4{ingress_enable}};

  for (genvar l = 0; l < 4; l++) begin : g_lane
    dpin_deskew_fifo u_deskew (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .flush       (flush),
      .write       (write[l]),
      .write_data  (pin_data[l]),
      .write_ctrl  (pin_ctrl[l]),
      .pop         (pop[l]),
      .head_data   (head_data[l]),
      .head_ctrl   (head_ctrl[l]),
      .head_header (head_header[l]),
      .not_empty   (not_empty[l]),
      .full        (full[l])
    );
  end

  // ALIGNMENT
  logic       aligned;
  logic [5:0] slot;
  logic       lock;
  logic       advance;
  logic       header_error;
  logic       overflow_error;
  logic       error;
  logic       header_slot;
  logic       payload_slot;
  logic       lost;
  logic       search_overflow;

  always_comb begin
    lock = ~aligned & ingress_enable & (&not_empty) & (&head_header);
    advance = aligned & ingress_enable & (&not_empty);
    if (slot == 6'd0) begin
      header_error = advance & ~(&head_header);
    end else begin
      header_error = advance & (|head_header);
    end
    overflow_error = aligned & ingress_enable & ~advance & (|(write & full));
    error = header_error | overflow_error;
    header_slot = lock | (advance & ~error & (slot == 6'd0));
    payload_slot = advance & ~error & (slot != 6'd0);
    lost = aligned & (error | ~ingress_enable);
    search_overflow = ~aligned & ingress_enable & ~lock & (|(write & full & head_header));

    // A header error pops its slot on every lane and leaves the words behind it, since
    // a leading lane may already hold the next MTPH. An overflow restarts the search
    // from empty FIFOs, because the lanes then hold more words than the skew allows.
    flush = ~ingress_enable | overflow_error | search_overflow;

    for (int l = 0; l < 4; l++) begin
      pop[l] = lock | advance | (~aligned & ingress_enable & not_empty[l] & ~head_header[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      slot <= '0;
    end else begin
      if (lost) begin
        aligned <= 1'b0;
      end else if (lock) begin
        aligned <= 1'b1;
      end
      if (lock) begin
        slot <= 6'd1;
      end else if (advance & ~error) begin
        slot <= slot + 6'd1;
      end
    end
  end

  // SLOT TABLE
  // The configuration receiver holds slot_table_pending from one capture to the
  // next, so it is the pending copy. The first capture after an ls reset loads
  // the active copy too, because no ACT follows it.
  logic [191:0] table_active;
  logic         table_copy;
  logic         table_clk;
  logic         change_armed;
  logic [2:0]   slot_entry;
  logic [NUM_STREAMS-1:0] slot_route;

  assign table_copy = (header_slot & change_armed) | slot_table_load_active;

  dpin_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (rst | table_copy),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      table_active <= '0;
    end else begin
      table_active <= slot_table_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      change_armed <= 1'b0;
    end else if (header_slot) begin
      change_armed <= head_data[0][8];
    end
  end

  assign slot_entry = table_active[3*slot +: 3];

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      slot_route[s] = (slot_entry == 3'(s + 1));
    end
  end

  // SLOT REGISTER
  // The slot words carry no reset. They are loaded only from written FIFO
  // entries and pass on only with slot_valid.
  logic [127:0] slot_data;
  logic [3:0]   slot_ctrl;
  logic         slot_valid;
  logic         slot_header;
  logic         slot_lost;
  logic         slot_disabled;
  logic [NUM_STREAMS-1:0] slot_stream;
  logic         slot_clk;

  dpin_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (payload_slot),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data <= {head_data[3], head_data[2], head_data[1], head_data[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ctrl <= '0;
      slot_valid <= 1'b0;
      slot_header <= 1'b0;
      slot_lost <= 1'b0;
      slot_disabled <= 1'b1;
      slot_stream <= '0;
      align_error <= 1'b0;
    end else begin
      if (payload_slot) begin
        slot_ctrl <= head_ctrl;
        slot_stream <= slot_route;
      end
      slot_valid <= payload_slot & (|slot_route);
      slot_header <= header_slot;
      slot_lost <= lost;
      slot_disabled <= ~ingress_enable;
      align_error <= error;
    end
  end

  // CLASSIFICATION
  logic [NUM_STREAMS-1:0] sdp_open;
  logic [3:0] is_fill;
  logic [3:0] is_start;
  logic [3:0] is_end;
  logic [3:0] is_payload;
  logic [3:0] is_packet;
  logic       open_now;

  always_comb begin
    open_now = |(sdp_open & slot_stream);
    for (int l = 0; l < 4; l++) begin
      is_fill[l] = slot_ctrl[l] & (slot_data[32*l +: 8] == CODE_FILL);
      is_start[l] = slot_ctrl[l] & (slot_data[32*l +: 8] == CODE_SS);
      is_end[l] = slot_ctrl[l] & (slot_data[32*l +: 8] == CODE_SE);
      is_payload[l] = open_now & ~is_fill[l] & ~is_start[l] & ~is_end[l];
      is_packet[l] = ~open_now & ~is_fill[l] & ~is_start[l] & ~is_end[l];
      if (is_start[l]) begin
        open_now = 1'b1;
      end else if (is_end[l]) begin
        open_now = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sdp_open <= '0;
    end else if (slot_lost) begin
      sdp_open <= '0;
    end else if (slot_valid) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (slot_stream[s]) begin
          sdp_open[s] <= open_now;
        end
      end
    end
  end

  // STREAM OUTPUTS
  // Word data and kinds carry no reset and are qualified by the valid bits.
  logic words_clk;

  dpin_clock_gate u_words_gate (
    .clk     (clk),
    .enable  (slot_valid),
    .scan_en (scan_en),
    .gclk    (words_clk)
  );

  always_ff @(posedge words_clk) begin
    word_data <= slot_data;
    word_kind <= slot_ctrl;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= '0;
      word_sdp <= '0;
      word_sdp_start <= '0;
      word_sdp_end <= '0;
      mtp_start <= 1'b0;
      align_lost <= 1'b0;
      ingress_disabled <= 1'b1;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        word_valid[4*s +: 4] <= {4{slot_valid & slot_stream[s]}} & is_packet;
        word_sdp[4*s +: 4] <= {4{slot_valid & slot_stream[s]}} & is_payload;
        word_sdp_start[4*s +: 4] <= {4{slot_valid & slot_stream[s]}} & is_start;
        word_sdp_end[4*s +: 4] <= {4{slot_valid & slot_stream[s]}} & is_end;
      end
      mtp_start <= slot_header;
      align_lost <= slot_lost;
      ingress_disabled <= slot_disabled;
    end
  end

endmodule
