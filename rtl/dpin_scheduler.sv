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
  input  logic [NUM_STREAMS-1:0][6:0] stream_hop_id,
  input  logic [NUM_STREAMS-1:0][2:0] stream_path,
  input  logic [NUM_STREAMS-1:0][7:0] stream_weight,
  input  logic [NUM_STREAMS-1:0][6:0] sdp_hop_id,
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
  output logic [6:0]                  grant_hop_id,
  output logic [8:0]                  grant_length,
  output logic                        grant_kind,
  output logic [1:0]                  grant_stream
);

  localparam int QUEUES = 5;
  localparam int PATHS  = 8;
  localparam int SDP    = 4;
  localparam logic [1:0] BLOCK_CYCLES = 2'(DESC_LAG + 1);

  // QUEUE HEADS AND CONFIGURATION
  // The credit path and the enable are registered beside each head, so the
  // decision below starts from registers alone. The HopID is registered with
  // the path and goes out with the grant. Taken any later, a COMMIT could give
  // a packet the HopID of one configuration and the credit charge of another.
  logic [3:0][2:0] sdp_path_full;
  logic [3:0][6:0] sdp_hop_full;

  always_comb begin
    sdp_path_full = '0;
    sdp_hop_full  = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      sdp_path_full[s] = sdp_path[s];
      sdp_hop_full[s]  = sdp_hop_id[s];
    end
  end

  logic [QUEUES-1:0]            head_valid;
  logic [QUEUES-1:0][8:0]       head_length;
  logic [QUEUES-1:0]            head_kind;
  logic [QUEUES-1:0][1:0]       head_stream;
  logic [QUEUES-1:0][PATHS-1:0] head_path_hit;
  logic [QUEUES-1:0][6:0]       head_hop_id;
  logic [QUEUES-1:0][7:0]       weight;
  logic [QUEUES-1:0]            enabled;        // scheduling on and weight not 0

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid    <= '0;
      head_length   <= '0;
      head_kind     <= '0;
      head_stream   <= '0;
      head_path_hit <= '0;
      head_hop_id   <= '0;
      weight        <= '0;
      enabled       <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        head_valid[q]    <= 1'b0;
        head_length[q]   <= '0;
        head_kind[q]     <= 1'b0;
        head_stream[q]   <= 2'(q);
        head_path_hit[q] <= '0;
        head_hop_id[q]   <= '0;
        weight[q]        <= '0;
        enabled[q]       <= 1'b0;
        if (q < NUM_STREAMS) begin
          head_valid[q]    <= stream_desc_valid[q];
          head_length[q]   <= stream_desc[q][8:0];
          head_kind[q]     <= stream_desc[q][9];
          head_path_hit[q] <= PATHS'(1) << stream_path[q];
          head_hop_id[q]   <= stream_hop_id[q];
          weight[q]        <= stream_weight[q];
          enabled[q]       <= sched_enable && (stream_weight[q] != '0);
        end
      end
      head_valid[SDP]    <= sdp_desc_valid;
      head_length[SDP]   <= {2'b00, sdp_desc[6:0]};
      head_stream[SDP]   <= sdp_desc[8:7];
      head_path_hit[SDP] <= PATHS'(1) << sdp_path_full[sdp_desc[8:7]];
      head_hop_id[SDP]   <= sdp_hop_full[sdp_desc[8:7]];
      weight[SDP]        <= sdp_weight;
      enabled[SDP]       <= sched_enable && (sdp_weight != '0);
    end
  end

  logic [QUEUES-1:0][4:0] head_extra;    // beats less one, length_bytes[8:4]
  logic [QUEUES-1:0][4:0] head_beats;
  logic [QUEUES-1:0][2:0] head_path;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_extra[q] = head_length[q][8:4];
      head_beats[q] = head_extra[q] + 5'd1;
      head_path[q]  = '0;
      for (int p = 0; p < PATHS; p++) begin
        head_path[q] = head_path[q] | (3'(p) & {3{head_path_hit[q][p]}});
      end
    end
  end

  // STATE
  logic [PATHS-1:0][15:0] avail;         // credits free on each path
  logic [PATHS-1:0][15:0] seen;          // init plus returned, as already folded into avail
  logic [PATHS-1:0][15:0] total;         // init plus returned
  logic [PATHS-1:0][15:0] sent_held;     // sent_core one cycle late
  logic [QUEUES-1:0][8:0] deficit;
  logic [6:0]             reserved;      // lane FIFO beats granted but not yet out of wr_free
  logic [QUEUES-1:0]      pointer;       // thermometer, ones from the round robin position up
  logic [QUEUES-1:0][1:0] block;         // granted queue whose head is still the old one
  logic                   run;
  logic                   fresh;         // one update seen since the lane FIFO came up
  logic                   lf_ready;
  logic                   update_seen;
  logic                   done_late;

  // COVER FLAGS
  // Every flag is formed from the state as it stands in this cycle, and the
  // same cycle writes the state back. The credit check splits avail at bit 5,
  // since B never exceeds 32. The values that a grant would store are formed
  // beside the flags, so the grant only selects among them.
  logic [PATHS-1:0]        avail_wide;   // at least 32
  logic [PATHS-1:0]        avail_sign;
  logic [QUEUES-1:0][15:0] path_avail;
  logic [QUEUES-1:0]       credit_ok;
  logic [QUEUES-1:0]       deficit_ok;
  logic [QUEUES-1:0][15:0] credit_left;  // avail of the head's path less B
  logic [QUEUES-1:0][8:0]  deficit_left; // deficit less B
  logic [QUEUES-1:0][8:0]  deficit_fill; // deficit plus weight
  logic [QUEUES-1:0][6:0]  need;         // reserved plus B less one
  logic [QUEUES-1:0][6:0]  reserve;      // reserved after a grant of the head
  logic [QUEUES-1:0]       present;
  logic [QUEUES-1:0]       cand;
  logic [QUEUES-1:0]       ready;
  logic [QUEUES-1:0]       room;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      avail_sign[p] = avail[p][15];
      avail_wide[p] = !avail[p][15] && (avail[p][14:5] != '0);
    end
    for (int q = 0; q < QUEUES; q++) begin
      logic wide;
      logic sign;
      path_avail[q] = '0;
      wide          = 1'b0;
      sign          = 1'b0;
      for (int p = 0; p < PATHS; p++) begin
        path_avail[q] = path_avail[q] | (avail[p] & {16{head_path_hit[q][p]}});
        wide          = wide | (avail_wide[p] & head_path_hit[q][p]);
        sign          = sign | (avail_sign[p] & head_path_hit[q][p]);
      end
      credit_ok[q]    = wide || (!sign && (path_avail[q][4:0] > head_extra[q]));
      deficit_ok[q]   = (deficit[q][8:5] != '0) || (deficit[q][4:0] > head_extra[q]);
      credit_left[q]  = path_avail[q] + {11'h7ff, ~head_extra[q]};
      deficit_left[q] = deficit[q] + {4'b1111, ~head_extra[q]};
      deficit_fill[q] = deficit[q] + {1'b0, weight[q]};
      need[q]         = reserved + {2'b00, head_extra[q]};
      reserve[q]      = need[q] + {6'b000000, !done_late};
      present[q]      = head_valid[q] && (block[q] == 2'd0);
      cand[q]         = present[q] && enabled[q] && credit_ok[q];
      ready[q]        = cand[q] && deficit_ok[q];
      room[q]         = {1'b0, wr_free} > need[q];
    end
  end

  // DECISION
  // No grant follows a grant in the next cycle. The packetizer holds one
  // header at a time, and its pkt_ready does not yet count the grant in the
  // grant register. pkt_ready arrives late and is common to all queues, so it
  // gates the one-hot result rather than the requests.
  logic              go;
  logic [QUEUES-1:0] request;
  logic [QUEUES-1:0] upper;
  logic [QUEUES-1:0] first;
  logic [QUEUES-1:0] pick;
  logic              pick_any;
  logic              replenish;

  assign go      = run && pkt_ready && !grant;
  assign request = ready & room;
  assign upper   = request & pointer;

  always_comb begin
    logic [QUEUES-1:0] source;
    logic              taken;
    source = (upper != '0) ? upper : request;
    taken  = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      first[q] = source[q] && !taken;
      taken    = taken || source[q];
    end
  end

  assign pick      = first & {QUEUES{go}};
  assign pick_any  = go && (request != '0);
  assign replenish = run && (ready == '0) && (cand != '0) && (block == '0);

  // granted head, one-hot select
  logic [15:0]      pick_left;
  logic [6:0]       pick_reserve;
  logic [PATHS-1:0] pick_path_hit;

  always_comb begin
    pick_left     = '0;
    pick_reserve  = '0;
    pick_path_hit = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pick_left     = pick_left | (credit_left[q] & {16{pick[q]}});
      pick_reserve  = pick_reserve | (reserve[q] & {7{pick[q]}});
      pick_path_hit = pick_path_hit | (head_path_hit[q] & {PATHS{pick[q]}});
    end
  end

  // DEFICITS
  always_ff @(posedge clk) begin
    if (rst) begin
      deficit <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (pick[q]) begin
          deficit[q] <= deficit_left[q];
        end else if (replenish && cand[q]) begin
          deficit[q] <= deficit_fill[q];
        end else if (!head_valid[q] && block[q] == 2'd0) begin
          deficit[q] <= '0;
        end
      end
    end
  end

  // HOLD-OFF AND POINTER
  // A granted queue is held off until its next head has come through the
  // head registers. Other queues go on being picked meanwhile.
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
  logic [PATHS-1:0][15:0] change;

  // sent_core is registered beside total. A re-baselining comes in the cycle
  // after an update, when both registers hold the new counts.
  always_ff @(posedge clk) begin
    if (rst) begin
      total     <= '0;
      sent_held <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        total[p]     <= {6'b000000, credit_init[p]} + returned_core[p];
        sent_held[p] <= sent_core[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      change[p] = total[p] - seen[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      avail <= '0;
      seen  <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (rebase) begin
          avail[p] <= total[p] - sent_held[p];
          seen[p]  <= total[p];
        end else if (pick_path_hit[p]) begin
          avail[p] <= pick_left;
        end else if (run) begin
          avail[p] <= avail[p] + change[p];
          seen[p]  <= total[p];
        end
      end
    end
  end

  // LANE FIFO ROOM
  // A beat slot leaves reserved in the cycle in which wr_free first counts it.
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
    end else if (pick_any) begin
      reserved <= pick_reserve;
    end else begin
      reserved <= reserved - {6'b000000, done_late};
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

  // GRANT
  logic [2:0] pick_queue;
  logic [4:0] pick_beats;
  logic [2:0] pick_path;
  logic [6:0] pick_hop_id;
  logic [8:0] pick_length;
  logic       pick_kind;
  logic [1:0] pick_stream;

  always_comb begin
    pick_queue  = '0;
    pick_beats  = '0;
    pick_path   = '0;
    pick_hop_id = '0;
    pick_length = '0;
    pick_kind   = 1'b0;
    pick_stream = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pick_queue  = pick_queue | (3'(q) & {3{pick[q]}});
      pick_beats  = pick_beats | (head_beats[q] & {5{pick[q]}});
      pick_path   = pick_path | (head_path[q] & {3{pick[q]}});
      pick_hop_id = pick_hop_id | (head_hop_id[q] & {7{pick[q]}});
      pick_length = pick_length | (head_length[q] & {9{pick[q]}});
      pick_kind   = pick_kind | (head_kind[q] & pick[q]);
      pick_stream = pick_stream | (head_stream[q] & {2{pick[q]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant        <= 1'b0;
      pkt_granted  <= '0;
      grant_queue  <= '0;
      grant_beats  <= '0;
      grant_path   <= '0;
      grant_hop_id <= '0;
      grant_length <= '0;
      grant_kind   <= 1'b0;
      grant_stream <= '0;
    end else begin
      grant       <= pick_any;
      pkt_granted <= pick;
      if (pick_any) begin
        grant_queue  <= pick_queue;
        grant_beats  <= pick_beats;
        grant_path   <= pick_path;
        grant_hop_id <= pick_hop_id;
        grant_length <= pick_length;
        grant_kind   <= pick_kind;
        grant_stream <= pick_stream;
      end
    end
  end

endmodule
