// SDP assembly buffer of one stream, read out beat by beat by the SDP writer.
module dpin_sdp_assembler (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] word_data,
  input  logic [3:0]   word_sdp,
  input  logic [3:0]   word_sdp_start,
  input  logic [3:0]   word_sdp_end,
  input  logic         align_lost,

  output logic         sdp_req,
  output logic [6:0]   sdp_length,
  output logic [127:0] sdp_beat,
  output logic         sdp_last,
  input  logic         sdp_grant,
  output logic [2:0]   drop_count
);

  // Buffer words have no reset. A word is read out only below the length of a
  // whole SDP, and every word below it was written for that SDP.
  logic [31:0] buffer [16];
  logic        collecting_q;
  logic        blocked_q;       // SDP refused while the buffer is full, no payload yet
  logic [4:0]  length_q;        // payload words gathered, 0 to 16
  logic        waiting_q;       // a whole SDP waits for the writer
  logic [4:0]  ready_length_q;
  logic [1:0]  read_index;

  // MARKER SEQUENCE
  logic        collecting_d;
  logic        blocked_d;
  logic [4:0]  length_d;
  logic        waiting_d;
  logic [4:0]  ready_length_d;
  logic [2:0]  drops;
  logic [3:0]  store;
  logic [3:0]  restart;

  always_comb begin
    collecting_d = collecting_q;
    blocked_d = blocked_q;
    length_d = length_q;
    waiting_d = waiting_q;
    ready_length_d = ready_length_q;
    drops = '0;

    for (int i = 0; i < 4; i++) begin
      store[i] = 1'b0;
      restart[i] = 1'b0;

      // A dropped SDP is counted only once it has carried payload.
      if (word_sdp_start[i]) begin
        if (collecting_d && (length_d != 5'd0)) begin
          drops = drops + 3'd1;
        end
        blocked_d = waiting_d;
        if (waiting_d) begin
          collecting_d = 1'b0;
        end else begin
          collecting_d = 1'b1;
          restart[i] = 1'b1;
          length_d = '0;
        end
      end else if (word_sdp[i] && collecting_d) begin
        if (length_d == 5'd16) begin
          collecting_d = 1'b0;
          drops = drops + 3'd1;
        end else begin
          store[i] = 1'b1;
          length_d = length_d + 5'd1;
        end
      end else if (word_sdp[i] && blocked_d) begin
        blocked_d = 1'b0;
        drops = drops + 3'd1;
      end else if (word_sdp_end[i]) begin
        if (collecting_d && (length_d != 5'd0)) begin
          waiting_d = 1'b1;
          ready_length_d = length_d;
        end
        collecting_d = 1'b0;
        blocked_d = 1'b0;
      end
    end

    if (align_lost) begin
      if (collecting_q && (length_q != 5'd0)) begin
        drops = drops + 3'd1;
      end
      collecting_d = 1'b0;
      blocked_d = 1'b0;
    end

    if (sdp_grant && sdp_last) begin
      waiting_d = 1'b0;
    end

    // A restart later in the cycle drops the words gathered before it, and they
    // would land on the same buffer words as those after it.
    for (int i = 0; i < 3; i++) begin
      for (int later = i + 1; later < 4; later++) begin
        if (restart[later]) begin
          store[i] = 1'b0;
        end
      end
    end
  end

  // BUFFER WRITE
  // Stored words fill consecutive positions from the base, which is the held
  // length or 0 after a restart, so rows and ranks come from the base alone.
  logic        restarted;
  logic [4:0]  base;
  logic [1:0]  word_rank [4];
  logic [2:0]  stored;
  logic [1:0]  lane_rank [4];
  logic [2:0]  lane_row [4];
  logic [31:0] lane_word [4];
  logic [3:0]  lane_write;

  always_comb begin
    restarted = |restart;
    base = restarted ? 5'd0 : length_q;
    stored = '0;
    for (int i = 0; i < 4; i++) begin
      word_rank[i] = stored[1:0];
      stored = stored + {2'd0, store[i]};
    end
    for (int j = 0; j < 4; j++) begin
      lane_rank[j] = 2'(j) - base[1:0];
      lane_row[j] = base[4:2] + {2'd0, (2'(j) < base[1:0])};
      lane_write[j] = ({1'b0, lane_rank[j]} < stored);
      lane_word[j] = '0;
      for (int i = 0; i < 4; i++) begin
        if (store[i] && (word_rank[i] == lane_rank[j])) begin
          lane_word[j] = lane_word[j] | word_data[32*i +: 32];
        end
      end
    end
  end

  // One gate per buffer word, because a beat is often filled over two cycles.
  for (genvar r = 0; r < 4; r++) begin : g_buffer_row
    for (genvar j = 0; j < 4; j++) begin : g_buffer_word
      logic        word_clk;
      logic [31:0] held;

      dpin_clock_gate u_gate (
        .clk     (clk),
        .enable  (lane_write[j] & (lane_row[j] == 3'(r))),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        held <= lane_word[j];
      end

      assign buffer[4*r + j] = held;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      collecting_q <= 1'b0;
      blocked_q <= 1'b0;
      length_q <= '0;
      waiting_q <= 1'b0;
      ready_length_q <= '0;
      read_index <= '0;
      drop_count <= '0;
    end else begin
      collecting_q <= collecting_d;
      blocked_q <= blocked_d;
      length_q <= length_d;
      waiting_q <= waiting_d;
      ready_length_q <= ready_length_d;
      drop_count <= drops;
      if (sdp_grant) begin
        if (sdp_last) begin
          read_index <= '0;
        end else begin
          read_index <= read_index + 2'd1;
        end
      end
    end
  end

  // READ PORT
  assign sdp_req = waiting_q;
  assign sdp_length = {ready_length_q, 2'b00};
  assign sdp_last = ({1'b0, read_index, 2'b00} + 5'd4 >= ready_length_q);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if ({1'b0, read_index, 2'(j)} < ready_length_q) begin
        sdp_beat[32*j +: 32] = buffer[{read_index, 2'(j)}];
      end else begin
        sdp_beat[32*j +: 32] = '0;
      end
    end
  end

endmodule
