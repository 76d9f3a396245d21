// Flip-flop FIFO that carries tunnel packet beats from the core clock to the transport clock.
module dpin_lane_fifo (
  input  logic         scan_en,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic [2:0]   wr_path,
  input  logic         wr_first,
  input  logic [4:0]   wr_beats,
  output logic [5:0]   wr_free,
  output logic         wr_ready,
  output logic         wr_peer_reset,

  // TRANSPORT SIDE
  input  logic         tp_clk,
  input  logic         tp_rst,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic [2:0]   rd_path,
  output logic         rd_first,
  output logic         rd_pad,
  input  logic         rd_pop,
  output logic         rd_ready,
  output logic         rd_peer_reset
);

  localparam int ENTRY_WIDTH = 137;  // beats, first, path, data

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // crossing registers
  logic                   core_in_reset;
  logic                   core_ack;
  logic                   tp_in_reset;
  logic                   tp_ack;
  logic [5:0]             write_gray;
  logic [5:0]             read_gray;
  logic [ENTRY_WIDTH-1:0] entry [32];

  // CORE SIDE
  logic                   core_clear;
  logic                   accept;
  logic                   discard;
  logic [5:0]             write_ptr;
  logic [5:0]             read_gray_sync;
  logic [5:0]             read_ptr_seen;
  logic [5:0]             free_now;
  logic [5:0]             free_less;
  logic [ENTRY_WIDTH-1:0] write_word;
  logic [31:0]            entry_clk;

  dpin_fifo_reset_link u_core_link (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .peer_in_reset_async (tp_in_reset),
    .peer_ack_async      (tp_ack),
    .finished            (1'b1),
    .in_reset            (core_in_reset),
    .ack                 (core_ack),
    .clear               (core_clear),
    .ready               (wr_ready),
    .peer_reset          (wr_peer_reset),
    .grace               (),
    .finishing           ()
  );

  dpin_sync #(.WIDTH(6)) u_read_gray_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // Beats that meet a reset are dropped up to the next first beat, so no
  // packet tail is ever written without its head.
  assign accept = wr_valid & wr_ready & (~discard | wr_first);

  always_ff @(posedge core_clk) begin
    if (core_rst | core_clear | (wr_valid & ~wr_ready)) begin
      discard <= 1'b1;
    end else if (accept) begin
      discard <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_ptr  <= 6'd0;
      write_gray <= 6'd0;
    end else if (accept) begin
      write_ptr  <= write_ptr + 6'd1;
      write_gray <= to_gray(write_ptr + 6'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_ptr_seen <= 6'd0;
    end else if (wr_ready) begin
      read_ptr_seen <= from_gray(read_gray_sync);
    end
  end

  // The count includes a write of this cycle. Both results are formed from
  // registers, so the late accept only selects between them.
  assign free_now  = 6'd32 - (write_ptr - read_ptr_seen);
  assign free_less = free_now - 6'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst | core_clear | ~wr_ready) begin
      wr_free <= 6'd0;
    end else begin
      wr_free <= accept ? free_less : free_now;
    end
  end

  // ENTRIES
  // A clear loads zeros through the shared write word, so the entries need
  // no reset gate of their own. A reset alone leaves them to the read side.
  assign write_word = core_clear ? '0 : {wr_beats, wr_first, wr_path, wr_data};

  for (genvar i = 0; i < 32; i++) begin : g_entry
    dpin_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (core_clear | (accept & (write_ptr[4:0] == i))),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= write_word;
    end

    assign entry[i] = stored;
  end

  // TRANSPORT SIDE
  logic                   tp_clear;
  logic                   finishing;
  logic                   use_entries;
  logic                   entry_valid;
  logic                   head_entry;
  logic                   pop_entry;
  logic                   pop_any;
  logic [5:0]             read_ptr;
  logic [5:0]             read_next;
  logic [5:0]             write_gray_sync;
  logic [5:0]             write_ptr_seen;
  logic [4:0]             remaining;
  logic [2:0]             packet_path;
  logic [ENTRY_WIDTH-1:0] head;

  dpin_fifo_reset_link u_tp_link (
    .clk                 (tp_clk),
    .rst                 (tp_rst),
    .peer_in_reset_async (core_in_reset),
    .peer_ack_async      (core_ack),
    .finished            (remaining == 5'd0),
    .in_reset            (tp_in_reset),
    .ack                 (tp_ack),
    .clear               (tp_clear),
    .ready               (rd_ready),
    .peer_reset          (rd_peer_reset),
    .grace               (),
    .finishing           (finishing)
  );

  dpin_sync #(.WIDTH(6)) u_write_gray_sync (
    .clk (tp_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // While the core side is in reset it holds its pointer and entries, so the
  // rest of a packet already started is read from what is present.
  assign use_entries = rd_ready | (rd_peer_reset & (remaining != 5'd0));

  // The synchronized pointer is decoded without a further register, so a
  // two-packet burst at Gen4 finds room for its second packet in time.
  // Entries are used only while use_entries holds, so a stale or cleared
  // value outside that window is never acted on.
  assign write_ptr_seen = from_gray(write_gray_sync);

  assign head        = entry[read_ptr[4:0]];
  assign entry_valid = (write_ptr_seen != read_ptr);
  assign head_entry  = use_entries & entry_valid;
  assign rd_pad      = finishing & (remaining != 5'd0) & ~entry_valid;
  assign rd_valid    = head_entry | rd_pad;
  assign rd_data     = rd_pad ? 128'd0 : head[127:0];
  assign rd_path     = rd_pad ? packet_path : head[130:128];
  assign rd_first    = ~rd_pad & head[131];

  assign pop_entry = rd_pop & head_entry;
  assign pop_any   = rd_pop & rd_valid;
  assign read_next = read_ptr + {5'd0, pop_entry};

  always_ff @(posedge tp_clk) begin
    if (tp_clear) begin
      read_ptr  <= 6'd0;
      read_gray <= 6'd0;
    end else if (pop_entry) begin
      read_ptr  <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  // packet in flight
  always_ff @(posedge tp_clk) begin
    if (tp_rst) begin
      remaining   <= 5'd0;
      packet_path <= 3'd0;
    end else if (pop_any) begin
      if (rd_first) begin
        remaining   <= head[136:132] - 5'd1;
        packet_path <= head[130:128];
      end else if (remaining != 5'd0) begin
        remaining <= remaining - 5'd1;
      end
    end
  end

endmodule
