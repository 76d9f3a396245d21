`timescale 1ns/1ps

module dpin_router (
  input  logic        tl_tp_clk,
  input  logic        tp_rst_n,
  input  logic [63:0] lane0_data,
  input  logic        lane0_valid,
  output logic        lane0_ready,
  input  logic [63:0] lane1_data,
  input  logic        lane1_valid,
  output logic        lane1_ready,
  output logic        credit_valid,
  output logic [2:0]  credit_path,
  output logic [4:0]  credit_count
);
  import dpin_model_pkg::*;
  import dpin_tb_pkg::*;

  typedef struct {
    realtime when;
    int      path;
    int      count;
  } credit_return_t;

  // KNOBS
  int      ready_pct[2];
  int      return_permille;
  bit      chunk_returns;              // returns of 9, 17 or 31 credits
  bit      hold[NUM_PATHS];
  bit      idle_check;
  realtime queue_settle;
  realtime credit_settle;
  int      max_lane_lead;
  int      give_path;                  // one return that the bench asks for, or -1
  int      give_count;

  // STATE
  logic [63:0]    half0[$];
  logic [63:0]    half1[$];
  longint         taken[2];
  bit             open;
  logic [31:0]    header;
  int             beats_needed;
  int             path;
  logic [127:0]   beats[$];
  bit             framing_lost;
  credit_return_t recent[$];
  int             quiet_cycles;
  int             reset_cycles;
  int             ready_run;
  bit             zero_return_pending;
  longint         headers_seen;
  longint         packets_seen;
  int             header_idle[$];      // tp cycles with both lanes idle before each header
  int             idle_run;
  int             idle_before;
  int             idle_failures;

  initial begin
    ready_pct       = '{100, 100};
    return_permille = 300;
    chunk_returns   = 1'b0;
    foreach (hold[p]) hold[p] = 1'b0;
    idle_check      = 1'b0;
    queue_settle    = 200.0;
    credit_settle   = 100.0;
    max_lane_lead   = 3;
    give_path       = -1;
    give_count      = 0;
    idle_run        = 0;
    lane0_ready     = 1'b0;
    lane1_ready     = 1'b0;
    credit_valid    = 1'b0;
    credit_path     = '0;
    credit_count    = '0;
    clear_receiver();
    framing_lost    = 1'b0;
    headers_seen    = 0;
    packets_seen    = 0;
    idle_failures   = 0;
    reset_cycles    = 0;
    zero_return_pending = 1'b0;
  end

  function automatic void clear_receiver();
    half0.delete();
    half1.delete();
    taken        = '{0, 0};
    open         = 1'b0;
    beats.delete();
    recent.delete();
    quiet_cycles = 0;
    ready_run    = 0;
  endfunction

  // PACKET RECEIVER
  function automatic void finish_packet();
    logic [31:0] words[$];
    logic [31:0] payload[$];
    int length = header[20:12];
    foreach (beats[b]) for (int i = 0; i < 4; i++) words.push_back(beats[b][32*i +: 32]);
    for (int k = 1; k <= length / 4; k++) payload.push_back(words[k]);
    for (int k = length / 4 + 1; k < words.size(); k++) begin
      if (words[k] !== 32'h0) begin
        fail($sformatf("HopID %0d: word %0d after the payload is %08h, not zero padding", header[27:21],
                       k, words[k]));
        break;
      end
    end
    env.credits.release_packet(path, beats_needed);
    packets_seen++;
    env.scoreboard.check(header, payload, $realtime);
    open = 1'b0;
    beats.delete();
  endfunction

  function automatic void take_beat(logic [127:0] beat);
    if (framing_lost) return;
    if (!open) begin
      int length;
      header = beat[31:0];
      length = header[20:12];
      headers_seen++;
      header_idle.push_back(idle_before);
      if (header[7:0] !== header_hec(header[31:8])) begin
        fail($sformatf("header %08h has HEC %02h, expected %02h", header, header[7:0],
                       header_hec(header[31:8])));
      end
      if (!(header[31:28] inside {PDF_DATA, PDF_CONTROL, PDF_SDP}) || header[9:8] != 2'b00 ||
          length < 4 || length > 256 || length % 4 != 0 ||
          (header[31:28] == PDF_SDP && length > 64)) begin
        fail($sformatf("header %08h is not a tunnel header, framing lost at %0t", header, $realtime));
        framing_lost = 1'b1;
        return;
      end
      beats_needed = beats_of(length);
      path = env.scoreboard.path_of_hop(header[27:21]);
      if (path < 0) begin
        fail($sformatf("header %08h names HopID %0d that no queue owns", header, header[27:21]));
        framing_lost = 1'b1;
        return;
      end
      if (!env.credits.charge(path, beats_needed)) begin
        fail($sformatf("packet %08h of %0d beats on credit path %0d arrived with %0d credits free at %0t",
                       header, beats_needed, path, env.credits.available(path), $realtime));
        env.credits.held[path] += beats_needed;
      end
      open = 1'b1;
    end
    beats.push_back(beat);
    if (beats.size() == beats_needed) finish_packet();
  endfunction

  // CREDIT RETURNS
  function automatic int recent_total(int p);
    int total = 0;
    foreach (recent[i]) if (recent[i].path == p) total += recent[i].count;
    return total;
  endfunction

  function automatic int pick_count(int p);
    int free = env.credits.consumed[p];
    int sizes[$];
    if (free > 31) free = 31;
    if (!chunk_returns) return $urandom_range(1, free);
    if (free >= 9)  sizes.push_back(9);
    if (free >= 17) sizes.push_back(17);
    if (free >= 31) sizes.push_back(31);
    if (sizes.size() > 0) return sizes[$urandom_range(0, sizes.size() - 1)];
    return (quiet_cycles > 40) ? free : 0;
  endfunction

  function automatic void drive_return();
    int candidates[$];
    credit_valid = 1'b0;
    if (give_path >= 0) begin
      credit_valid = 1'b1;
      credit_path  = 3'(give_path);
      credit_count = 5'(give_count);
      env.credits.give_back(give_path, give_count);
      recent.push_back('{when: $realtime, path: give_path, count: give_count});
      give_path = -1;
      return;
    end
    if (zero_return_pending) begin
      zero_return_pending = 1'b0;
      credit_valid = 1'b1;
      credit_path  = 3'($urandom_range(0, 7));
      credit_count = 5'd0;
      return;
    end
    if ($urandom_range(0, 999) >= return_permille) return;
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (!hold[p] && env.credits.consumed[p] > 0) candidates.push_back(p);
    end
    if (candidates.size() == 0) begin
      // A return of zero credits is legal and must change nothing.
      if ($urandom_range(0, 49) == 0) begin
        credit_valid = 1'b1;
        credit_path  = 3'($urandom_range(0, 7));
        credit_count = 5'd0;
      end
      return;
    end
    begin
      int p = candidates[$urandom_range(0, candidates.size() - 1)];
      int count = pick_count(p);
      if (count == 0) return;
      credit_valid = 1'b1;
      credit_path  = 3'(p);
      credit_count = 5'(count);
      env.credits.give_back(p, count);
      recent.push_back('{when: $realtime, path: p, count: count});
    end
  endfunction

  // IDLE LANE CHECK
  function automatic void check_idle();
    int recent_by_path[NUM_PATHS];
    dpin_packet waiting;
    if (!idle_check || ready_run < 4 || idle_failures >= 3) return;
    if (lane0_valid && lane1_valid) return;
    foreach (recent_by_path[p]) recent_by_path[p] = recent_total(p);
    waiting = env.scoreboard.queued_with_credits($realtime, queue_settle, env.credits, recent_by_path);
    if (waiting != null) begin
      idle_failures++;
      fail($sformatf("lane idle at %0t with ready high while %s waits with credits (closed at %0t)",
                     $realtime, waiting.describe(), waiting.port_time));
    end
  endfunction

  // A tp reset shorter than a clock phase still resets the receiver at the next edge.
  bit reset_request;

  always @(negedge tp_rst_n) reset_request = 1'b1;

  // TRANSPORT CLOCK
  // Inputs to the design change on the falling edge of the forwarded clock; outputs
  // launched on a rising edge are read on the following falling edge.
  always @(negedge tl_tp_clk) begin
    if (env == null) begin
      lane0_ready  = 1'b1;
      lane1_ready  = 1'b1;
      credit_valid = 1'b0;
    end else if (!tp_rst_n || reset_request) begin
      reset_request = 1'b0;
      // The receiver and its credit pool reset with the transport layer.
      reset_cycles++;
      if (reset_cycles > 2 && (lane0_valid || lane1_valid)) begin
        fail($sformatf("tl valid high at %0t while tp_rst_n is asserted", $realtime));
      end
      clear_receiver();
      env.credits.clear();
      lane0_ready  = 1'b1;
      lane1_ready  = 1'b1;
      credit_valid = 1'b0;
    end else begin
      bit ready_next[2];
      if (reset_cycles > 0) begin
        reset_cycles        = 0;
        zero_return_pending = 1'b1;
      end
      while (recent.size() > 0 && $realtime - recent[0].when > credit_settle) void'(recent.pop_front());

      idle_before = idle_run;
      idle_run = (lane0_valid || lane1_valid) ? 0 : idle_run + 1;

      ready_next[0] = ($urandom_range(0, 99) < ready_pct[0]);
      ready_next[1] = ($urandom_range(0, 99) < ready_pct[1]);
      check_idle();
      ready_run = (ready_next[0] && ready_next[1]) ? ready_run + 1 : 0;

      if (lane0_valid && ready_next[0]) begin
        half0.push_back(lane0_data);
        taken[0]++;
      end
      if (lane1_valid && ready_next[1]) begin
        half1.push_back(lane1_data);
        taken[1]++;
      end
      if (taken[0] - taken[1] > max_lane_lead || taken[1] - taken[0] > max_lane_lead) begin
        fail($sformatf("lane 0 has sent %0d beats and lane 1 %0d at %0t", taken[0], taken[1],
                       $realtime));
        taken = '{0, 0};
      end
      quiet_cycles++;
      while (half0.size() > 0 && half1.size() > 0) begin
        quiet_cycles = 0;
        take_beat({half1.pop_front(), half0.pop_front()});
      end

      lane0_ready = ready_next[0];
      lane1_ready = ready_next[1];
      drive_return();
    end
  end

  // TEST CONTROLS
  task automatic wait_headers(longint count);
    longint target = headers_seen + count;
    while (headers_seen < target) @(negedge tl_tp_clk);
  endtask

  // Returns count credits of path from the next falling edge on, at most 31 an edge,
  // even while the path is held.
  task automatic give_credits(int path, int count);
    if (count > env.credits.consumed[path]) begin
      fail($sformatf("asked to return %0d credits of path %0d with %0d consumed", count, path,
                     env.credits.consumed[path]));
      return;
    end
    while (count > 0) begin
      give_path  = path;
      give_count = (count > 31) ? 31 : count;
      count -= give_count;
      while (give_path >= 0) @(negedge tl_tp_clk);
    end
  endtask

endmodule
