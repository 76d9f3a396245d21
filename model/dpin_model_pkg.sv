`timescale 1ns/1ps

package dpin_model_pkg;

  // SIZES
`ifdef DPIN4
  localparam int NUM_STREAMS   = 4;     // the design's default, which the bench cannot override
`else
  localparam int NUM_STREAMS   = 3;     // the design's default, which the bench cannot override
`endif
  localparam int MAX_STREAMS   = 4;     // STREAM_CFG and SDP_CFG entries in the register map
  localparam int NUM_QUEUES    = 5;
  localparam int SDP_QUEUE     = 4;
  localparam int NUM_PATHS     = 8;
  localparam int NUM_SLOTS     = 64;
  localparam int NUM_LANES     = 4;
  localparam int PACKET_WORDS  = 64;    // 256 bytes
  localparam int SDP_WORDS     = 16;    // 64 bytes
  localparam int ADMIT_BEATS   = 3;     // a packet starts only while at most this many beats wait

  // CONTROL CODES
  localparam logic [7:0] CODE_MTPH = 8'h01;
  localparam logic [7:0] CODE_FILL = 8'h02;
  localparam logic [7:0] CODE_BS   = 8'h03;
  localparam logic [7:0] CODE_BE   = 8'h04;
  localparam logic [7:0] CODE_SS   = 8'h05;
  localparam logic [7:0] CODE_SE   = 8'h06;

  // PACKET KINDS
  localparam logic [3:0] PDF_DATA    = 4'h1;
  localparam logic [3:0] PDF_CONTROL = 4'h2;
  localparam logic [3:0] PDF_SDP     = 4'h3;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_COMMIT        = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] REG_SNAPSHOT      = 12'h014;
  localparam logic [11:0] REG_STREAM_CFG    = 12'h020;
  localparam logic [11:0] REG_SDP_CFG       = 12'h030;
  localparam logic [11:0] REG_SDP_QUEUE_CFG = 12'h040;
  localparam logic [11:0] REG_CREDIT_INIT   = 12'h060;
  localparam logic [11:0] REG_SLOT_TABLE    = 12'h100;
  localparam logic [11:0] REG_PKT_COUNT     = 12'h200;
  localparam logic [11:0] REG_DROP_COUNT    = 12'h220;
  localparam logic [11:0] REG_ALIGN_ERRORS  = 12'h240;
  localparam logic [11:0] REG_PACKET_GAP    = 12'h244;

  localparam logic [31:0] ID_VALUE = 32'h4450_0100;

  localparam int CTRL_LS_HIGH  = 0;
  localparam int CTRL_TP_HIGH  = 1;
  localparam int CTRL_INGRESS  = 8;
  localparam int CTRL_SCHEDULE = 9;

  localparam int IRQ_SDP_DROP    = 5;
  localparam int IRQ_ALIGN_ERROR = 6;

  // Overflow bits of stream queues that are not built read 0.
  localparam logic [6:0] IRQ_MASK = 7'h7F & ~7'((1 << SDP_QUEUE) - (1 << NUM_STREAMS));

  // HEADER
  // CRC-8 with polynomial 0x07 over header bits [31:8], most significant bit first.
  function automatic logic [7:0] header_hec(logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] make_header(logic [3:0] pdf, logic [6:0] hop, int length_bytes,
                                              int stream);
    logic [23:0] upper;
    upper = {pdf, hop, 9'(length_bytes), 2'(stream), 2'b00};
    return {upper, header_hec(upper)};
  endfunction

  function automatic int beats_of(int length_bytes);
    return (length_bytes / 4 + 1 + 3) / 4;
  endfunction

  // CONFIGURATION
  class dpin_config;
    logic [6:0] hop[NUM_STREAMS];
    logic [2:0] path[NUM_STREAMS];
    logic [7:0] weight[NUM_STREAMS];
    logic [6:0] sdp_hop[NUM_STREAMS];
    logic [2:0] sdp_path[NUM_STREAMS];
    logic [7:0] sdp_weight;
    logic [6:0] irq_enable;
    logic [9:0] credit_init[NUM_PATHS];
    logic [2:0] slot[NUM_SLOTS];
    bit         ls_high;
    bit         tp_high;
    bit         ingress_enable;
    bit         sched_enable;

    function new();
      set_reset_values(1'b1);
    endfunction

    // Rate selects survive everything but a power-on reset.
    function void set_reset_values(bit power_on);
      for (int s = 0; s < NUM_STREAMS; s++) begin
        hop[s]      = 7'(s + 8);
        path[s]     = 3'(s);
        weight[s]   = 8'd17;
        sdp_hop[s]  = 7'(s + 16);
        sdp_path[s] = 3'(s + 4);
      end
      sdp_weight = 8'd17;
      irq_enable = 7'h00;
      for (int p = 0; p < NUM_PATHS; p++) begin
        credit_init[p] = 10'd34;
      end
      for (int i = 0; i < NUM_SLOTS; i++) begin
        slot[i] = 3'd0;
      end
      if (power_on) begin
        ls_high = 1'b0;
        tp_high = 1'b0;
      end
      ingress_enable = 1'b0;
      sched_enable   = 1'b0;
    endfunction

    function dpin_config copy();
      dpin_config other = new();
      other.hop            = hop;
      other.path           = path;
      other.weight         = weight;
      other.sdp_hop        = sdp_hop;
      other.sdp_path       = sdp_path;
      other.sdp_weight     = sdp_weight;
      other.irq_enable     = irq_enable;
      other.credit_init    = credit_init;
      other.slot           = slot;
      other.ls_high        = ls_high;
      other.tp_high        = tp_high;
      other.ingress_enable = ingress_enable;
      other.sched_enable   = sched_enable;
      return other;
    endfunction

    static function bit is_stream_cfg(logic [11:0] addr);
      return addr >= REG_STREAM_CFG && addr < REG_STREAM_CFG + 4 * MAX_STREAMS;
    endfunction

    static function bit is_sdp_cfg(logic [11:0] addr);
      return addr >= REG_SDP_CFG && addr < REG_SDP_CFG + 4 * MAX_STREAMS;
    endfunction

    static function int stream_entry(logic [11:0] addr);
      return (addr % (4 * MAX_STREAMS)) / 4;
    endfunction

    // Register image of the working copy at one offset. The entries of streams that
    // are not built read 0 and ignore writes.
    function logic [31:0] read_value(logic [11:0] addr);
      logic [31:0] value = '0;
      int s = stream_entry(addr);
      if (addr == REG_ID) begin
        value = ID_VALUE;
      end else if (addr == REG_CTRL) begin
        value[CTRL_LS_HIGH]  = ls_high;
        value[CTRL_TP_HIGH]  = tp_high;
        value[CTRL_INGRESS]  = ingress_enable;
        value[CTRL_SCHEDULE] = sched_enable;
      end else if (addr == REG_IRQ_ENABLE) begin
        value = {25'h0, irq_enable};
      end else if (is_stream_cfg(addr) && s < NUM_STREAMS) begin
        value = {8'h00, weight[s], 5'h00, path[s], 1'b0, hop[s]};
      end else if (is_sdp_cfg(addr) && s < NUM_STREAMS) begin
        value = {21'h0, sdp_path[s], 1'b0, sdp_hop[s]};
      end else if (addr == REG_SDP_QUEUE_CFG) begin
        value = {8'h00, sdp_weight, 16'h0000};
      end else if (addr >= REG_CREDIT_INIT && addr < REG_CREDIT_INIT + 32) begin
        value = {22'h0, credit_init[(addr - REG_CREDIT_INIT) / 4]};
      end else if (addr >= REG_SLOT_TABLE && addr < REG_SLOT_TABLE + 32) begin
        int i = (addr - REG_SLOT_TABLE) / 4;
        for (int j = 0; j < 8; j++) begin
          value[4*j +: 3] = slot[8*i + j];
        end
      end
      return value;
    endfunction

    // Bits that read back what was written, for the read/write check.
    function logic [31:0] field_mask(logic [11:0] addr);
      if (addr == REG_CTRL) return 32'h0000_0303;
      if (is_stream_cfg(addr)) return 32'h00FF_077F;
      if (is_sdp_cfg(addr)) return 32'h0000_077F;
      if (addr == REG_SDP_QUEUE_CFG) return 32'h00FF_0000;
      if (addr >= REG_CREDIT_INIT && addr < REG_CREDIT_INIT + 32) return 32'h0000_03FF;
      if (addr >= REG_SLOT_TABLE && addr < REG_SLOT_TABLE + 32) return 32'h7777_7777;
      if (addr == REG_IRQ_ENABLE) return 32'h0000_007F;
      return 32'h0;
    endfunction

    function void write_value(logic [11:0] addr, logic [31:0] value);
      int s = stream_entry(addr);
      if (addr == REG_CTRL) begin
        ls_high        = value[CTRL_LS_HIGH];
        tp_high        = value[CTRL_TP_HIGH];
        ingress_enable = value[CTRL_INGRESS];
        sched_enable   = value[CTRL_SCHEDULE];
      end else if (addr == REG_IRQ_ENABLE) begin
        irq_enable = value[6:0] & IRQ_MASK;
      end else if (is_stream_cfg(addr) && s < NUM_STREAMS) begin
        hop[s]    = value[6:0];
        path[s]   = value[10:8];
        weight[s] = value[23:16];
      end else if (is_sdp_cfg(addr) && s < NUM_STREAMS) begin
        sdp_hop[s]  = value[6:0];
        sdp_path[s] = value[10:8];
      end else if (addr == REG_SDP_QUEUE_CFG) begin
        sdp_weight = value[23:16];
      end else if (addr >= REG_CREDIT_INIT && addr < REG_CREDIT_INIT + 32) begin
        credit_init[(addr - REG_CREDIT_INIT) / 4] = value[9:0];
      end else if (addr >= REG_SLOT_TABLE && addr < REG_SLOT_TABLE + 32) begin
        int i = (addr - REG_SLOT_TABLE) / 4;
        for (int j = 0; j < 8; j++) begin
          slot[8*i + j] = value[4*j +: 3];
        end
      end
    endfunction

    // Credit path that a HopID is charged to, or -1.
    function int path_of_hop(logic [6:0] hop_id);
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (hop[s] == hop_id) return path[s];
        if (sdp_hop[s] == hop_id) return sdp_path[s];
      end
      return -1;
    endfunction
  endclass

  // PACKET
  class dpin_packet;
    int          queue;            // 0..3 stream queues, 4 SDP queue
    int          stream;
    logic [3:0]  pdf;
    logic [6:0]  hop;
    int          path;
    logic [31:0] words[$];
    longint      close_seq;        // display slot sequence number that closed it
    realtime     port_time;        // when that slot had left on every lane, or -1
    bit          losable;          // may be lost to a reset or a drop
    bit          may_drop;         // its first word may have met a full packer ring
    bit          pad_allowed;      // may arrive padded with zeros (core reset)
    int          id;

    function new();
      port_time = -1.0;
    endfunction

    function int length_bytes();
      return 4 * words.size();
    endfunction

    function int beats();
      return beats_of(length_bytes());
    endfunction

    function logic [31:0] header();
      return make_header(pdf, hop, length_bytes(), stream);
    endfunction

    // Word k of the tunnel packet: the header, the payload, then zeros.
    function logic [31:0] tunnel_word(int k);
      if (k == 0) return header();
      if (k - 1 < words.size()) return words[k - 1];
      return 32'h0;
    endfunction

    function logic [127:0] beat(int index);
      logic [127:0] value;
      for (int i = 0; i < 4; i++) begin
        value[32*i +: 32] = tunnel_word(4*index + i);
      end
      return value;
    endfunction

    function string describe();
      return $sformatf("#%0d q%0d s%0d pdf %0d hop %0d path %0d %0d bytes", id, queue, stream, pdf,
                       hop, path, length_bytes());
    endfunction
  endclass

  // INGRESS AND PACKER PREDICTION
  class dpin_ingress_model;
    logic [2:0]  active[NUM_SLOTS];
    logic [2:0]  pending[NUM_SLOTS];
    bit          act_seen;         // ACT in the current MTP header
    dpin_config  core_config;      // committed copy used at grant time

    // The word queues are dynamic arrays because the simulator loses pushes and pops
    // made through a variable index into a fixed array of queues of three entries.
    bit          open[NUM_STREAMS];
    bit          open_control[NUM_STREAMS];
    logic [31:0] open_words[][$];
    bit          busy_in_mtp[NUM_STREAMS];

    bit          sdp_open[NUM_STREAMS];
    logic [31:0] sdp_words[][$];

    // Upper bound of the beats that wait in each packer's word ring
    int          ring_beats[NUM_STREAMS];
    longint      ring_seq[NUM_STREAMS];      // next slot cycle that the bound has not seen
    int          commit_only[NUM_STREAMS];   // closes that cost the packer a cycle without a beat
    longint      last_word_seq[NUM_STREAMS];
    bit          open_risky[NUM_STREAMS];
    bit          admission_risk[NUM_QUEUES]; // a packet of the queue may have met a full ring

    longint      seq;              // slot sequence number now being processed
    int          sdp_drops;        // SDPs that the specification drops whatever the timing
    int          next_id;
    dpin_packet  closed[$];        // predicted packets, in order of closing

    function new();
      core_config = new();
      open_words  = new[NUM_STREAMS];
      sdp_words   = new[NUM_STREAMS];
      for (int i = 0; i < NUM_SLOTS; i++) begin
        active[i]  = 3'd0;
        pending[i] = 3'd0;
      end
      reset_state();
    endfunction

    function void reset_state();
      act_seen = 1'b0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        open[s]        = 1'b0;
        busy_in_mtp[s] = 1'b0;
        sdp_open[s]    = 1'b0;
        open_words[s].delete();
        sdp_words[s].delete();
        ring_beats[s]  = 0;
        ring_seq[s]    = seq;
        commit_only[s] = 0;
        open_risky[s]  = 1'b0;
      end
    endfunction

    // PACKER RING BOUND
    // The ingress hands a packer at most one slot a cycle and the packer takes at most
    // one beat a cycle, so counting each slot as one cycle bounds the ring from above.
    // A beat is taken from the cycle after it was written, never the partial last beat
    // of the open packet, and a packet whose last full beat left before its close costs
    // a cycle of its own. Returns the bound at the start of the current slot.
    function int ring_step(int s);
      int waiting = ring_beats[s];
      while (ring_seq[s] <= seq) begin
        bit stuck = open[s] && (open_words[s].size() % 4 != 0);
        if (ring_seq[s] == seq) waiting = ring_beats[s];
        if (commit_only[s] > 0) commit_only[s]--;
        else if (ring_beats[s] > int'(stuck)) ring_beats[s]--;
        ring_seq[s]++;
      end
      return waiting;
    endfunction

    // An ls reset forgets every partial packet. The committed table comes back into
    // both copies when the domain leaves reset, since no ACT follows.
    function void ls_reset();
      reset_state();
      active = pending;
    endfunction

    function int stream_of_slot(int slot_index);
      if (active[slot_index] >= 1 && active[slot_index] <= NUM_STREAMS) begin
        return active[slot_index] - 1;
      end
      return -1;
    endfunction

    function void emit(int queue, int stream, logic [3:0] pdf, logic [31:0] words[$]);
      dpin_packet packet = new();
      packet.queue     = queue;
      packet.stream    = stream;
      packet.pdf       = pdf;
      packet.words     = words;
      packet.close_seq = seq;
      packet.id        = next_id++;
      if (queue == SDP_QUEUE) begin
        packet.hop  = core_config.sdp_hop[stream];
        packet.path = core_config.sdp_path[stream];
      end else begin
        packet.hop  = core_config.hop[stream];
        packet.path = core_config.path[stream];
      end
      closed.push_back(packet);
    endfunction

    function void close_packet(int s);
      if (open[s]) begin
        if (open_words[s].size() % 4 == 0 && last_word_seq[s] != seq) commit_only[s]++;
        emit(s, s, open_control[s] ? PDF_CONTROL : PDF_DATA, open_words[s]);
        if (open_risky[s]) closed[$].may_drop = 1'b1;
        open_risky[s] = 1'b0;
        open[s] = 1'b0;
        open_words[s].delete();
      end
    endfunction

    // Slot 0 of an MTP. Idle streams close here, and an ACT one header
    // earlier switches the table from slot 1 of this MTP.
    function void mtp_header(bit act);
      for (int s = 0; s < NUM_STREAMS; s++) begin
        void'(ring_step(s));
        if (!busy_in_mtp[s]) close_packet(s);
        busy_in_mtp[s] = 1'b0;
      end
      if (act_seen) begin
        active = pending;
      end
      act_seen = act;
    endfunction

    function void stream_word(int s, logic [31:0] data, bit ctrl, int waiting);
      logic [7:0] code = data[7:0];
      if (ctrl && code == CODE_FILL) return;

      if (ctrl && code == CODE_SS) begin
        if (sdp_open[s]) sdp_drops++;
        sdp_open[s] = 1'b1;
        sdp_words[s].delete();
        return;
      end

      if (ctrl && code == CODE_SE) begin
        if (sdp_open[s]) begin
          if (sdp_words[s].size() > SDP_WORDS) begin
            sdp_drops++;
          end else if (sdp_words[s].size() > 0) begin
            emit(SDP_QUEUE, s, PDF_SDP, sdp_words[s]);
          end
        end
        sdp_open[s] = 1'b0;
        sdp_words[s].delete();
        return;
      end

      if (sdp_open[s]) begin
        sdp_words[s].push_back(data);
        return;
      end

      busy_in_mtp[s] = 1'b1;
      if (open[s] && open_control[s] != ctrl) close_packet(s);
      if (!open[s]) begin
        open[s]         = 1'b1;
        open_control[s] = ctrl;
        open_risky[s]   = (waiting > ADMIT_BEATS);
        if (open_risky[s]) admission_risk[s] = 1'b1;
      end
      if (open_words[s].size() % 4 == 0) ring_beats[s]++;
      last_word_seq[s] = seq;
      open_words[s].push_back(data);
      if (open_words[s].size() == PACKET_WORDS) close_packet(s);
    endfunction

    // Slots 1..63: one word per lane, lane 0 first.
    function void slot_words(int slot_index, logic [31:0] data[NUM_LANES], bit ctrl[NUM_LANES]);
      int s = stream_of_slot(slot_index);
      int waiting;
      if (s < 0) return;
      waiting = ring_step(s);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        stream_word(s, data[lane], ctrl[lane], waiting);
      end
    endfunction
  endclass

  // CREDITS
  // Router side of a credit path: what it granted, what it holds, what it gave back.
  class dpin_credit_pool;
    int window[NUM_PATHS];
    int held[NUM_PATHS];           // received and not yet returned
    int consumed[NUM_PATHS];       // held and free to return
    longint received[NUM_PATHS];
    longint returned[NUM_PATHS];

    function new();
      for (int p = 0; p < NUM_PATHS; p++) window[p] = 34;
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < NUM_PATHS; p++) begin
        held[p]     = 0;
        consumed[p] = 0;
        received[p] = 0;
        returned[p] = 0;
      end
    endfunction

    function int available(int p);
      return window[p] - held[p];
    endfunction

    // False when the sender had no credits for the packet.
    function bit charge(int p, int beats);
      if (beats > available(p)) return 1'b0;
      held[p]     += beats;
      received[p] += beats;
      return 1'b1;
    endfunction

    function void release_packet(int p, int beats);
      consumed[p] += beats;
    endfunction

    function void give_back(int p, int count);
      held[p]     -= count;
      consumed[p] -= count;
      returned[p] += count;
    endfunction
  endclass

  // PACKET_GAP
  // The gap count, its largest value since the last capture, the copy held at each
  // capture and the readable copy in hclk. A snapshot copies the held value only when
  // the core captured after its request, and an hclk reset clears the readable copy.
  class dpin_gap_model;
    int count;
    int largest;
    int held;
    int readable;
    bit requested;
    bit captured;

    function new();
      count     = 0;
      largest   = 0;
      held      = 0;
      readable  = 0;
      requested = 1'b0;
      captured  = 1'b0;
    endfunction

    // One core cycle. A capture takes the largest count of the cycles before it, and
    // the capture cycle's own count opens the next interval.
    function void core_cycle(bit in_reset, bit first_beat, bit capture);
      if (capture) begin
        held    = largest;
        largest = count;
        if (requested) captured = 1'b1;
      end else if (count > largest) begin
        largest = count;
      end
      if (in_reset) begin
        count   = 0;
        largest = 0;
      end else if (first_beat) begin
        count = 1;
      end else if (count < 255) begin
        count++;
      end
    endfunction

    // A SNAPSHOT write, which is ignored while one is in progress.
    function void request();
      if (!requested) begin
        requested = 1'b1;
        captured  = 1'b0;
      end
    endfunction

    // SNAPSHOT reads 0 again. False when no capture answered the request.
    function bit complete();
      bit answered = !requested || captured;
      if (requested && captured) readable = held;
      requested = 1'b0;
      return answered;
    endfunction

    function void hclk_reset();
      readable  = 0;
      requested = 1'b0;
    endfunction

    // The same rule over given cycles: the count in cycle t, and the value that a
    // capture in cycle closing copies after a capture in cycle opening. reset_last is
    // the last cycle of the last core reset, and first_beats are in order.
    static function int count_at(longint reset_last, longint first_beats[$], longint t);
      longint origin = reset_last + 1;
      foreach (first_beats[i]) begin
        if (first_beats[i] < t && first_beats[i] > origin) origin = first_beats[i];
      end
      return (t - origin > 255) ? 255 : int'(t - origin);
    endfunction

    static function int interval_largest(longint reset_last, longint first_beats[$], longint opening,
                                         longint closing);
      longint start = (reset_last >= opening) ? reset_last + 1 : opening;
      int     largest = 0;
      if (closing <= start) return 0;
      largest = count_at(reset_last, first_beats, closing - 1);
      foreach (first_beats[i]) begin
        if (first_beats[i] >= start && first_beats[i] < closing) begin
          int count = count_at(reset_last, first_beats, first_beats[i]);
          if (count > largest) largest = count;
        end
      end
      return largest;
    endfunction
  endclass

endpackage
