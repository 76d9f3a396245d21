// Weighted deficit round robin over the stream queues and the SDP queue.
module dpin_scheduler #(
  parameter int NUM_STREAMS = 4,
  parameter int DESC_LAG    = 1,  // cycles from rd_start until rd_desc shows the next head
  parameter int FREE_LAG    = 1   // cycles from lf_wr_valid until wr_free counts that write
) (
  input  logic                        clk,
  input  logic                        rst,

  // queue heads
  input  logic [NUM_STREAMS-1:0]      stream_desc_valid,
  input  logic [NUM_STREAMS-1:0][9:0] stream_desc,        // {kind, length_bytes}
  input  logic                        sdp_desc_valid,
  input  logic [8:0]                  sdp_desc,           // {stream, length_bytes}

  // configuration
  input  logic                        sched_enable,
  input  logic [NUM_STREAMS-1:0][2:0] stream_path,
  input  logic [NUM_STREAMS-1:0][7:0] stream_weight,
  input  logic [NUM_STREAMS-1:0][2:0] sdp_path,
  input  logic [7:0]                  sdp_weight,
  input  logic [7:0][9:0]             credit_init,

  // credit counts from the transport side
  input  logic                        credit_update,
  input  logic [7:0][15:0]            returned_core,
  input  logic [7:0][15:0]            sent_core,
  input  logic                        tp_idle_core,
  input  logic                        tp_restart_core,

  // lane FIFO and packetizer
  input  logic [5:0]                  wr_free,
  input  logic                        lf_wr_ready,
  input  logic                        pkt_ready,
  input  logic                        slot_done,

  // grant
  output logic                        grant,
  output logic [4:0]                  pkt_granted,
  output logic [2:0]                  grant_queue,
  output logic [4:0]                  grant_beats,
  output logic [2:0]                  grant_path,
  output logic [8:0]                  grant_length,
  output logic                        grant_kind,
  output logic [1:0]                  grant_stream
);

  localparam int QUEUES = 5;
  localparam int PATHS  = 8;
  localparam int SDP    = 4;
  localparam logic [1:0] BLOCK_CYCLES = 2'(DESC_LAG + 1);

  // STAGE 1: QUEUE HEADS AS THEY ARRIVE
  logic [QUEUES-1:0]      head_valid;
  logic [QUEUES-1:0][8:0] head_length;
  logic [QUEUES-1:0]      head_kind;
  logic [QUEUES-1:0][1:0] head_stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= '0;
      head_length <= '0;
      head_kind   <= '0;
      head_stream <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        head_valid[q]  <= 1'b0;
        head_length[q] <= '0;
        head_kind[q]   <= 1'b0;
        head_stream[q] <= 2'(q);
        if (q < NUM_STREAMS) begin
          head_valid[q]  <= stream_desc_valid[q];
          head_length[q] <= stream_desc[q][8:0];
          head_kind[q]   <= stream_desc[q][9];
        end
      end
      head_valid[SDP]  <= sdp_desc_valid;
      head_length[SDP] <= {2'b00, sdp_desc[6:0]};
      head_stream[SDP] <= sdp_desc[8:7];
    end
  end

  // credit path and weight of each head
  logic [3:0][2:0]        sdp_path_full;
  logic [QUEUES-1:0][2:0] head_path;
  logic [QUEUES-1:0][7:0] weight;
  logic [QUEUES-1:0][4:0] head_extra;  // beats less one, length_bytes[8:4]

  always_comb begin
    sdp_path_full = '0;
    head_path     = '0;
    weight        = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      sdp_path_full[s] = sdp_path[s];
      head_path[s]     = stream_path[s];
      weight[s]        = stream_weight[s];
    end
    head_path[SDP] = sdp_path_full[head_stream[SDP]];
    weight[SDP]    = sdp_weight;
    for (int q = 0; q < QUEUES; q++) begin
      head_extra[q] = head_length[q][8:4];
    end
  end

  // STATE
  logic [PATHS-1:0][15:0] avail;         // credits free on each path
  logic [PATHS-1:0][15:0] seen;          // init plus returned, as already folded into avail
  logic [QUEUES-1:0][8:0] deficit;
  logic [6:0]             reserved;      // lane FIFO beats granted but not yet out of wr_free
  logic [QUEUES-1:0]      pointer;       // thermometer, ones from the round robin position up
  logic [QUEUES-1:0][1:0] block;         // granted queue whose head is still the old one
  logic                   settle;        // flags below are one change behind
  logic                   run;
  logic                   fresh;         // one update seen since the lane FIFO came up
  logic                   lf_ready;
  logic                   update_seen;
  logic [PATHS-1:0][15:0] total;         // init plus returned

  // STAGE 2: FLAGS AND HEADS FOR THE DECISION
  logic [QUEUES-1:0]            cand;
  logic [QUEUES-1:0]            ready;
  logic [QUEUES-1:0][6:0]       need;          // reserved plus beats less one
  logic [QUEUES-1:0][4:0]       dec_extra;
  logic [QUEUES-1:0][PATHS-1:0] dec_path_hit;
  logic [QUEUES-1:0][2:0]       dec_path;
  logic [QUEUES-1:0][8:0]       dec_length;
  logic [QUEUES-1:0]            dec_kind;
  logic [QUEUES-1:0][1:0]       dec_stream;

  // COVER FLAGS
  // Computed from registered state and used one cycle later. Every change that
  // can lower a margin (a grant, a replenish, a fall of init, a re-baseline)
  // sets settle, so a decision never runs on flags older than that change.
  // Lane FIFO room is compared live against need, because wr_free already
  // trails the lane side by four cycles and need only falls between grants.
  logic [QUEUES-1:0]      cand_next;
  logic [QUEUES-1:0]      ready_next;
  logic [QUEUES-1:0]      present;
  logic [PATHS-1:0]       avail_wide;

  logic [PATHS-1:0]      avail_negative;
  logic [PATHS-1:0][4:0] avail_low;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      avail_negative[p] = avail[p][15];
      avail_wide[p]     = !avail[p][15] && (avail[p][14:5] != '0);
      avail_low[p]      = avail[p][4:0];
    end
    for (int q = 0; q < QUEUES; q++) begin
      logic credit_ok;
      logic deficit_ok;
      credit_ok     = avail_wide[head_path[q]] ||
                      (!avail_negative[head_path[q]] && avail_low[head_path[q]] > head_extra[q]);
      deficit_ok    = deficit[q] > {4'b0000, head_extra[q]};
      present[q]    = head_valid[q] && (block[q] == 2'd0);
      cand_next[q]  = present[q] && sched_enable && (weight[q] != '0) && credit_ok;
      ready_next[q] = cand_next[q] && deficit_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand         <= '0;
      ready        <= '0;
      need         <= '0;
      dec_extra    <= '0;
      dec_path_hit <= '0;
      dec_path     <= '0;
      dec_length   <= '0;
      dec_kind     <= '0;
      dec_stream   <= '0;
    end else begin
      cand       <= cand_next;
      ready      <= ready_next;
      dec_extra  <= head_extra;
      dec_path   <= head_path;
      dec_length <= head_length;
      dec_kind   <= head_kind;
      dec_stream <= head_stream;
      for (int q = 0; q < QUEUES; q++) begin
        dec_path_hit[q] <= PATHS'(1) << head_path[q];
        need[q]         <= reserved + {2'b00, head_extra[q]};
      end
    end
  end

  // DECISION
  logic              go;
  logic [QUEUES-1:0] request;
  logic [QUEUES-1:0] room;
  logic [QUEUES-1:0] upper;
  logic [QUEUES-1:0] pick;
  logic              pick_any;
  logic              replenish;

  assign go = !settle && run && pkt_ready;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      room[q] = {1'b0, wr_free} > need[q];
    end
  end

  assign request = ready & room & {QUEUES{go}};
  assign upper   = request & pointer;

  always_comb begin
    logic [QUEUES-1:0] source;
    logic              taken;
    source = (upper != '0) ? upper : request;
    taken  = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      pick[q] = source[q] && !taken;
      taken   = taken || source[q];
    end
  end

  assign pick_any  = request != '0;
  assign replenish = !settle && run && (ready == '0) && (cand != '0) && (block == '0);

  // granted head, one-hot select
  logic [4:0]       pick_extra;
  logic [PATHS-1:0] pick_path_hit;

  always_comb begin
    pick_extra    = '0;
    pick_path_hit = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pick_extra    = pick_extra | (dec_extra[q] & {5{pick[q]}});
      pick_path_hit = pick_path_hit | (dec_path_hit[q] & {PATHS{pick[q]}});
    end
  end

  // DEFICITS
  always_ff @(posedge clk) begin
    if (rst) begin
      deficit <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (pick[q]) begin
          deficit[q] <= deficit[q] + {4'b1111, ~dec_extra[q]};
        end else if (replenish && cand[q]) begin
          deficit[q] <= deficit[q] + {1'b0, weight[q]};
        end else if (!head_valid[q] && block[q] == 2'd0) begin
          deficit[q] <= '0;
        end
      end
    end
  end

  // A granted queue is held off until its next head has come through stage 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      block <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (pick[q]) begin
          block[q] <= BLOCK_CYCLES;
        end else if (block[q] != 2'd0) begin
          block[q] <= block[q] - 2'd1;
        end
      end
    end
  end

  logic [QUEUES-1:0] pick_upper;

  always_comb begin
    logic seen_pick;
    seen_pick = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      seen_pick     = seen_pick | pick[q];
      pick_upper[q] = seen_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '1;
    end else if (pick_any) begin
      pointer <= pick_upper;
    end
  end

  // CREDITS
  // Returns and init changes reach avail through total and seen, one cycle
  // late, and only in a cycle without a grant on the same path.
  logic                   rebase;
  logic [PATHS-1:0]       fall;
  logic [PATHS-1:0][15:0] change;

  always_ff @(posedge clk) begin
    if (rst) begin
      total <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        total[p] <= {6'b000000, credit_init[p]} + returned_core[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      change[p] = total[p] - seen[p];
      fall[p]   = run && !pick_path_hit[p] && change[p][15];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      avail <= '0;
      seen  <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (rebase) begin
          avail[p] <= total[p] - sent_core[p];
          seen[p]  <= total[p];
        end else if (pick_path_hit[p]) begin
          avail[p] <= avail[p] + {11'h7ff, ~pick_extra};
        end else if (run) begin
          avail[p] <= avail[p] + change[p];
          seen[p]  <= total[p];
        end
      end
    end
  end

  // LANE FIFO ROOM
  // A beat slot leaves reserved in the cycle in which wr_free first counts it.
  logic done_late;

  if (FREE_LAG > 1) begin : g_done_delay
    logic [FREE_LAG-2:0] done_delay;

    always_ff @(posedge clk) begin
      if (rst) begin
        done_delay <= '0;
      end else begin
        done_delay <= (FREE_LAG-1)'({done_delay, slot_done});
      end
    end

    assign done_late = done_delay[FREE_LAG-2];
  end else begin : g_done_now
    assign done_late = slot_done;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved - {6'b000000, done_late} + (pick_any ? {2'b00, pick_extra} + 7'd1 : 7'd0);
    end
  end

  // BASELINE
  // After a core reset, or once the transport side restarts, grants wait for
  // an update taken after the lane FIFO is back up and the lanes are idle.
  // The second update after lf_ready rose was captured after it rose.
  always_ff @(posedge clk) begin
    if (rst) begin
      lf_ready    <= 1'b0;
      update_seen <= 1'b0;
    end else begin
      lf_ready    <= lf_wr_ready;
      update_seen <= credit_update;
    end
  end

  assign rebase = !run && lf_ready && update_seen && fresh && tp_idle_core && !tp_restart_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      run   <= 1'b0;
      fresh <= 1'b0;
    end else if (!lf_ready || (update_seen && tp_restart_core)) begin
      run   <= 1'b0;
      fresh <= 1'b0;
    end else begin
      if (rebase) begin
        run <= 1'b1;
      end
      if (update_seen) begin
        fresh <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 1'b1;
    end else begin
      settle <= pick_any || replenish || rebase || (fall != '0);
    end
  end

  // GRANT
  logic [2:0] pick_queue;
  logic [2:0] pick_path;
  logic [8:0] pick_length;
  logic       pick_kind;
  logic [1:0] pick_stream;

  always_comb begin
    pick_queue  = '0;
    pick_path   = '0;
    pick_length = '0;
    pick_kind   = 1'b0;
    pick_stream = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pick_queue  = pick_queue | (3'(q) & {3{pick[q]}});
      pick_path   = pick_path | (dec_path[q] & {3{pick[q]}});
      pick_length = pick_length | (dec_length[q] & {9{pick[q]}});
      pick_kind   = pick_kind | (dec_kind[q] & pick[q]);
      pick_stream = pick_stream | (dec_stream[q] & {2{pick[q]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant        <= 1'b0;
      pkt_granted  <= '0;
      grant_queue  <= '0;
      grant_beats  <= '0;
      grant_path   <= '0;
      grant_length <= '0;
      grant_kind   <= 1'b0;
      grant_stream <= '0;
    end else begin
      grant       <= pick_any;
      pkt_granted <= pick;
      if (pick_any) begin
        grant_queue  <= pick_queue;
        grant_beats  <= pick_extra + 5'd1;
        grant_path   <= pick_path;
        grant_length <= pick_length;
        grant_kind   <= pick_kind;
        grant_stream <= pick_stream;
      end
    end
  end

endmodule
