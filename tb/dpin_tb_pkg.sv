`timescale 1ns/1ps

package dpin_tb_pkg;
  import dpin_model_pkg::*;

  int unsigned failures;

  // Failures are printed and counted so that one run reports all of them; the final
  // summary raises $error once.
  function automatic void fail(string message);
    failures++;
    $display("[%0t] BENCH FAIL %s", $realtime, message);
    if (failures == 30) begin
      $error("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  // AHB TRANSFER
  class ahb_op;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    int          waits;
    bit          error;               // HRESP high as the transfer ended
    bit          done;
    realtime     end_time;            // falling edge after the data phase ends
  endclass

  // TRAFFIC KNOBS
  class dpin_traffic;
    bit enable[NUM_STREAMS];
    int data_pct[NUM_STREAMS];            // stream words that carry data rather than fill
    int control_permille[NUM_STREAMS];
    int sdp_permille[NUM_STREAMS];        // chance per word that an SDP starts
    int sdp_length;                       // payload words of every SDP, 0 for random
    int quota[NUM_STREAMS];               // data words left, -1 without limit
    bit long_sdp[NUM_STREAMS];            // next SDP runs past 16 words
    bit restart_sdp[NUM_STREAMS];         // next SDP is cut by a second SS
    bit back_to_back_sdp[NUM_STREAMS];    // an SDP follows the next one without a gap
    bit act_request;
    int corrupt_mtph_lane;                // -1 or the lane whose next MTPH is spoilt
    int drop_pct;                         // lane valid dropped at random
    int max_skew;
    int stall_lane;
    int stall_cycles;
    bit fixed_leads;                      // lanes hold lead words ahead, with no random drops
    int lead[NUM_LANES];

    function new();
      for (int s = 0; s < NUM_STREAMS; s++) begin
        enable[s]           = 1'b0;
        data_pct[s]         = 70;
        control_permille[s] = 3;
        sdp_permille[s]     = 4;
        quota[s]            = -1;
        long_sdp[s]         = 1'b0;
        restart_sdp[s]      = 1'b0;
        back_to_back_sdp[s] = 1'b0;
      end
      sdp_length        = 0;
      act_request       = 1'b0;
      corrupt_mtph_lane = -1;
      drop_pct          = 5;
      max_skew          = 3;
      stall_lane        = -1;
      stall_cycles      = 0;
      fixed_leads       = 1'b0;
      foreach (lead[l]) lead[l] = 0;
    endfunction

    function void set_all(bit on);
      for (int s = 0; s < NUM_STREAMS; s++) enable[s] = on;
    endfunction
  endclass

  // DISPLAY SOURCE OF ONE STREAM
  class dpin_stream_source;
    int          stream;
    bit          in_sdp;
    int          sdp_left;
    bit          cut_pending;
    longint      last_sdp_mtp;
    dpin_traffic traffic;
    logic [32:0] script[$];               // {ctrl, data} words sent ahead of everything else
    logic [31:0] last_data;
    bit          start_sdp;

    function new(int stream_index, dpin_traffic knobs);
      stream       = stream_index;
      traffic      = knobs;
      in_sdp       = 1'b0;
      start_sdp    = 1'b0;
      last_sdp_mtp = -2;
    endfunction

    function void fill(output logic [31:0] data, output bit ctrl);
      data = {$urandom() & 32'hFFFF_FF00} | CODE_FILL;
      ctrl = 1'b1;
    endfunction

    function void next_word(longint mtp, output logic [31:0] data, output bit ctrl);
      if (!in_sdp && script.size() > 0) begin
        {ctrl, data} = script.pop_front();
        return;
      end
      if (in_sdp) begin
        if (cut_pending && sdp_left == 3) begin
          cut_pending = 1'b0;
          sdp_left    = 1 + $urandom_range(0, 5);
          data        = CODE_SS;
          ctrl        = 1'b1;
        end else if (sdp_left > 0) begin
          sdp_left--;
          data = $urandom();
          ctrl = ($urandom_range(0, 19) == 0);
          if (ctrl) data[7:0] = CODE_BS;
        end else begin
          in_sdp = 1'b0;
          data   = CODE_SE;
          ctrl   = 1'b1;
          // The next SDP may start at once, while this one still waits for the writer.
          if (traffic.back_to_back_sdp[stream]) begin
            traffic.back_to_back_sdp[stream] = 1'b0;
            start_sdp = 1'b1;
          end
        end
        return;
      end

      if (!traffic.enable[stream] || traffic.quota[stream] == 0) begin
        fill(data, ctrl);
        return;
      end

      // One SDP a stream every other MTP keeps the SDP writer ahead of the next SS.
      if (start_sdp || (traffic.quota[stream] < 0 && mtp > last_sdp_mtp + 1 &&
                        $urandom_range(0, 999) < traffic.sdp_permille[stream])) begin
        start_sdp    = 1'b0;
        in_sdp       = 1'b1;
        last_sdp_mtp = mtp;
        sdp_left     = (traffic.sdp_length > 0) ? traffic.sdp_length : $urandom_range(1, SDP_WORDS);
        if (traffic.long_sdp[stream]) begin
          traffic.long_sdp[stream] = 1'b0;
          sdp_left = SDP_WORDS + $urandom_range(1, 4);
        end
        if (traffic.restart_sdp[stream]) begin
          traffic.restart_sdp[stream] = 1'b0;
          sdp_left    = 8;
          cut_pending = 1'b1;
        end
        data = CODE_SS;
        ctrl = 1'b1;
        return;
      end

      if (traffic.quota[stream] < 0 &&
          $urandom_range(0, 999) < traffic.control_permille[stream]) begin
        // Half of the control words repeat the bits of the last data word, so
        // that only the control flag tells the two apart.
        data = {$urandom() & 32'hFFFF_FF00} | ($urandom_range(0, 1) ? CODE_BS : CODE_BE);
        if ($urandom_range(0, 1) && !(last_data[7:0] inside {CODE_MTPH, CODE_FILL, CODE_SS, CODE_SE})) begin
          data = last_data;
        end
        ctrl = 1'b1;
        return;
      end

      if ($urandom_range(0, 99) < traffic.data_pct[stream]) begin
        if (traffic.quota[stream] > 0) traffic.quota[stream]--;
        data      = $urandom();
        ctrl      = 1'b0;
        last_data = data;
        return;
      end

      fill(data, ctrl);
    endfunction
  endclass

  // SCOREBOARD
  // Packets are matched in order per flow: the packets of each stream queue, then the
  // SDPs of each stream. A COMMIT can land on a packet at any time between the close
  // that the model sees and its grant, so a packet may carry the HopID of the
  // configuration committed at its close or of any configuration sent since, and a
  // flow never goes back to an older one.
  class dpin_scoreboard;
    dpin_packet expected[2*MAX_STREAMS][$];
    dpin_packet awaiting_port[$];          // closed, last slot still in the driver
    bit         loss_window;
    bit         pad_window;
    bit         loss_queue[NUM_QUEUES];   // drops expected on these queues
    int         received[NUM_QUEUES];
    int         received_sdp[NUM_STREAMS];  // SDP queue arrivals by source stream
    int         lost[NUM_QUEUES];
    int         padded;
    int         total_expected;
    bit         trace;                    // +trace prints every packet
    dpin_config configs[$];               // committed or in transfer, oldest first
    int         settled;                  // the last one seen committed
    int         first_config[int];        // by packet id
    int         flow_config[2*MAX_STREAMS];

    static function int flow_of(int queue, int stream);
      return (queue == SDP_QUEUE) ? MAX_STREAMS + stream : stream;
    endfunction

    static function int header_flow(logic [31:0] header);
      return (header[31:28] == PDF_SDP) ? MAX_STREAMS + int'(header[11:10]) : int'(header[11:10]);
    endfunction

    static function bit same_routes(dpin_config a, dpin_config b);
      return a.hop == b.hop && a.path == b.path && a.sdp_hop == b.sdp_hop && a.sdp_path == b.sdp_path;
    endfunction

    // A configuration on its way to the core, or one that has reached it.
    function void offer(dpin_config incoming);
      if (configs.size() == 0 || !same_routes(configs[$], incoming)) configs.push_back(incoming.copy());
    endfunction

    function void settle(dpin_config committed);
      offer(committed);
      settled = configs.size() - 1;
    endfunction

    // The first configuration left to the packet whose header matches, or -1.
    function int header_config(dpin_packet packet, logic [31:0] header);
      int flow = flow_of(packet.queue, packet.stream);
      int first = first_config.exists(packet.id) ? first_config[packet.id] : 0;
      if (flow_config[flow] > first) first = flow_config[flow];
      for (int c = first; c < configs.size(); c++) begin
        logic [6:0] hop = (packet.queue == SDP_QUEUE) ? configs[c].sdp_hop[packet.stream] :
                                                        configs[c].hop[packet.stream];
        if (make_header(packet.pdf, hop, packet.length_bytes(), packet.stream) === header) return c;
      end
      return -1;
    endfunction

    // Credit path of a HopID in the newest configuration that names it, or -1.
    function int path_of_hop(logic [6:0] hop_id);
      for (int c = configs.size() - 1; c >= 0; c--) begin
        int path = configs[c].path_of_hop(hop_id);
        if (path >= 0) return path;
      end
      return -1;
    endfunction

    function void add(dpin_packet packet);
      first_config[packet.id] = settled;
      packet.losable     = loss_window || loss_queue[packet.queue] || packet.may_drop;
      if (trace) $display("[%0t] model closes %s", $realtime, packet.describe());
      packet.pad_allowed = pad_window;
      expected[flow_of(packet.queue, packet.stream)].push_back(packet);
      awaiting_port.push_back(packet);
      total_expected++;
    endfunction

    // The driver calls this once every lane has sent slot sequence numbers below done.
    function void slots_done(longint done, realtime now);
      while (awaiting_port.size() > 0 && awaiting_port[0].close_seq < done) begin
        awaiting_port[0].port_time = now;
        void'(awaiting_port.pop_front());
      end
    endfunction

    function void count_arrival(dpin_packet packet);
      received[packet.queue]++;
      if (packet.queue == SDP_QUEUE) received_sdp[packet.stream]++;
    endfunction

    function void mark_pending_losable(bit pad);
      foreach (expected[flow]) begin
        foreach (expected[flow][i]) begin
          expected[flow][i].losable = 1'b1;
          if (pad) expected[flow][i].pad_allowed = 1'b1;
        end
      end
    endfunction

    function int outstanding();
      int count = 0;
      foreach (expected[flow]) count += expected[flow].size();
      return count;
    endfunction

    function int outstanding_strict();
      int count = 0;
      foreach (expected[flow]) begin
        foreach (expected[flow][i]) begin
          if (!expected[flow][i].losable) count++;
        end
      end
      return count;
    endfunction

    // Losable packets that were never delivered are written off.
    function void forget_losable();
      foreach (expected[flow]) begin
        dpin_packet kept[$];
        foreach (expected[flow][i]) begin
          if (expected[flow][i].losable) lost[expected[flow][i].queue]++;
          else kept.push_back(expected[flow][i]);
        end
        expected[flow] = kept;
      end
    endfunction

    static function bit same_words(logic [31:0] a[$], logic [31:0] b[$]);
      if (a.size() != b.size()) return 1'b0;
      foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
      return 1'b1;
    endfunction

    static function string first_difference(logic [31:0] actual[$], logic [31:0] golden[$]);
      foreach (actual[i]) begin
        if (i >= golden.size() || actual[i] !== golden[i]) begin
          return $sformatf(", payload word %0d is %08h, expected %08h", i, actual[i],
                           (i < golden.size()) ? golden[i] : 32'h0);
        end
      end
      return "";
    endfunction

    // A cut packet keeps a prefix of its payload and is zero after it.
    static function bit padded_words(logic [31:0] actual[$], logic [31:0] golden[$]);
      int first = -1;
      if (actual.size() != golden.size()) return 1'b0;
      foreach (actual[i]) begin
        if (first < 0 && actual[i] !== golden[i]) first = i;
        if (first >= 0 && actual[i] !== 32'h0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void check(logic [31:0] header, logic [31:0] payload[$], realtime now);
      logic [6:0] hop = header[27:21];
      int flow = header_flow(header);
      if (trace) $display("[%0t] router takes %08h", now, header);
      while (1) begin
        dpin_packet front;
        int used;
        if (expected[flow].size() == 0) begin
          fail($sformatf("packet on HopID %0d that the model never made (header %08h) at %0t", hop,
                         header, now));
          return;
        end
        front = expected[flow][0];
        used = header_config(front, header);
        if (used >= 0 && same_words(payload, front.words)) begin
          count_arrival(front);
          flow_config[flow] = used;
          void'(expected[flow].pop_front());
          return;
        end
        if (used >= 0 && front.pad_allowed && padded_words(payload, front.words)) begin
          count_arrival(front);
          flow_config[flow] = used;
          padded++;
          $display("[%0t] padded packet accepted: %s", now, front.describe());
          void'(expected[flow].pop_front());
          return;
        end
        if (front.losable) begin
          lost[front.queue]++;
          void'(expected[flow].pop_front());
          continue;
        end
        // Resynchronise on a later exact match so that one loss is reported once.
        for (int k = 1; k < expected[flow].size(); k++) begin
          int later = header_config(expected[flow][k], header);
          if (later >= 0 && same_words(payload, expected[flow][k].words)) begin
            fail($sformatf("%0d packets on HopID %0d missing before %s at %0t, the first %s closed at %0t",
                           k, hop, expected[flow][k].describe(), now, front.describe(), front.port_time));
            for (int i = 0; i < k; i++) lost[expected[flow][0].queue]++;
            repeat (k) void'(expected[flow].pop_front());
            count_arrival(expected[flow][0]);
            flow_config[flow] = later;
            void'(expected[flow].pop_front());
            return;
          end
        end
        fail($sformatf("packet on HopID %0d differs from the model: header %08h, expected %s (header %08h)%s at %0t",
                       hop, header, front.describe(), front.header(),
                       (used >= 0) ? first_difference(payload, front.words) : "", now));
        void'(expected[flow].pop_front());
        return;
      end
    endfunction

    // Conservative view at the ports of a whole packet waiting with credits.
    function dpin_packet queued_with_credits(realtime now, realtime settle, dpin_credit_pool pool,
                                             int recent_returns[NUM_PATHS]);
      int demand[NUM_PATHS];
      dpin_packet candidate[$];
      foreach (demand[p]) demand[p] = 0;
      foreach (expected[hop]) begin
        foreach (expected[hop][i]) begin
          dpin_packet packet = expected[hop][i];
          if (packet.port_time >= 0) demand[packet.path] += packet.beats();
          if (!packet.losable && packet.port_time >= 0 && now - packet.port_time >= settle) begin
            candidate.push_back(packet);
          end
        end
      end
      foreach (candidate[i]) begin
        int p = candidate[i].path;
        if (pool.window[p] - pool.held[p] - recent_returns[p] - demand[p] >= 0) return candidate[i];
      end
      return null;
    endfunction
  endclass

  // ENVIRONMENT SHARED BY THE BENCH MODULES
  class dpin_env;
    dpin_traffic        traffic;
    dpin_stream_source  source[NUM_STREAMS];
    dpin_ingress_model  model;
    dpin_scoreboard     scoreboard;
    dpin_credit_pool    credits;
    dpin_config         work;              // the registers as written
    dpin_config         committed;         // the last configuration that reached the domains

    function new();
      traffic    = new();
      model      = new();
      scoreboard = new();
      credits    = new();
      work       = new();
      committed  = new();
      for (int s = 0; s < NUM_STREAMS; s++) source[s] = new(s, traffic);
      scoreboard.settle(committed);
    endfunction

    function void take_committed();
      committed = work.copy();
      scoreboard.settle(committed);
      model.core_config = committed;
      model.pending     = committed.slot;
      for (int p = 0; p < NUM_PATHS; p++) credits.window[p] = committed.credit_init[p];
    endfunction
  endclass

  dpin_env env;

endpackage
