// Two-clock packet queue on a pair of register file macros.
module dpin_queue #(
  parameter int DEPTH      = 128,  // beats, 128 or 64
  parameter int MAX_BEATS  = 16,   // beats of the longest packet
  parameter int DESC_WIDTH = 10
) (
  input  logic                  scan_en,

  // WRITE SIDE
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_beat_valid,
  input  logic [127:0]          wr_beat_data,
  input  logic                  wr_commit,
  input  logic [DESC_WIDTH-1:0] wr_desc,
  input  logic                  wr_abort,
  output logic                  wr_room,
  output logic                  wr_ready,
  output logic                  wr_peer_reset,

  // READ SIDE
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_desc_valid,
  output logic [DESC_WIDTH-1:0] rd_desc,
  output logic [4:0]            rd_desc_beats,
  input  logic                  rd_start,
  output logic                  rd_beat_valid,
  output logic [127:0]          rd_beat_data,
  output logic                  rd_beat_last,
  output logic                  rd_ready,
  output logic                  rd_peer_reset
);

  localparam int ADDR_WIDTH  = (DEPTH > 64) ? 7 : 6;
  localparam int PTR_WIDTH   = ADDR_WIDTH + 1;
  localparam int ENTRY_WIDTH = DESC_WIDTH + 5;
  localparam logic [PTR_WIDTH-1:0] ROOM_LIMIT = PTR_WIDTH'(DEPTH - MAX_BEATS);

  function automatic logic [PTR_WIDTH-1:0] to_gray(input logic [PTR_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] from_gray(input logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] value;
    value[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [3:0] to_desc_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_desc_gray(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // crossing registers
  logic                   wr_in_reset;
  logic                   wr_ack;
  logic                   rd_in_reset;
  logic                   rd_ack;
  logic [3:0]             desc_write_gray;
  logic [PTR_WIDTH-1:0]   read_gray;
  logic [3:0]             desc_read_gray;
  logic [ENTRY_WIDTH-1:0] desc_entry [8];

  // WRITE SIDE
  logic                   wr_clear;
  logic                   wr_packet_open;
  logic                   beat_accept;
  logic                   commit_accept;
  logic                   discard;
  logic [PTR_WIDTH-1:0]   write_ptr;
  logic [4:0]             packet_beats;
  logic [4:0]             packet_total;
  logic [3:0]             desc_write_ptr;
  logic [PTR_WIDTH-1:0]   read_gray_sync;
  logic [PTR_WIDTH-1:0]   read_ptr_seen;
  logic [3:0]             desc_read_gray_sync;
  logic [3:0]             desc_read_ptr_seen;
  logic [PTR_WIDTH-1:0]   beats_used;
  logic [3:0]             descs_used;

  dpin_fifo_reset_link u_wr_link (
    .clk                 (wr_clk),
    .rst                 (wr_rst),
    .peer_in_reset_async (rd_in_reset),
    .peer_ack_async      (rd_ack),
    .finished            (1'b1),
    .in_reset            (wr_in_reset),
    .ack                 (wr_ack),
    .clear               (wr_clear),
    .ready               (wr_ready),
    .peer_reset          (wr_peer_reset),
    .grace               (),
    .finishing           ()
  );

  dpin_sync #(.WIDTH(PTR_WIDTH)) u_read_gray_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  dpin_sync #(.WIDTH(4)) u_desc_read_gray_sync (
    .clk (wr_clk),
    .d   (desc_read_gray),
    .q   (desc_read_gray_sync)
  );

  // A packet that meets a reset of either side is dropped whole: its beats
  // are ignored up to its commit, which is not published.
  assign wr_packet_open = (packet_beats != 5'd0);
  assign beat_accept    = wr_beat_valid & wr_ready & ~discard & ~wr_abort;
  assign packet_total   = beat_accept ? packet_beats + 5'd1 : packet_beats;
  assign commit_accept  = wr_commit & wr_ready & ~discard & ~wr_abort & (wr_packet_open | beat_accept);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      discard <= 1'b0;
    end else if (wr_commit | wr_abort) begin
      discard <= 1'b0;
    end else if ((wr_clear & wr_packet_open) | (wr_beat_valid & ~wr_ready)) begin
      discard <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      write_ptr <= '0;
    end else if (wr_abort) begin
      write_ptr <= write_ptr - PTR_WIDTH'(packet_beats);
    end else if (beat_accept) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst | wr_clear | wr_commit | wr_abort) begin
      packet_beats <= 5'd0;
    end else if (beat_accept) begin
      packet_beats <= packet_total;
    end
  end

  // descriptor FIFO
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      desc_write_ptr  <= 4'd0;
      desc_write_gray <= 4'd0;
    end else if (commit_accept) begin
      desc_write_ptr  <= desc_write_ptr + 4'd1;
      desc_write_gray <= to_desc_gray(desc_write_ptr + 4'd1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_desc
    always_ff @(posedge wr_clk) begin
      if (wr_clear) begin
        desc_entry[i] <= '0;
      end else if (commit_accept && (desc_write_ptr[2:0] == i)) begin
        desc_entry[i] <= {packet_total, wr_desc};
      end
    end
  end

  // room
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      read_ptr_seen      <= '0;
      desc_read_ptr_seen <= 4'd0;
    end else if (wr_ready) begin
      read_ptr_seen      <= from_gray(read_gray_sync);
      desc_read_ptr_seen <= from_desc_gray(desc_read_gray_sync);
    end
  end

  // A packet still open here commits before or with the next packet's first
  // beat, so its descriptor is counted as used. Beats of an open packet are
  // already in the write pointer.
  assign beats_used = write_ptr - read_ptr_seen;
  assign descs_used = desc_write_ptr - desc_read_ptr_seen;
  assign wr_room    = wr_ready & (beats_used <= ROOM_LIMIT) & (descs_used <= (wr_packet_open ? 4'd6 : 4'd7));

  // READ SIDE
  logic                   rd_clear;
  logic                   rd_grace;
  logic                   read_open;
  logic                   pop;
  logic                   start;
  logic                   fetch;
  logic                   fetch_last;
  logic                   streaming;
  logic                   pending;
  logic                   head_valid;
  logic                   head_next_valid;
  logic                   data_due;
  logic                   last_due;
  logic [4:0]             fetch_left;
  logic [4:0]             start_beats;
  logic [4:0]             pending_beats;
  logic [PTR_WIDTH-1:0]   read_ptr;
  logic [3:0]             desc_read_ptr;
  logic [3:0]             desc_read_next;
  logic [3:0]             desc_read_step;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [3:0]             desc_write_gray_sync;
  logic [3:0]             desc_write_ptr_seen;
  logic [DESC_WIDTH-1:0]  head_desc;
  logic [4:0]             head_beats;
  logic [63:0]            macro_low;
  logic [63:0]            macro_high;
  logic                   read_clk;

  dpin_fifo_reset_link u_rd_link (
    .clk                 (rd_clk),
    .rst                 (rd_rst),
    .peer_in_reset_async (wr_in_reset),
    .peer_ack_async      (wr_ack),
    .finished            (~streaming & ~pending),
    .in_reset            (rd_in_reset),
    .ack                 (rd_ack),
    .clear               (rd_clear),
    .ready               (rd_ready),
    .peer_reset          (rd_peer_reset),
    .grace               (rd_grace),
    .finishing           ()
  );

  dpin_sync #(.WIDTH(4)) u_desc_write_gray_sync (
    .clk (rd_clk),
    .d   (desc_write_gray),
    .q   (desc_write_gray_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      desc_write_ptr_seen <= 4'd0;
    end else if (rd_ready) begin
      desc_write_ptr_seen <= from_desc_gray(desc_write_gray_sync);
    end
  end

  // head descriptor
  // A start that was decided on an older view is still taken in the first
  // cycles after the write side entered reset, since its data stays put.
  assign read_open       = rd_ready | rd_grace;
  assign rd_desc_valid   = head_valid & ~pending & rd_ready;
  assign pop             = rd_start & head_valid & ~pending & read_open;
  assign desc_read_step  = desc_read_ptr + 4'd1;
  assign desc_read_next  = pop ? desc_read_step : desc_read_ptr;
  assign head_next_valid = pop ? read_open & (desc_write_ptr_seen != desc_read_step) :
                                 read_open & (desc_write_ptr_seen != desc_read_ptr);
  assign head_entry      = pop ? desc_entry[desc_read_step[2:0]] : desc_entry[desc_read_ptr[2:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      desc_read_ptr  <= 4'd0;
      desc_read_gray <= 4'd0;
    end else if (pop) begin
      desc_read_ptr  <= desc_read_next;
      desc_read_gray <= to_desc_gray(desc_read_next);
    end
  end

  // The head copy loads only from an entry that the write side has published.
  // Both candidates are formed from registers, so the late start only selects.
  always_ff @(posedge rd_clk) begin
    if (rd_rst | rd_clear) begin
      head_valid <= 1'b0;
      head_desc  <= '0;
      head_beats <= 5'd0;
    end else begin
      head_valid <= head_next_valid;
      if (head_next_valid) begin
        {head_beats, head_desc} <= head_entry;
      end
    end
  end

  assign rd_desc       = head_desc;
  assign rd_desc_beats = head_beats;

  // beat fetch
  // The macros take the address in the edge after the fetch cycle. The next
  // packet's first beat is always at read_ptr, so the read enable comes from
  // registers alone and the first fetch needs no path from rd_start. A start
  // that comes while a packet streams waits and follows its last beat.
  assign streaming   = (fetch_left != 5'd0);
  assign start       = ~streaming & (pending | pop);
  assign start_beats = pending ? pending_beats : head_beats;
  assign fetch       = start | streaming;
  assign fetch_last  = (start & (start_beats == 5'd1)) | (streaming & (fetch_left == 5'd1));

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      fetch_left <= 5'd0;
    end else if (start) begin
      fetch_left <= start_beats - 5'd1;
    end else if (streaming) begin
      fetch_left <= fetch_left - 5'd1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      pending       <= 1'b0;
      pending_beats <= 5'd0;
    end else if (pop & streaming) begin
      pending       <= 1'b1;
      pending_beats <= head_beats;
    end else if (start) begin
      pending       <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (fetch) begin
      read_ptr  <= read_ptr + 1'b1;
      read_gray <= to_gray(read_ptr + 1'b1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      data_due      <= 1'b0;
      last_due      <= 1'b0;
      rd_beat_valid <= 1'b0;
      rd_beat_last  <= 1'b0;
    end else begin
      data_due      <= fetch;
      last_due      <= fetch_last;
      rd_beat_valid <= data_due;
      rd_beat_last  <= last_due;
    end
  end

  // MACROS
  if (DEPTH > 64) begin : g_macro_128
    dpin_sram_128x64 u_low (
      .wr_clk    (wr_clk),
      .wr_enable (beat_accept),
      .wr_addr   (write_ptr[ADDR_WIDTH-1:0]),
      .wr_data   (wr_beat_data[63:0]),
      .rd_clk    (rd_clk),
      .rd_enable (head_valid | streaming | pending),
      .rd_addr   (read_ptr[ADDR_WIDTH-1:0]),
      .rd_data   (macro_low)
    );

    dpin_sram_128x64 u_high (
      .wr_clk    (wr_clk),
      .wr_enable (beat_accept),
      .wr_addr   (write_ptr[ADDR_WIDTH-1:0]),
      .wr_data   (wr_beat_data[127:64]),
      .rd_clk    (rd_clk),
      .rd_enable (head_valid | streaming | pending),
      .rd_addr   (read_ptr[ADDR_WIDTH-1:0]),
      .rd_data   (macro_high)
    );
  end else begin : g_macro_64
    dpin_sram_64x64 u_low (
      .wr_clk    (wr_clk),
      .wr_enable (beat_accept),
      .wr_addr   (write_ptr[ADDR_WIDTH-1:0]),
      .wr_data   (wr_beat_data[63:0]),
      .rd_clk    (rd_clk),
      .rd_enable (head_valid | streaming | pending),
      .rd_addr   (read_ptr[ADDR_WIDTH-1:0]),
      .rd_data   (macro_low)
    );

    dpin_sram_64x64 u_high (
      .wr_clk    (wr_clk),
      .wr_enable (beat_accept),
      .wr_addr   (write_ptr[ADDR_WIDTH-1:0]),
      .wr_data   (wr_beat_data[127:64]),
      .rd_clk    (rd_clk),
      .rd_enable (head_valid | streaming | pending),
      .rd_addr   (read_ptr[ADDR_WIDTH-1:0]),
      .rd_data   (macro_high)
    );
  end

  // READ REGISTER
  dpin_clock_gate u_read_gate (
    .clk     (rd_clk),
    .enable  (data_due | rd_rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rd_rst) begin
      rd_beat_data <= '0;
    end else begin
      rd_beat_data <= {macro_high, macro_low};
    end
  end

endmodule
