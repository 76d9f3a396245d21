`timescale 1ns/1ps

module dpin_tb;
  import dpin_model_pkg::*;
  import dpin_tb_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk      = 1'b0;
  logic hclk          = 1'b0;
  logic ls_clk_uhbr20 = 1'b0;
  logic ls_clk_uhbr10 = 1'b0;
  logic tp_clk_gen4   = 1'b0;
  logic tp_clk_gen3   = 1'b0;
  logic scan_clk      = 1'b0;
  logic core_rst_n    = 1'b0;
  logic hresetn       = 1'b0;
  logic ls_rst_n      = 1'b0;
  logic tp_rst_n      = 1'b0;

  real  core_half = 0.5;
  bit   scan_toggle;
  logic scan_mode     = 1'b0;

  // PORTS
  logic [3:0][31:0] dp_data;
  logic [3:0]       dp_ctrl;
  logic [3:0]       dp_valid;
  logic             dp_ls_clk;
  logic [63:0]      tl_lane0_data;
  logic [63:0]      tl_lane1_data;
  logic             tl_lane0_valid;
  logic             tl_lane1_valid;
  logic             tl_lane0_ready;
  logic             tl_lane1_ready;
  logic             tl_credit_valid;
  logic [2:0]       tl_credit_path;
  logic [4:0]       tl_credit_count;
  logic             tl_tp_clk;
  logic             ahb_hsel;
  logic [11:0]      ahb_haddr;
  logic [1:0]       ahb_htrans;
  logic             ahb_hwrite;
  logic [2:0]       ahb_hsize;
  logic [31:0]      ahb_hwdata;
  logic             ahb_hready;
  logic [31:0]      ahb_hrdata;
  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic             ahb_irq;
  logic [7:0]       scan_out;

`ifdef DPIN4
  dpin4 dut (
`else
  dpin dut (
`endif
    .core_clk        (core_clk),
    .hclk            (hclk),
    .ls_clk_uhbr20   (ls_clk_uhbr20),
    .ls_clk_uhbr10   (ls_clk_uhbr10),
    .tp_clk_gen4     (tp_clk_gen4),
    .tp_clk_gen3     (tp_clk_gen3),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .hresetn         (hresetn),
    .ls_rst_n        (ls_rst_n),
    .tp_rst_n        (tp_rst_n),
    .dp_lane0_data   (dp_data[0]),
    .dp_lane1_data   (dp_data[1]),
    .dp_lane2_data   (dp_data[2]),
    .dp_lane3_data   (dp_data[3]),
    .dp_lane0_ctrl   (dp_ctrl[0]),
    .dp_lane1_ctrl   (dp_ctrl[1]),
    .dp_lane2_ctrl   (dp_ctrl[2]),
    .dp_lane3_ctrl   (dp_ctrl[3]),
    .dp_lane0_valid  (dp_valid[0]),
    .dp_lane1_valid  (dp_valid[1]),
    .dp_lane2_valid  (dp_valid[2]),
    .dp_lane3_valid  (dp_valid[3]),
    .dp_ls_clk       (dp_ls_clk),
    .tl_lane0_data   (tl_lane0_data),
    .tl_lane1_data   (tl_lane1_data),
    .tl_lane0_valid  (tl_lane0_valid),
    .tl_lane1_valid  (tl_lane1_valid),
    .tl_lane0_ready  (tl_lane0_ready),
    .tl_lane1_ready  (tl_lane1_ready),
    .tl_credit_valid (tl_credit_valid),
    .tl_credit_path  (tl_credit_path),
    .tl_credit_count (tl_credit_count),
    .tl_tp_clk       (tl_tp_clk),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .scan_mode       (scan_mode),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // A single slave, so the bus HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  // BENCH MODULES
  dpin_dp_driver u_driver (
    .dp_ls_clk  (dp_ls_clk),
    .lane_data  (dp_data),
    .lane_ctrl  (dp_ctrl),
    .lane_valid (dp_valid)
  );

  dpin_router u_router (
    .tl_tp_clk    (tl_tp_clk),
    .tp_rst_n     (tp_rst_n),
    .lane0_data   (tl_lane0_data),
    .lane0_valid  (tl_lane0_valid),
    .lane0_ready  (tl_lane0_ready),
    .lane1_data   (tl_lane1_data),
    .lane1_valid  (tl_lane1_valid),
    .lane1_ready  (tl_lane1_ready),
    .credit_valid (tl_credit_valid),
    .credit_path  (tl_credit_path),
    .credit_count (tl_credit_count)
  );

  dpin_ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hready),
    .hrdata  (ahb_hrdata),
    .hresp   (ahb_hresp)
  );

  dpin_clock_monitor #(.NAME("dp_ls_clk")) u_ls_monitor (.clk(dp_ls_clk));
  dpin_clock_monitor #(.NAME("tl_tp_clk")) u_tp_monitor (.clk(tl_tp_clk));

  // SOURCE CLOCKS
  // Start offsets differ so that no two sources share edges.
  initial begin
    #0.13;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #0.71;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    #0.37;
    forever #0.8 ls_clk_uhbr20 = ~ls_clk_uhbr20;
  end

  initial begin
    #0.59;
    forever #1.6 ls_clk_uhbr10 = ~ls_clk_uhbr10;
  end

  initial begin
    #0.91;
    forever #0.8 tp_clk_gen4 = ~tp_clk_gen4;
  end

  initial begin
    #1.43;
    forever #1.6 tp_clk_gen3 = ~tp_clk_gen3;
  end

  initial begin
    wait (scan_toggle);
    forever #5.0 scan_clk = ~scan_clk;
  end

  // INTERRUPT WATCH
  // A packet that may have met a full packer ring may rightly raise its overflow bit,
  // which the end of the run then checks.
  bit irq_allowed;
  bit irq_reported;
  bit irq_ring;

  always @(posedge hclk) begin
    if (hresetn && ahb_irq !== 1'b0 && !irq_allowed && !irq_reported) begin
      if (ahb_irq === 1'b1 && env.model.admission_risk.or()) begin
        irq_ring = 1'b1;
      end else begin
        irq_reported = 1'b1;
        fail($sformatf("ahb_irq is %b in a run without error events", ahb_irq));
      end
    end
  end

  // PACKET GAP AT THE PORTS
  // Core cycles are counted on the bench's own core_clk. The core reset ends at the
  // second core_clk edge after core_rst_n rises.
  longint  core_cycle;
  realtime core_edge_time;
  longint  reset_ends[$];                 // last core cycle of each core reset
  bit      core_reset_fell;
  int      core_release_edges;
  bit      in_core_reset;

`ifdef GAP_PROBES
  // PROBES
  // Read at mid-cycle inside the design: the lane FIFO write port and the core snapshot
  // capture, which feed the exact PACKET_GAP model and place stimulus against the
  // capture cycle, and the hclk edges at which the core and ls answer a snapshot.
  dpin_gap_model gap_model;
  longint        first_beats[$];          // core cycle of each first beat written into the lane FIFO
  longint        captures[$];             // core cycle of each core snapshot capture
  bit            first_probe;
  bit            capture_probe;
  realtime       core_answers[$];
  realtime       ls_answers[$];
  int            closed_form_misses;

  always @(negedge core_clk) begin
    first_probe   = dut.u_packetizer.lf_wr_valid && dut.u_packetizer.lf_wr_first;
    capture_probe = dut.u_regs.u_core_counters.capture;
  end

  always @(negedge hclk) begin
    if (dut.u_regs.core_snapshot_done) core_answers.push_back($realtime + 1.25);
    if (dut.u_regs.ls_snapshot_done) ls_answers.push_back($realtime + 1.25);
  end

  // The closed form that the port ranges use must give the model's held value at
  // every capture after the first.
  function automatic void check_closed_form();
    longint reset_last = -1000;
    longint recent[$];
    int     value;
    if (captures.size() < 2) return;
    foreach (reset_ends[i]) if (reset_ends[i] < captures[$]) reset_last = reset_ends[i];
    for (int i = first_beats.size() - 1; i >= 0 && first_beats[i] >= captures[$ - 1] - 256; i--) begin
      recent.push_front(first_beats[i]);
    end
    value = dpin_gap_model::interval_largest(reset_last, recent, captures[$ - 1], captures[$]);
    if (value != gap_model.held && closed_form_misses < 3) begin
      closed_form_misses++;
      fail($sformatf("closed form gives %0d for the capture in cycle %0d, the model %0d", value, captures[$],
                     gap_model.held));
    end
  endfunction
`endif

  always @(negedge core_rst_n) core_reset_fell = 1'b1;

  always @(posedge core_clk) begin
    if (!core_rst_n) core_release_edges = 0;
    else if (core_reset_fell) core_release_edges = 1;
    else if (core_release_edges < 3) core_release_edges++;
    core_reset_fell = 1'b0;
    in_core_reset = core_release_edges <= 2;
    core_cycle++;
    core_edge_time = $realtime;
    if (in_core_reset && core_release_edges == 2) reset_ends.push_back(core_cycle);
`ifdef GAP_PROBES
    if (first_probe) first_beats.push_back(core_cycle);
    if (capture_probe) captures.push_back(core_cycle);
    if (gap_model != null) begin
      gap_model.core_cycle(in_core_reset, first_probe, capture_probe);
      if (capture_probe) check_closed_form();
    end
`endif
  end

  // Headers at the lane ports, in core cycles. With both lanes idle before a header the
  // lane FIFO was empty when its first beat was written, and at Gen4 the beat was
  // written 4 or 5 core cycles before the router took the header. Behind other beats
  // it lies anywhere after the first beat before it, and so it does for 1 us after a
  // rate change, while the lanes can stand idle with beats in the FIFO. A tp_clk edge
  // can fall on a core_clk edge at Gen3, which widens that span by a cycle.
  localparam int LANE_LAG_MIN    = 4;
  localparam int LANE_LAG_MAX    = 5;
  localparam int SLOW_LAG_MIN    = 8;     // the same at Gen3
  localparam int SLOW_LAG_MAX    = 12;
  localparam int CAPTURE_LAG_MIN = 7;     // from the hclk edge that takes the SNAPSHOT write
  localparam int CAPTURE_LAG_MAX = 9;

  typedef struct {
    longint lo;
    longint hi;
  } span_t;                               // core cycles, both ends included

  longint  header_cycles[$];
  int      header_idle[$];
  span_t   beat_spans[$];                 // where the first beat of each header lies
  realtime rates_set_at = -1.0e9;
  int      hop_headers[128];              // headers seen on each HopID

  always @(u_router.headers_seen) begin
    span_t span;
    span.hi = core_cycle - (env.work.tp_high ? LANE_LAG_MIN : SLOW_LAG_MIN);
    if (u_router.header_idle[$] > 0 && $realtime - rates_set_at > 1000.0) begin
      span.lo = core_cycle - (env.work.tp_high ? LANE_LAG_MAX : SLOW_LAG_MAX);
    end else begin
      span.lo = (beat_spans.size() > 0) ? beat_spans[$].lo + 1 : 0;
    end
    header_cycles.push_back(core_cycle);
    header_idle.push_back(u_router.header_idle[$]);
    hop_headers[u_router.header[27:21]]++;
    beat_spans.push_back(span);
  end

  // A SNAPSHOT write that starts a snapshot is captured CAPTURE_LAG_MIN to
  // CAPTURE_LAG_MAX cycles after the hclk edge that takes it. A core reset that meets
  // the request can withdraw it and send it again, and hresetn clears it, so such a
  // capture is only known to lie before the read that saw SNAPSHOT clear. The bench
  // sees a snapshot end only when it reads SNAPSHOT, so a write before that may have
  // started another one, and the last capture then lies up to that write's capture.
  typedef struct {
    span_t  capture;
    longint written;                      // core cycle of the hclk edge that took the write
    realtime taken;                       // time of that edge
    bit     core_reset_met;
    bit     hclk_reset_met;
    bit     written_again;
  } snapshot_t;

  snapshot_t snapshots[$];
  bit        snapshot_busy;
  bit        snapshot_write;
  bit        snapshot_read;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (snapshot_busy) snapshots[$].hclk_reset_met = 1'b1;
      snapshot_busy  = 1'b0;
      snapshot_write = 1'b0;
      snapshot_read  = 1'b0;
    end else if (ahb_hreadyout) begin
      if (snapshot_write && ahb_hwdata[0]) begin
`ifdef GAP_PROBES
        if (gap_model != null) gap_model.request();
`endif
        if (!snapshot_busy) begin
          snapshot_t started;
          started.capture        = '{core_cycle + CAPTURE_LAG_MIN, core_cycle + CAPTURE_LAG_MAX};
          started.written        = core_cycle;
          started.taken          = $realtime;
          started.core_reset_met = in_core_reset || !core_rst_n;
          started.hclk_reset_met = 1'b0;
          started.written_again  = 1'b0;
          snapshots.push_back(started);
          snapshot_busy = 1'b1;
        end else begin
          snapshots[$].written_again = 1'b1;
          snapshots[$].capture.hi    = core_cycle + CAPTURE_LAG_MAX;
        end
      end
      if (snapshot_read && !ahb_hrdata[0] && snapshot_busy) begin
        snapshot_busy = 1'b0;
        if (snapshots[$].core_reset_met) snapshots[$].capture.hi = core_cycle;
      end
      snapshot_write = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == REG_SNAPSHOT;
      snapshot_read  = ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_haddr == REG_SNAPSHOT;
    end
  end

  always @(negedge core_rst_n) begin
    if (snapshot_busy) snapshots[$].core_reset_met = 1'b1;
  end

  // The readings that the interval between two snapshots allows: the rule of the
  // reference model over every place of the first beats and captures within their
  // spans. False, with the reason, where the ports do not bound them.
  localparam longint RANGE_PLACEMENTS = 1 << 16;

  function automatic bit gap_range(int opening, int closing, output int lo, output int hi, output string why);
    lo  = 256;
    hi  = -1;
    why = "";
    if (closing < 0 || closing >= snapshots.size()) begin
      why = "no such snapshot";
      return 1'b0;
    end
    if (snapshots[closing].core_reset_met || snapshots[closing].hclk_reset_met) begin
      why = "its capture met a reset";
      return 1'b0;
    end
    if (snapshots[closing].written_again) begin
      why = "SNAPSHOT was written again before it was seen to end";
      return 1'b0;
    end
    if (opening >= 0 && snapshots[opening].hclk_reset_met) begin
      why = "the capture before it met an hclk reset";
      return 1'b0;
    end
    return gap_range_spans(opening >= 0, (opening >= 0) ? snapshots[opening].capture : '{0, 0},
                           snapshots[closing].capture, lo, hi, why);
  endfunction

  // The same for given capture spans. Without an opening capture the interval starts at
  // the end of the last core reset.
  function automatic bit gap_range_spans(bit opened, span_t open_span, span_t close_span, output int lo,
                                         output int hi, output string why);
    span_t  beats[$];
    longint reset_last = -1000;
    longint placement[$];
    longint combinations = 1;
    lo  = 256;
    hi  = -1;
    why = "";
    foreach (reset_ends[i]) if (reset_ends[i] < close_span.lo) reset_last = reset_ends[i];
    if (!opened && reset_last < 0) begin
      why = "no capture or reset opens it";
      return 1'b0;
    end

    // First beats more than 255 cycles before the interval leave the count saturated.
    foreach (beat_spans[i]) begin
      if (beat_spans[i].hi <= reset_last || beat_spans[i].lo >= close_span.hi) continue;
      if (opened && beat_spans[i].hi < open_span.lo - 256) continue;
      beats.push_back(beat_spans[i]);
    end

    // A stretch of 255 cycles without a first beat that lies inside the interval for
    // every placement saturates the reading.
    begin
      longint origin = (opened && reset_last < open_span.lo - 256) ? open_span.lo - 256 : reset_last + 1;
      longint first_inside = (opened && reset_last < open_span.hi) ? open_span.hi : reset_last + 1;
      foreach (beats[i]) begin
        longint reach = (beats[i].lo < close_span.lo - 1) ? beats[i].lo : close_span.lo - 1;
        if (reach >= first_inside && reach - origin >= 255) begin
          lo = 255;
          hi = 255;
          return 1'b1;
        end
        origin = beats[i].hi;
      end
      if (close_span.lo - 1 >= first_inside && close_span.lo - 1 - origin >= 255) begin
        lo = 255;
        hi = 255;
        return 1'b1;
      end
    end

    foreach (beats[i]) combinations *= beats[i].hi - beats[i].lo + 1;
    combinations *= (open_span.hi - open_span.lo + 1) * (close_span.hi - close_span.lo + 1);
    if (combinations > RANGE_PLACEMENTS) begin
      why = $sformatf("%0d placements of %0d first beats and two captures are too many", combinations,
                      beats.size());
      return 1'b0;
    end

    foreach (beats[i]) placement.push_back(beats[i].lo);
    for (longint n = 0; n < combinations; n++) begin
      longint rest = n;
      longint open_at;
      longint close_at;
      bit     ordered = 1'b1;
      int     reading;
      foreach (beats[i]) begin
        placement[i] = beats[i].lo + rest % (beats[i].hi - beats[i].lo + 1);
        rest /= beats[i].hi - beats[i].lo + 1;
        if (i > 0 && placement[i] <= placement[i - 1]) ordered = 1'b0;
      end
      open_at = open_span.lo + rest % (open_span.hi - open_span.lo + 1);
      rest /= open_span.hi - open_span.lo + 1;
      close_at = close_span.lo + rest;
      if (!ordered || (opened && close_at <= open_at)) continue;
      reading = dpin_gap_model::interval_largest(reset_last, placement, opened ? open_at : reset_last + 1, close_at);
      if (reading < lo) lo = reading;
      if (reading > hi) hi = reading;
    end
    if (hi < 0) begin
      why = "no placement keeps the events in order";
      return 1'b0;
    end
    return 1'b1;
  endfunction

`ifdef GAP_PROBES
  // The spans that the port ranges take must hold every probed first beat and capture.
  task automatic check_spans();
    int header_misses = 0;
    int capture_misses = 0;
    int checked = 0;
    int placed = 0;
    int next = 0;
    foreach (beat_spans[i]) begin
      longint last = -1;
      while (next < first_beats.size() && first_beats[next] <= beat_spans[i].hi) next++;
      if (next > 0) last = first_beats[next - 1];
      if (beat_spans[i].hi - beat_spans[i].lo > SLOW_LAG_MAX - SLOW_LAG_MIN) continue;
      checked++;
      if ((last < beat_spans[i].lo || last > beat_spans[i].hi) && header_misses++ < 3) begin
        fail($sformatf("header in cycle %0d after %0d idle tp cycles: first beat in cycle %0d, outside %0d to %0d",
                       header_cycles[i], header_idle[i], last, beat_spans[i].lo, beat_spans[i].hi));
      end
    end
    foreach (snapshots[i]) begin
      int hits = 0;
      if (snapshots[i].core_reset_met || snapshots[i].hclk_reset_met || snapshots[i].written_again) continue;
      placed++;
      foreach (captures[j]) begin
        if (captures[j] >= snapshots[i].capture.lo && captures[j] <= snapshots[i].capture.hi) hits++;
      end
      if (hits != 1 && capture_misses++ < 3) begin
        fail($sformatf("snapshot written in cycle %0d: %0d captures in %0d to %0d", snapshots[i].written, hits,
                       snapshots[i].capture.lo, snapshots[i].capture.hi));
      end
    end
    $display("[%0t] spans: %0d first beats after idle lanes and %0d of %0d snapshots checked, %0d and %0d outside",
             $realtime, checked, placed, snapshots.size(), header_misses, capture_misses);
  endtask
`endif

  // REGISTER ACCESS
  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int waits;
    u_ahb.write(addr, data, waits);
    env.work.write_value(addr, data);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int waits;
    u_ahb.read(addr, data, waits);
    if (waits != 1) begin
      fail($sformatf("read of %03h took %0d wait states, expected one", addr, waits));
    end
  endtask

  function automatic void snapshot_cleared(string what);
`ifdef GAP_PROBES
    if (!gap_model.complete()) fail($sformatf("%s ended without a core capture", what));
`endif
  endfunction

  task automatic poll_clear(logic [11:0] addr, string what);
    logic [31:0] value;
    for (int i = 0; i < 2000; i++) begin
      reg_read(addr, value);
      if (value[0] == 1'b0) begin
        if (addr == REG_SNAPSHOT) snapshot_cleared(what);
        return;
      end
    end
    fail($sformatf("%s still in progress after 2000 polls", what));
  endtask

  task automatic commit();
    env.scoreboard.offer(env.work);
    reg_write(REG_COMMIT, 32'h1);
    poll_clear(REG_COMMIT, "configuration transfer");
    env.take_committed();
  endtask

  task automatic snapshot();
    reg_write(REG_SNAPSHOT, 32'h1);
    poll_clear(REG_SNAPSHOT, "counter snapshot");
  endtask

  // Reads PACKET_GAP. With the probes the exact model must agree.
  task automatic check_gap(string where, output int value);
    logic [31:0] data;
    reg_read(REG_PACKET_GAP, data);
    value = int'(data);
`ifdef GAP_PROBES
    if (data !== 32'(gap_model.readable)) begin
      fail($sformatf("PACKET_GAP is %0d %s, expected %0d", data, where, gap_model.readable));
    end
`endif
  endtask

  // Reads PACKET_GAP and holds it to the range of the given capture spans.
  task automatic check_gap_spans(string where, bit opened, span_t open_span, span_t close_span, output int value,
                                 output int lo, output int hi);
    string why;
    check_gap(where, value);
    while (core_cycle < close_span.hi + 64) @(posedge core_clk);
    if (!gap_range_spans(opened, open_span, close_span, lo, hi, why)) begin
      fail($sformatf("PACKET_GAP %s: no range at the ports, %s", where, why));
    end else if (value < lo || value > hi) begin
      fail($sformatf("PACKET_GAP is %0d %s, the ports allow %0d to %0d", value, where, lo, hi));
    end
  endtask

  // Reads PACKET_GAP after the last snapshot and holds it to the range that the ports
  // allow for the interval that the snapshot before it opened.
  task automatic check_gap_range(string where, output int value);
    int    lo;
    int    hi;
    string why;
    int    closing = snapshots.size() - 1;
    check_gap(where, value);

    // A first beat written just before the capture reaches the lane port later.
    if (closing >= 0) while (core_cycle < snapshots[closing].capture.hi + 64) @(posedge core_clk);
    if (!gap_range(closing - 1, closing, lo, hi, why)) begin
      fail($sformatf("PACKET_GAP %s: no range at the ports, %s", where, why));
    end else if (value < lo || value > hi) begin
      fail($sformatf("PACKET_GAP is %0d %s, the ports allow %0d to %0d", value, where, lo, hi));
    end
  endtask

  // A register named by skip is left as it stands.
  task automatic write_config(logic [11:0] skip = '1);
    logic [11:0] order[$];
    for (int s = 0; s < NUM_STREAMS; s++) begin
      order.push_back(REG_STREAM_CFG + 12'(4*s));
      order.push_back(REG_SDP_CFG + 12'(4*s));
    end
    order.push_back(REG_SDP_QUEUE_CFG);
    for (int p = 0; p < NUM_PATHS; p++) order.push_back(REG_CREDIT_INIT + 12'(4*p));
    for (int i = 0; i < 8; i++) order.push_back(REG_SLOT_TABLE + 12'(4*i));
    order.push_back(REG_CTRL);
    foreach (order[i]) if (order[i] != skip) reg_write(order[i], env.work.read_value(order[i]));
  endtask

  task automatic write_slot_table();
    for (int i = 0; i < 8; i++) begin
      reg_write(REG_SLOT_TABLE + 12'(4*i), env.work.read_value(REG_SLOT_TABLE + 12'(4*i)));
    end
  endtask

  // SLOT TABLES
  // Every ninth slot is left out, three of them with codes above NUM_STREAMS.
  function automatic void table_spread(int streams);
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (i == 0) env.work.slot[i] = 3'd0;
      else if (i % 9 == 0) env.work.slot[i] = (i % 2) ? 3'd0 : 3'(NUM_STREAMS + i / 18);
      else env.work.slot[i] = 3'(1 + i % streams);
    end
  endfunction

  function automatic void table_weighted();
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (i == 0 || i % 16 == 5) env.work.slot[i] = 3'd0;
      else if (i < 30) env.work.slot[i] = 3'd1;
      else if (i < 44) env.work.slot[i] = 3'd3;
      else if (i < 56) env.work.slot[i] = 3'd2;
      else env.work.slot[i] = 3'd7;
    end
  endfunction

  function automatic void hop_plan(int base);
    for (int s = 0; s < NUM_STREAMS; s++) begin
      env.work.hop[s]     = 7'(base + s);
      env.work.sdp_hop[s] = 7'(base + 64 + s);
    end
  endfunction

  // BRING-UP
  task automatic set_rates(bit ls_high, bit tp_high);
    rates_set_at = $realtime;
    env.work.ls_high = ls_high;
    env.work.tp_high = tp_high;
    u_ls_monitor.expected_period = 0.0;
    u_tp_monitor.expected_period = 0.0;
    reg_write(REG_CTRL, env.work.read_value(REG_CTRL));
    #200;
    fork
      u_ls_monitor.settle(ls_high ? 1.6 : 3.2);
      u_tp_monitor.settle(tp_high ? 1.6 : 3.2);
    join
  endtask

  task automatic note(string message);
    $display("[%0t] %s: %0d packets in, %0d waiting", $realtime, message,
             env.scoreboard.total_expected, env.scoreboard.outstanding());
  endtask

  task automatic bring_up(bit ls_high, bit tp_high);
    u_driver.start();
    set_rates(ls_high, tp_high);
    note("rates set");
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    if (env.work.slot.sum() with (int'(item)) == 0) table_spread(NUM_STREAMS);
    env.work.ingress_enable = 1'b1;
    env.work.sched_enable   = 1'b1;
    write_config();
    commit();
    note("configuration committed");
    u_driver.wait_mtps(3);
    u_driver.activate();
    u_driver.junk_in_free_slots = 1'b1;
    note("slot table active");
  endtask

  task automatic traffic(bit on, int data_pct = 70);
    for (int s = 0; s < NUM_STREAMS; s++) env.traffic.data_pct[s] = data_pct;
    env.traffic.set_all(on);
  endtask

  // SHIFT CLOCKS
  // Called inside the power-on reset, which must go on for a while after scan_mode
  // falls, because the reset synchronizers are bypassed in shift.
  task automatic check_shift_clocks();
    int ls_misses = 0;
    int tp_misses = 0;
    scan_toggle = 1'b1;
    @(negedge scan_clk);
    u_ls_monitor.rises = 0;
    u_tp_monitor.rises = 0;
    scan_mode = 1'b1;

    // Samples fall 50 ps after each scan_clk edge and every 100 ps between them.
    @(posedge scan_clk);
    #0.05;
    repeat (400) begin
      if (dp_ls_clk !== scan_clk) ls_misses++;
      if (tl_tp_clk !== scan_clk) tp_misses++;
      #0.1;
    end
    if (ls_misses > 0) fail($sformatf("dp_ls_clk differs from scan_clk at %0d of 400 points in shift", ls_misses));
    if (tp_misses > 0) fail($sformatf("tl_tp_clk differs from scan_clk at %0d of 400 points in shift", tp_misses));

    @(negedge scan_clk);
    u_ls_monitor.rises = 0;
    u_tp_monitor.rises = 0;
    scan_mode = 1'b0;
    $display("[%0t] shift: %0d and %0d of 400 points off scan_clk on dp_ls_clk and tl_tp_clk", $realtime,
             ls_misses, tp_misses);
  endtask

  // DRAIN AND FINAL CHECKS
  task automatic drain(realtime limit = 20000.0);
    realtime start = $realtime;
    note("draining");
    traffic(1'b0);
    u_driver.wait_mtps(3);
    while (env.scoreboard.outstanding_strict() > 0 && $realtime - start < limit) #50;
    #1000;
    env.scoreboard.forget_losable();
    if (env.scoreboard.outstanding() > 0) begin
      foreach (env.scoreboard.expected[flow]) begin
        foreach (env.scoreboard.expected[flow][i]) begin
          fail($sformatf("never arrived: %s", env.scoreboard.expected[flow][i].describe()));
          break;
        end
      end
      foreach (env.scoreboard.expected[flow]) env.scoreboard.expected[flow].delete();
    end
  endtask

  task automatic wait_credits_home(realtime limit = 5000.0);
    realtime start = $realtime;
    bit busy = 1'b1;
    while (busy && $realtime - start < limit) begin
      busy = 1'b0;
      for (int p = 0; p < NUM_PATHS; p++) if (env.credits.held[p] > 0) busy = 1'b1;
      #20;
    end
  endtask

  // Packets that arrived but that PKT_COUNT does not hold, per queue. A core reset
  // clears the count, and a tp reset flushes packets that were counted.
  int packet_offset[NUM_QUEUES];

  longint hclk_edges;
  int     align_expected = 0;   // alignment errors that the bench caused on purpose

  always @(posedge hclk) hclk_edges++;

  // The counters are read through one snapshot at each of 16 hclk phases. The held
  // copies cross to hclk after a fixed number of hclk edges, and 16 hclk cycles are
  // one whole period of hclk against the fast ls and core clocks, so every phase of
  // the crossing is met.
  task automatic check_counters(bit packets, bit drops, bit align);
    logic [31:0] value;
    int          failures_before = failures;
    for (int phase = 0; phase < 16 && failures == failures_before; phase++) begin
      while (hclk_edges % 16 != phase) @(posedge hclk);
      snapshot();
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (packets) begin
          int want = env.scoreboard.received[q] - packet_offset[q];
          reg_read(REG_PKT_COUNT + 12'(4*q), value);
          if (value != want) begin
            fail($sformatf("PKT_COUNT[%0d] is %0d, expected %0d (%0d packets arrived), snapshot at hclk phase %0d",
                           q, value, want, env.scoreboard.received[q], phase));
          end
        end
        if (drops) begin
          int want = (q == SDP_QUEUE) ? env.model.sdp_drops + env.scoreboard.lost[q] :
                     env.scoreboard.lost[q];
          reg_read(REG_DROP_COUNT + 12'(4*q), value);
          if (value != want) begin
            fail($sformatf("DROP_COUNT[%0d] is %0d, expected %0d, snapshot at hclk phase %0d", q, value, want,
                           phase));
          end
        end
      end
      begin
        int gap;
        check_gap_range($sformatf("at hclk phase %0d", phase), gap);
      end
      if (align) begin
        reg_read(REG_ALIGN_ERRORS, value);
        if (value != align_expected) begin
          fail($sformatf("ALIGN_ERRORS is %0d, expected %0d, snapshot at hclk phase %0d", value, align_expected,
                         phase));
        end
      end
    end
  endtask

  // Takes the offset of PKT_COUNT from the packets that arrived, with nothing in flight.
  task automatic take_packet_offset();
    logic [31:0] value;
    snapshot();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reg_read(REG_PKT_COUNT + 12'(4*q), value);
      packet_offset[q] = env.scoreboard.received[q] - int'(value);
    end
  endtask

  // SDPs of 16 words in the script of one stream, each followed by enough FILL for
  // the SDP writer to finish before the next SS.
  function automatic void script_sdps(int stream, int count);
    dpin_stream_source source = env.source[stream];
    repeat (count) begin
      source.script.push_back({1'b1, 32'(CODE_SS)});
      for (int w = 0; w < SDP_WORDS; w++) source.script.push_back({1'b0, $urandom()});
      source.script.push_back({1'b1, 32'(CODE_SE)});
      repeat (16) source.script.push_back({1'b1, 32'(CODE_FILL)});
    end
  endfunction

  // Holds returns on the path of each given stream in turn and sends three 256-byte packets:
  // exactly the window of two must arrive, and the third only once credits come back.
  // The other paths keep their credits meanwhile, so a grant on a wrong path shows too.
  // Then the same on each SDP path with SDPs of 5 beats.
  task automatic credit_probe(bit streams[NUM_STREAMS]);
    drain();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      int path = env.committed.path[s];
      if (!streams[s]) continue;
      wait_credits_home();
      u_router.hold[path]     = 1'b1;
      env.traffic.quota[s]    = 3 * PACKET_WORDS;
      env.traffic.data_pct[s] = 100;
      env.traffic.enable[s]   = 1'b1;
      #2000;
      if (env.credits.held[path] != env.credits.window[path]) begin
        fail($sformatf("credit path %0d granted %0d of its %0d credits, credits were lost", path,
                       env.credits.held[path], env.credits.window[path]));
      end
      u_router.hold[path]   = 1'b0;
      env.traffic.quota[s]  = -1;
      env.traffic.enable[s] = 1'b0;
      drain();
    end

    // One SDP path at a time, because SDPs of every stream wait behind one queue head.
    for (int s = 0; s < NUM_STREAMS; s++) begin
      int path = env.committed.sdp_path[s];
      int whole = env.credits.window[path] / beats_of(4 * SDP_WORDS) * beats_of(4 * SDP_WORDS);
      if (!streams[s]) continue;
      wait_credits_home();
      u_router.hold[path] = 1'b1;
      script_sdps(s, whole / beats_of(4 * SDP_WORDS) + 1);
      #1500;
      if (env.credits.held[path] != whole) begin
        fail($sformatf("SDP credit path %0d granted %0d of its %0d credits, expected %0d", path,
                       env.credits.held[path], env.credits.window[path], whole));
      end
      u_router.hold[path] = 1'b0;
      drain();
    end
  endtask

  // CREDIT PATH MOVES
  // Stream 1 and the SDPs of stream 2 each move round three credit paths while they
  // flow. Each COMMIT follows a header after a delay that steps through more than a
  // packet time, so the moves meet grants of both flows at many phases. The router
  // charges a packet to the path of its HopID, so a packet that the block charged to
  // one path and labelled for another leaves one path short and the other over. A
  // round of three paths, rather than two paths in turn, keeps most such errors from
  // cancelling out. Every path then takes a probe with its returns held.
  localparam int MOVES               = 60;
  localparam int MOVE_STREAM         = 1;
  localparam int MOVE_SDPS           = 2;
  localparam int STREAM_PATH_CREDITS = 34;
  localparam int SDP_PATH_CREDITS    = 10;

  int         move_path[3]     = '{1, 2, 3};
  logic [6:0] move_hop[3]      = '{7'd9, 7'd57, 7'd33};
  int         move_sdp_path[3] = '{6, 7, 5};
  logic [6:0] move_sdp_hop[3]  = '{7'd18, 7'd90, 7'd101};

  task automatic place_moving(int side);
    env.work.hop[MOVE_STREAM]    = move_hop[side];
    env.work.path[MOVE_STREAM]   = 3'(move_path[side]);
    env.work.sdp_hop[MOVE_SDPS]  = move_sdp_hop[side];
    env.work.sdp_path[MOVE_SDPS] = 3'(move_sdp_path[side]);
    reg_write(REG_STREAM_CFG + 12'(4 * MOVE_STREAM), env.work.read_value(REG_STREAM_CFG + 12'(4 * MOVE_STREAM)));
    reg_write(REG_SDP_CFG + 12'(4 * MOVE_SDPS), env.work.read_value(REG_SDP_CFG + 12'(4 * MOVE_SDPS)));
    commit();
  endtask

  // One SDP of the given payload words, with FILL behind it for the SDP writer.
  function automatic void script_sdp(int stream, int words, int fill = 16);
    dpin_stream_source source = env.source[stream];
    source.script.push_back({1'b1, 32'(CODE_SS)});
    for (int w = 0; w < words; w++) source.script.push_back({1'b0, $urandom()});
    source.script.push_back({1'b1, 32'(CODE_SE)});
    repeat (fill) source.script.push_back({1'b1, 32'(CODE_FILL)});
  endfunction

  // A data packet of the given words closed by a one-word control packet. The FILL
  // behind them keeps the stream's queue far from its eight descriptors.
  function automatic void script_cut_packet(int stream, int words, int fill);
    dpin_stream_source source = env.source[stream];
    for (int w = 0; w < words; w++) source.script.push_back({1'b0, $urandom()});
    source.script.push_back({1'b1, $urandom() & 32'hFFFF_FF00 | 32'(CODE_BS)});
    repeat (fill) source.script.push_back({1'b1, 32'(CODE_FILL)});
  endfunction

  task automatic wait_delivered(realtime limit = 2000.0);
    realtime start = $realtime;
    while (env.scoreboard.outstanding() > 0 && $realtime - start < limit) #20;
    wait_credits_home();
  endtask

  // Packets that fill CREDIT_INIT exactly, and one beat more behind them. A path
  // that lost credits sends less, and the extra beat overfills the router's buffer
  // of a path that gained some.
  task automatic probe_moved_paths(int side);
    int stream_path = move_path[side];
    int sdp_path    = move_sdp_path[side];
    place_moving(side);
    u_router.hold[stream_path] = 1'b1;
    u_router.hold[sdp_path]    = 1'b1;
    script_cut_packet(MOVE_STREAM, STREAM_PATH_CREDITS / beats_of(4 * PACKET_WORDS) * PACKET_WORDS, 0);
    for (int p = 0; p < SDP_PATH_CREDITS / beats_of(4 * SDP_WORDS); p++) script_sdp(MOVE_SDPS, SDP_WORDS);
    script_sdp(MOVE_SDPS, 1);
    #600;
    if (env.credits.held[stream_path] != STREAM_PATH_CREDITS) begin
      fail($sformatf("stream path %0d took %0d beats with returns held, its CREDIT_INIT is %0d", stream_path,
                     env.credits.held[stream_path], STREAM_PATH_CREDITS));
    end
    if (env.credits.held[sdp_path] != SDP_PATH_CREDITS) begin
      fail($sformatf("SDP path %0d took %0d beats with returns held, its CREDIT_INIT is %0d", sdp_path,
                     env.credits.held[sdp_path], SDP_PATH_CREDITS));
    end
    u_router.hold[stream_path] = 1'b0;
    u_router.hold[sdp_path]    = 1'b0;
    wait_delivered();
  endtask

  // Short packets give both flows a grant every few slots.
  function automatic void script_moving();
    while (env.source[MOVE_STREAM].script.size() < 200) script_cut_packet(MOVE_STREAM, $urandom_range(4, 40), 12);
    while (env.source[MOVE_SDPS].script.size() < 200) script_sdp(MOVE_SDPS, $urandom_range(1, 8), 8);
  endfunction

  task automatic path_moves();
    int received[2];
    traffic(1'b0);
    for (int s = 0; s < NUM_STREAMS; s++) env.traffic.sdp_permille[s] = 0;
    for (int side = 0; side < 3; side++) begin
      env.work.credit_init[move_path[side]]     = 10'(STREAM_PATH_CREDITS);
      env.work.credit_init[move_sdp_path[side]] = 10'(SDP_PATH_CREDITS);
    end
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (i == 0) env.work.slot[i] = 3'd0;
      else if (i % 2 == 1) env.work.slot[i] = 3'(MOVE_STREAM + 1);
      else if (i % 8 == 0) env.work.slot[i] = 3'd1;
      else env.work.slot[i] = 3'(MOVE_SDPS + 1);
    end
    write_config();
    place_moving(0);
    u_driver.activate();
    u_router.return_permille = 1000;
    env.traffic.enable[0]   = 1'b1;
    env.traffic.data_pct[0] = 40;
    script_moving();
    #300;

    // moves under traffic
    received = '{env.scoreboard.received[MOVE_STREAM], env.scoreboard.received_sdp[MOVE_SDPS]};
    for (int k = 0; k < MOVES; k++) begin
      script_moving();
      u_router.wait_headers(1);
      #(0.7 * (k % 40));
      place_moving((k + 1) % 3);
    end
    $display("[%0t] %0d moves of stream 1 and of the SDPs of stream 2 over %0d packets and %0d SDPs", $realtime,
             MOVES, env.scoreboard.received[MOVE_STREAM] - received[0],
             env.scoreboard.received_sdp[MOVE_SDPS] - received[1]);
    traffic(1'b0);
    while (env.source[MOVE_STREAM].script.size() > 0 || env.source[MOVE_SDPS].script.size() > 0) #20;
    u_driver.wait_mtps(3);
    wait_delivered();

    // credits home on every path
    for (int side = 0; side < 3; side++) probe_moved_paths(side);
    drain();
  endtask

  // THROUGHPUT BURSTS
  // PACKET_GAP also counts the idle time before a burst, so two snapshots place an
  // interval on each burst. A COMMIT lets the burst go, and SNAPSHOT is written on
  // each hclk cycle from a stepped delay after it. The transfer holds the first
  // write until the scheduler is enabled. The writes that meet the first snapshot are
  // ignored, and the first write after its end starts the second, which the last
  // writes still meet. Polling SNAPSHOT between the two would leave 27 or 28 core
  // cycles between the captures instead of 18 to 20, which is too many for the
  // second capture to fall within one spacing after the second first beat.
  int packet_cycles;                      // largest of the smallest readings of each sweep
  int largest_reading;
  int bursts_measured;
  int burst_delays[$] = '{0, 3, 6};

  // Packets of one stream queued while the scheduler is off, from an empty lane FIFO
  // after more than 255 idle cycles. The phase of the grant against tp_clk moves with
  // phase_cycles.
  task automatic burst_once(int stream, int packets, int phase_cycles, int delay, output int reading);
    realtime start;
    longint  headers;
    ahb_op   enable_op;
`ifdef GAP_PROBES
    int      beats = first_beats.size();
    int      caps = captures.size();
`endif
    env.work.sched_enable = 1'b0;
    reg_write(REG_CTRL, env.work.read_value(REG_CTRL));
    commit();

    env.traffic.quota[stream]    = packets * PACKET_WORDS;
    env.traffic.data_pct[stream] = 100;
    env.traffic.enable[stream]   = 1'b1;
    start = $realtime;
    while ((env.traffic.quota[stream] != 0 || env.scoreboard.awaiting_port.size() > 0) &&
           $realtime - start < 5000.0) #10;
    #150;
    env.traffic.enable[stream] = 1'b0;
    env.traffic.quota[stream]  = -1;
    if (env.scoreboard.outstanding() != packets) begin
      fail($sformatf("burst queued %0d packets, not %0d", env.scoreboard.outstanding(), packets));
    end

    repeat (phase_cycles) @(posedge hclk);
    headers = u_router.headers_seen;
    env.work.sched_enable = 1'b1;
    reg_write(REG_CTRL, env.work.read_value(REG_CTRL));
    enable_op = u_ahb.post(1'b1, REG_COMMIT, 32'h1);
    u_ahb.wait_done(enable_op);
    repeat (delay) @(posedge hclk);
    begin
      ahb_op writes[$];
      repeat (12) writes.push_back(u_ahb.post(1'b1, REG_SNAPSHOT, 32'h1));
      foreach (writes[i]) u_ahb.wait_done(writes[i]);
    end
    poll_clear(REG_SNAPSHOT, "snapshots after a burst");
    check_gap("after a burst", reading);
    poll_clear(REG_COMMIT, "configuration transfer");
    env.take_committed();

    start = $realtime;
    while (env.scoreboard.outstanding() > 0 && $realtime - start < 2000.0) #10;
    if (env.scoreboard.outstanding() > 0) fail("burst stalled");
    else if (u_router.headers_seen - headers != packets) begin
      fail($sformatf("burst sent %0d packets, not %0d", u_router.headers_seen - headers, packets));
    end
`ifdef GAP_PROBES
    if (first_beats.size() == beats + packets && captures.size() >= caps + 2) begin
      int spacing[$];
      int largest = 0;
      for (int i = 1; i < packets; i++) begin
        spacing.push_back(int'(first_beats[beats + i] - first_beats[beats + i - 1]));
        if (spacing[$] > largest) largest = spacing[$];
      end
      $display("[%0t] burst delay %0d: first beats %p apart, %0d captures, the first two %0d and %0d after the first beat, R %0d, PACKET_GAP %0d",
               $realtime, delay, spacing, captures.size() - caps, captures[caps] - first_beats[beats],
               captures[caps + 1] - first_beats[beats], captures[caps + 1] - captures[caps], reading);
      if (captures.size() != caps + 2) fail($sformatf("SNAPSHOT written on each cycle after a burst met %0d captures",
                                                      captures.size() - caps));
      if (captures[caps] > first_beats[beats] && captures[caps] <= first_beats[beats + 1] &&
          captures[caps + 1] - 1 - first_beats[beats + packets - 1] <= largest && reading != largest) begin
        fail($sformatf("a burst interval placed on the burst read %0d, its largest spacing is %0d", reading, largest));
      end
    end else begin
      fail($sformatf("burst wrote %0d first beats and met %0d captures", first_beats.size() - beats,
                     captures.size() - caps));
    end
`endif
    wait_credits_home();
  endtask

  task automatic bursts(int count, int stream, int packets, bit back_to_back);
    int path;
    int credit_init;
    drain();
    path = env.committed.path[stream];
    credit_init = env.work.credit_init[path];
    env.work.credit_init[path] = 10'(packets * beats_of(4 * PACKET_WORDS));
    reg_write(REG_CREDIT_INIT + 12'(4 * path), env.work.read_value(REG_CREDIT_INIT + 12'(4 * path)));
    commit();
    wait_credits_home();
    for (int b = 0; b < count; b++) begin
      int readings[$];
      int smallest = 256;
      foreach (burst_delays[i]) begin
        int reading;
        burst_once(stream, packets, b % 8, burst_delays[i], reading);
        readings.push_back(reading);
        if (reading < smallest) smallest = reading;
        if (reading > largest_reading) largest_reading = reading;
      end
      $display("[%0t] burst %0d of %0d packets: PACKET_GAP %p over delays %p, smallest %0d", $realtime, b, packets,
               readings, burst_delays, smallest);
      if (back_to_back && smallest != 17) fail($sformatf("burst %0d: smallest PACKET_GAP %0d, expected back to back (17)",
                                                         b, smallest));
      if (smallest > packet_cycles) packet_cycles = smallest;
      bursts_measured++;
    end
    env.work.credit_init[path] = 10'(credit_init);
    reg_write(REG_CREDIT_INIT + 12'(4 * path), env.work.read_value(REG_CREDIT_INIT + 12'(4 * path)));
    commit();
    wait_credits_home();
  endtask

  // RESETS
  realtime reset_settle = 600.0;

  task automatic hclk_reset_begin();
    hresetn = 1'b0;
    env.work.set_reset_values(1'b0);
`ifdef GAP_PROBES
    gap_model.hclk_reset();
`endif
  endtask

  // The latest hresetn release is placed 10 ps inside the 1.25 ns budget. At 1.25 ns it
  // meets the falling edge of hclk on which the master drives the bus, and the
  // simulator was seen to skip the master's falling-edge process there.
  localparam realtime LATEST_RELEASE = 1.24;

  task automatic hclk_reset_end(realtime release_after = 0.3);
    @(posedge hclk);
    #(release_after);
    hresetn = 1'b1;
  endtask

  // Asserts one domain reset alone, then releases it release_after past an hclk edge,
  // with an AHB access posted at that edge, so that the access is sampled in the first
  // hclk cycle after the release. For hclk a write and a read are sampled while
  // hresetn is low, and the access meets the first edge after the release, which holds
  // a write for two wait states.
  task automatic domain_reset(string domain, realtime width, logic [11:0] addr, logic [31:0] data,
                              output int waits, input bit with_access = 1'b1,
                              input realtime release_after = 1.45);
    realtime start = $realtime;
    ahb_op   op;
    ahb_op   reset_write;
    ahb_op   reset_read;
    case (domain)
      "core": begin
        env.scoreboard.mark_pending_losable(1'b1);
        env.scoreboard.loss_window = 1'b1;
        env.scoreboard.pad_window  = 1'b1;
        core_rst_n = 1'b0;
      end
      "ls": begin
        env.scoreboard.mark_pending_losable(1'b0);
        traffic(1'b0);
        u_driver.ls_reset_event();
        ls_rst_n = 1'b0;
      end
      "tp": begin
        env.scoreboard.mark_pending_losable(1'b0);
        tp_rst_n = 1'b0;
      end
      default: begin
        if (release_after > 1.25) fail($sformatf("hresetn released %0.2f ns after an hclk edge, past 1.25 ns",
                                                 release_after));
        hclk_reset_begin();
        if (with_access) begin
          @(posedge hclk);
          reset_write = u_ahb.post(1'b1, REG_CREDIT_INIT + 12'h1C, 32'd40);
          reset_read  = u_ahb.post(1'b0, REG_ID, '0);
        end
      end
    endcase
    #(width - ($realtime - start));
    if (!with_access) begin
      case (domain)
        "core": core_rst_n = 1'b1;
        "ls":   ls_rst_n   = 1'b1;
        "tp":   tp_rst_n   = 1'b1;
        default: hclk_reset_end(release_after);
      endcase
      $display("[%0t] %s reset of %0.1f ns released", $realtime, domain, width);
      waits = 0;
      if (domain == "core") begin
        #(reset_settle);
        env.scoreboard.loss_window = 1'b0;
        env.scoreboard.pad_window  = 1'b0;
      end
      return;
    end

    @(posedge hclk);
    op = u_ahb.post(1'b1, addr, data);
    #(release_after);
    case (domain)
      "core": core_rst_n = 1'b1;
      "ls":   ls_rst_n   = 1'b1;
      "tp":   tp_rst_n   = 1'b1;
      default: hresetn   = 1'b1;
    endcase
    u_ahb.wait_done(op);
    waits = op.waits;

    // In reset the write is dropped and the read returns 0, both with no wait state.
    if (domain == "hclk") begin
      logic [31:0] value;
      reg_read(reset_write.addr, value);
      $display("[%0t] hresetn released %0.2f ns after an hclk edge: in reset a write took %0d wait states and left %08h, a read of ID took %0d and gave %08h, then a write at the first edge took %0d",
               $realtime, release_after, reset_write.waits, value, reset_read.waits, reset_read.data, op.waits);
      if (reset_write.waits != 0 || reset_read.waits != 0) begin
        fail($sformatf("write and read while hresetn was low took %0d and %0d wait states", reset_write.waits,
                       reset_read.waits));
      end
      if (reset_write.error || reset_read.error || op.error) fail("ERROR response around hresetn");
      if (reset_read.data != 0) fail($sformatf("read of ID while hresetn was low gave %08h", reset_read.data));
      if (value != env.work.read_value(reset_write.addr)) begin
        fail($sformatf("write of %0d to %03h while hresetn was low took effect (%08h)", reset_write.data,
                       reset_write.addr, value));
      end
    end
    $display("[%0t] %s reset released, first access to %03h took %0d wait states", $realtime, domain,
             addr, waits);
    if (addr == REG_SNAPSHOT) poll_clear(REG_SNAPSHOT, "snapshot after reset");
    if (addr == REG_COMMIT) begin
      poll_clear(REG_COMMIT, "configuration transfer after reset");
      env.take_committed();
    end
    env.work.write_value(addr, data);

    if (domain == "core") begin
      #(reset_settle);
      env.scoreboard.loss_window = 1'b0;
      env.scoreboard.pad_window  = 1'b0;
    end
  endtask

  // Brings the ls domain back. The committed copy returns on its own and loads the
  // active table too, so traffic resumes before the ACT that follows.
  task automatic ls_recover();
    u_driver.wait_mtps(3);
    traffic(1'b1);
    u_driver.activate();
  endtask

  // TESTS
  task automatic test_workload();
    int sustain_ns = 8000;
    void'($value$plusargs("sustain_ns=%d", sustain_ns));
    bring_up(1'b1, 1'b1);
    traffic(1'b1);
    for (int s = 0; s < NUM_STREAMS; s++) env.traffic.sdp_permille[s] = 20;
    #1000;
    u_router.idle_check = 1'b1;
    #(sustain_ns);
    u_router.idle_check = 1'b0;
    drain();

    // Every stream and the SDPs of every stream must have carried traffic, so that a
    // slot table or HopID plan that leaves one out cannot pass unseen.
    begin
      string counts = "";
      for (int s = 0; s < NUM_STREAMS; s++) begin
        counts = {counts, (s > 0) ? "," : "", $sformatf(" stream %0d %0d packets and %0d SDPs", s,
                                                         env.scoreboard.received[s], env.scoreboard.received_sdp[s])};
      end
      $display("[%0t] sustained traffic:%s", $realtime, counts);
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (env.scoreboard.received[s] < 10) begin
        fail($sformatf("stream %0d delivered %0d packets in sustained traffic", s, env.scoreboard.received[s]));
      end
      if (env.scoreboard.received_sdp[s] < 10) begin
        fail($sformatf("stream %0d delivered %0d SDPs in sustained traffic", s, env.scoreboard.received_sdp[s]));
      end
    end

    bursts(20, 0, 2, 1'b1);
    $display("FIGURE packet_cycles %0d", packet_cycles);
    if (bursts_measured < 20) fail($sformatf("only %0d bursts measured", bursts_measured));
    check_counters(1'b1, 1'b1, 1'b1);
  endtask

  task automatic test_low_rate();
    bring_up(1'b0, 1'b0);
    traffic(1'b1);
    #6000;
    drain();
    bursts(20, 1, 2, 1'b0);
    $display("low rate: PACKET_GAP after a burst at most %0d, the smallest of a sweep at most %0d, over %0d bursts",
             largest_reading, packet_cycles, bursts_measured);
    if (bursts_measured < 20) fail($sformatf("only %0d bursts measured", bursts_measured));
    check_counters(1'b1, 1'b1, 1'b1);
  endtask

  task automatic test_rate_switch();
    bring_up(1'b1, 1'b1);
    traffic(1'b1);
    #1500;
    // Load is held below the tunnel capacity of the slower side.
    traffic(1'b1, 35);
    set_rates(1'b0, 1'b1);
    #1500;
    set_rates(1'b0, 1'b0);
    traffic(1'b1, 70);
    #1500;
    traffic(1'b1, 35);
    set_rates(1'b1, 1'b0);
    #1500;
    set_rates(1'b1, 1'b1);
    traffic(1'b1, 70);
    #1500;
    traffic(1'b1, 35);
    set_rates(1'b0, 1'b0);
    #1500;
    set_rates(1'b1, 1'b1);
    #1500;
    drain();
    check_counters(1'b1, 1'b1, 1'b1);
  endtask

  task automatic test_reset_core();
    int waits;
    bit all[NUM_STREAMS] = '{default: 1'b1};
    bring_up(1'b1, 1'b1);
    // Slow returns keep credits outstanding at each reset. The lanes take beats out
    // of step, so the sent counts that the resets re-baseline from are built from
    // halves that leave in different cycles.
    u_router.return_permille = 120;
    u_router.ready_pct = '{70, 55};
    traffic(1'b1, 40);
    #1000;
    for (int r = 0; r < 2; r++) begin
      #($urandom_range(100, 700));
      domain_reset("core", 5.0 + $urandom_range(0, 30), REG_SNAPSHOT, 32'h1, waits);
      #500;
    end
    #1000;
    u_router.ready_pct = '{100, 100};

    // Resets shorter than a core cycle at random phase.
    for (int r = 0; r < 2; r++) begin
      #($urandom_range(200, 600) + 0.1 * $urandom_range(0, 9));
      domain_reset("core", 0.6, REG_SNAPSHOT, 32'h1, waits, 1'b0);
    end

    // Sweep over the beats of a lone packet in flight.
    drain();
    for (int k = 0; k < 9; k++) begin
      env.traffic.quota[0]    = PACKET_WORDS;
      env.traffic.data_pct[0] = 100;
      env.traffic.enable[0]   = 1'b1;
      u_router.wait_headers(1);
      repeat (2 * k) @(negedge tl_tp_clk);
      domain_reset("core", 6.0, REG_SNAPSHOT, 32'h1, waits);
      env.traffic.enable[0] = 1'b0;
      env.traffic.quota[0]  = -1;
      drain();
    end
    $display("core reset sweep: %0d padded packets, %0d lost", env.scoreboard.padded,
             env.scoreboard.lost[0]);

    // A long reset cuts the packet that a stream is writing into its queue, and the
    // packet closes while the queue is not ready. The next packet of that stream comes
    // after the loss window and must arrive.
    for (int s = 0; s < NUM_STREAMS; s++) begin
      env.traffic.quota[s]    = PACKET_WORDS;
      env.traffic.data_pct[s] = 100;
      env.traffic.enable[s]   = 1'b1;
      while (env.traffic.quota[s] > PACKET_WORDS / 2) @(negedge dp_ls_clk);
      domain_reset("core", 300.0, REG_SNAPSHOT, 32'h1, waits);
      env.traffic.quota[s] = PACKET_WORDS;
      while (env.traffic.quota[s] > 0) @(negedge dp_ls_clk);
      drain();
      env.traffic.quota[s] = -1;
    end

    // PACKET_GAP across core resets, before PKT_COUNT is taken up again below.
    gap_port_reset_in_gap();
    gap_port_reset_before_capture();
    gap_port_reset_after_capture();
`ifdef GAP_PROBES
    gap_reset_in_gap();
    gap_reset_before_capture();
    gap_reset_after_capture();
`endif

    // With nothing in flight, a core reset clears PKT_COUNT, and the count then follows
    // every packet. PACKET_GAP then holds the cycles from the reset to the capture.
    wait_credits_home();
    domain_reset("core", 20.0, REG_SNAPSHOT, 32'h1, waits);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [31:0] value;
      reg_read(REG_PKT_COUNT + 12'(4*q), value);
      if (value != 0) fail($sformatf("PKT_COUNT[%0d] reads %0d after a core reset", q, value));
      packet_offset[q] = env.scoreboard.received[q];
    end
    begin
      int    gap;
      span_t allowed = resent_range();
      check_gap("after a core reset with nothing in flight", gap);
      $display("[%0t] PACKET_GAP %0d after a core reset with nothing in flight, the ports allow %0d to %0d", $realtime,
               gap, allowed.lo, allowed.hi);
      if (gap < allowed.lo || gap > allowed.hi) begin
        fail($sformatf("PACKET_GAP is %0d after a core reset with nothing in flight, the ports allow %0d to %0d", gap,
                       allowed.lo, allowed.hi));
      end
    end

    u_router.return_permille = 300;
    traffic(1'b1, 60);
    #1500;
    credit_probe(all);
    check_counters(1'b1, 1'b0, 1'b1);
  endtask

  // PACKET_GAP AROUND CORE RESETS
  // A lone packet from idle lanes, a core reset once 240 cycles have passed since its
  // first beat, then a packet on each of streams 1 and 2. The reset clears the running
  // value, so the reading holds the count from the end of the reset on, never the cut gap.
  task automatic gap_port_reset_in_gap();
    int      first = header_cycles.size();
    int      reading;
    int      lo;
    int      hi;
    string   why;
    realtime start;
    span_t   beat;
    longint  cut;
    env.traffic.quota[0]    = PACKET_WORDS;
    env.traffic.data_pct[0] = 100;
    env.traffic.enable[0]   = 1'b1;
    start = $realtime;
    while (header_cycles.size() <= first && $realtime - start < 5000.0) @(negedge core_clk);
    env.traffic.enable[0] = 1'b0;
    env.traffic.quota[0]  = -1;
    if (header_cycles.size() <= first) begin
      fail("no packet before the core reset inside a gap");
      return;
    end
    beat = beat_spans[first];
    if (beat.hi - beat.lo > LANE_LAG_MAX - LANE_LAG_MIN) fail("the lanes were busy before the packet ahead of the core reset");
    snapshot();
    check_gap_range("before a core reset inside a gap", reading);
    while (core_cycle < beat.hi + 240) @(negedge core_clk);
    cut = core_cycle;

    env.scoreboard.mark_pending_losable(1'b1);
    env.scoreboard.loss_window = 1'b1;
    env.scoreboard.pad_window  = 1'b1;
    core_rst_n = 1'b0;
    #20;
    core_rst_n = 1'b1;
    if (header_cycles.size() != first + 1) fail("a packet left between the gap's start and the core reset");
    for (int s = 1; s <= 2; s++) begin
      env.traffic.quota[s]    = PACKET_WORDS;
      env.traffic.data_pct[s] = 100;
      env.traffic.enable[s]   = 1'b1;
    end
    start = $realtime;
    while (header_cycles.size() < first + 3 && $realtime - start < 5000.0) @(negedge core_clk);
    if (header_cycles.size() < first + 3) fail("the packets after the core reset did not arrive");
    snapshot();
    check_gap_range("after a core reset inside a gap", reading);
    if (gap_range(snapshots.size() - 2, snapshots.size() - 1, lo, hi, why)) begin
      $display("[%0t] core reset from %0d to %0d cycles into a gap, next first beat %0d to %0d cycles after it: PACKET_GAP %0d, the ports allow %0d to %0d",
               $realtime, cut - beat.hi, cut - beat.lo, beat_spans[first + 1].lo - reset_ends[$],
               beat_spans[first + 1].hi - reset_ends[$], reading, lo, hi);
      if (hi >= 240 && lo <= 240) fail("the ports do not tell a reading of the cut gap from the allowed ones");
    end
    if (reading == 240) fail("PACKET_GAP still holds the gap of 240 cut by a core reset");
    for (int s = 1; s <= 2; s++) begin
      env.traffic.enable[s] = 1'b0;
      env.traffic.quota[s]  = -1;
    end
    #(reset_settle);
    env.scoreboard.loss_window = 1'b0;
    env.scoreboard.pad_window  = 1'b0;
    drain();
    wait_credits_home();
  endtask

  // A core reset of 10 ns with idle lanes, and SNAPSHOT polled at once, so that the
  // read that sees it clear comes soon after a capture sent again.
  task automatic core_reset_and_poll(string what);
    env.scoreboard.mark_pending_losable(1'b1);
    env.scoreboard.loss_window = 1'b1;
    env.scoreboard.pad_window  = 1'b1;
    core_rst_n = 1'b0;
    #10;
    core_rst_n = 1'b1;
    poll_clear(REG_SNAPSHOT, what);
    #(reset_settle);
    env.scoreboard.loss_window = 1'b0;
    env.scoreboard.pad_window  = 1'b0;
  endtask

  // Without first beats after a core reset, a capture in cycle c reads c - 2 cycles
  // after the reset's last cycle, and a capture somewhere up to the cycle of the
  // read that saw SNAPSHOT clear reads at most that less 2.
  function automatic span_t resent_range();
    longint r = reset_ends[$];
    return '{0, snapshots[$].capture.hi - r - 2};
  endfunction

  // A core reset that falls before the capture of a SNAPSHOT request that has been
  // written. The request is withdrawn and sent again, so the reading counts from the
  // end of the reset, with idle lanes.
  task automatic gap_port_reset_before_capture();
    int      waits;
    int      reading;
    span_t   allowed;
    realtime asserted;
    ahb_op   op = u_ahb.post(1'b1, REG_SNAPSHOT, 32'h1);
    u_ahb.wait_done(op);
    asserted = $realtime;
    core_reset_and_poll("snapshot that met a core reset before its capture");
    check_gap("after a core reset before the capture", reading);
    allowed = resent_range();
    $display("[%0t] core reset %0.1f ns after the hclk edge that took SNAPSHOT: PACKET_GAP %0d, the ports allow %0d to %0d",
             $realtime, asserted - snapshots[$].taken, reading, allowed.lo, allowed.hi);
    if (reading < allowed.lo || reading > allowed.hi) begin
      fail($sformatf("PACKET_GAP is %0d after a core reset before the capture, the ports allow %0d to %0d", reading,
                     allowed.lo, allowed.hi));
    end
  endtask

  // Core resets swept from before to after the capture and the copy into hclk. The
  // reading is the captured value of the interval, when hclk saw the acknowledge
  // first, or the count from the end of the reset when the request was sent again.
  task automatic gap_port_reset_after_capture();
    int kept = 0;
    int sent_again = 0;
    for (int k = 0; k < 8; k++) begin
      int      waits;
      int      reading;
      int      lo;
      int      hi;
      string   why;
      span_t   resent;
      bit      in_kept;
      bit      in_resent;
      ahb_op   op = u_ahb.post(1'b1, REG_SNAPSHOT, 32'h1);
      snapshot_t started;
      realtime offset = 6.5 + 1.0 * k;
      u_ahb.wait_done(op);
      started = snapshots[$];
      #(started.taken + offset - $realtime);
      core_reset_and_poll("snapshot that met a core reset near its capture");
      check_gap("after a core reset near the capture", reading);
      resent = resent_range();
      if (!gap_range_spans(1'b1, snapshots[$ - 1].capture, started.capture, lo, hi, why)) begin
        fail($sformatf("PACKET_GAP after a core reset near the capture: no range at the ports, %s", why));
        continue;
      end
      in_kept   = reading >= lo && reading <= hi;
      in_resent = reading >= resent.lo && reading <= resent.hi;
      if (in_kept && !in_resent) kept++;
      if (in_resent && !in_kept) sent_again++;
      $display("[%0t] core reset %0.1f ns after the hclk edge that took SNAPSHOT: PACKET_GAP %0d, captured %0d to %0d or sent again %0d to %0d",
               $realtime, offset, reading, lo, hi, resent.lo, resent.hi);
      if (!in_kept && !in_resent) begin
        fail($sformatf("PACKET_GAP is %0d after a core reset near the capture, the ports allow %0d to %0d or %0d to %0d",
                       reading, lo, hi, resent.lo, resent.hi));
      end
    end
    if (kept == 0 || sent_again == 0) begin
      fail($sformatf("core resets near the capture: %0d copies of the captured value, %0d sent again", kept,
                     sent_again));
    end
  endtask

`ifdef GAP_PROBES
  // PLACED CORE RESETS
  // A lone packet, a core reset 240 cycles after its first beat, then a packet on each
  // of streams 1 and 2. The reset clears the running value, so the reading holds only
  // the count from the end of the reset to the next first beat and what follows.
  task automatic gap_reset_in_gap();
    int      base = first_beats.size();
    longint  first;
    int      before_reset;
    int      reading;
    env.traffic.quota[0]    = PACKET_WORDS;
    env.traffic.data_pct[0] = 100;
    env.traffic.enable[0]   = 1'b1;
    wait_first_beats(base + 1, "packet before the core reset");
    env.traffic.enable[0] = 1'b0;
    env.traffic.quota[0]  = -1;
    if (first_beats.size() < base + 1) return;
    first = first_beats[base];
    snapshot();
    check_gap("before a core reset", reading);
    while (core_cycle < first + 240) @(negedge core_clk);
    if (first_beats.size() != base + 1) fail("a first beat fell in the gap before the core reset");
    before_reset = gap_model.largest;

    env.scoreboard.mark_pending_losable(1'b1);
    env.scoreboard.loss_window = 1'b1;
    env.scoreboard.pad_window  = 1'b1;
    core_rst_n = 1'b0;
    #20;
    core_rst_n = 1'b1;
    base = first_beats.size();
    for (int s = 1; s <= 2; s++) begin
      env.traffic.quota[s]    = PACKET_WORDS;
      env.traffic.data_pct[s] = 100;
      env.traffic.enable[s]   = 1'b1;
    end
    wait_first_beats(base + 2, "packets after the core reset");
    snapshot();
    check_gap("after a core reset inside a gap", reading);
    if (first_beats.size() >= base + 2) begin
      $display("[%0t] core reset %0d cycles into a gap: count %0d at the next first beat, then a gap of %0d, PACKET_GAP %0d",
               $realtime, before_reset, first_beats[base] - reset_ends[$] - 1, first_beats[base + 1] - first_beats[base],
               reading);
    end
    if (reading >= before_reset) fail($sformatf("PACKET_GAP %0d still holds the gap of %0d cut by a core reset", reading,
                                                before_reset));
    for (int s = 1; s <= 2; s++) begin
      env.traffic.enable[s] = 1'b0;
      env.traffic.quota[s]  = -1;
    end
    #(reset_settle);
    env.scoreboard.loss_window = 1'b0;
    env.scoreboard.pad_window  = 1'b0;
    drain();
    wait_credits_home();
  endtask

  // A core reset between the SNAPSHOT request and the core capture. The request is
  // withdrawn and sent again, so the reading starts at the end of the reset.
  task automatic gap_reset_before_capture();
    int waits;
    int reading;
    int caps;
    void'(u_ahb.post(1'b1, REG_SNAPSHOT, 32'h1));
    @(posedge dut.u_regs.core_snapshot_req);   // probe: the request has left hclk
    caps = captures.size();
    domain_reset("core", 10.0, REG_SNAPSHOT, 32'h1, waits, 1'b0);
    poll_clear(REG_SNAPSHOT, "snapshot that met a core reset before its capture");
    check_gap("after a core reset between request and capture", reading);
    $display("[%0t] core reset between request and capture: PACKET_GAP %0d", $realtime, reading);
    if (captures.size() != caps + 1 || captures[$] <= reset_ends[$]) begin
      fail($sformatf("a core reset before the capture left %0d captures, the last at %0d after the reset's end",
                     captures.size() - caps, captures[$] - reset_ends[$]));
    end
  endtask

  // Core resets between the capture and the hclk copy, swept from the capture. Either
  // hclk has seen the acknowledge and copies the captured value, or the request is
  // withdrawn and sent again after the reset.
  task automatic gap_reset_after_capture();
    int waits;
    int reading;
    int caps;
    int kept = 0;
    int sent_again = 0;
    for (int k = 0; k < 6; k++) begin
      caps = captures.size();
      void'(u_ahb.post(1'b1, REG_SNAPSHOT, 32'h1));
      @(posedge dut.u_regs.u_core_counters.capture);   // probe: place the reset after the capture
      #(0.4 + 0.8 * k);
      domain_reset("core", 10.0, REG_SNAPSHOT, 32'h1, waits, 1'b0);
      poll_clear(REG_SNAPSHOT, "snapshot that met a core reset after its capture");
      check_gap("after a core reset between capture and copy", reading);
      if (captures.size() == caps + 1) kept++;
      else if (captures.size() == caps + 2 && captures[$] > reset_ends[$]) sent_again++;
      else fail($sformatf("a core reset after the capture left %0d captures", captures.size() - caps));
      if (captures.size() == caps + 1) begin
        $display("[%0t] core reset %0.1f ns after the capture: captured value copied, PACKET_GAP %0d", $realtime,
                 0.4 + 0.8 * k, reading);
      end else begin
        $display("[%0t] core reset %0.1f ns after the capture: request sent again, PACKET_GAP %0d", $realtime,
                 0.4 + 0.8 * k, reading);
      end
    end
    if (kept == 0 || sent_again == 0) begin
      fail($sformatf("core resets after the capture: %0d copies of the captured value, %0d sent again", kept,
                     sent_again));
    end
  endtask

`endif

  // Eight one-word packets of alternating kind in two slots that follow each other.
  // The four beats of the first slot still wait in the packer ring at the second,
  // whose packets must then be dropped whole and counted.
  task automatic ring_burst(int first_slot);
    int                stream = int'(env.committed.slot[first_slot]) - 1;
    dpin_stream_source source = env.source[stream];
    int                lost_before;
    logic [31:0]       drops_before;
    logic [31:0]       value;
    traffic(1'b0);
    u_driver.wait_mtps(3);
    snapshot();
    reg_read(REG_DROP_COUNT + 12'(4*stream), drops_before);
    lost_before = env.scoreboard.lost[stream];
    env.traffic.drop_pct = 0;
    while (u_driver.slot_in_mtp != first_slot) @(negedge dp_ls_clk);
    for (int i = 0; i < 8; i++) begin
      source.script.push_back({i[0], $urandom() & 32'hFFFF_FF00 | 32'(CODE_BS)});
    end
    u_driver.wait_mtps(2);
    env.traffic.drop_pct = 5;
    drain();

    snapshot();
    reg_read(REG_DROP_COUNT + 12'(4*stream), value);
    $display("[%0t] packer ring: %0d of eight packets of stream %0d dropped", $realtime,
             env.scoreboard.lost[stream] - lost_before, stream);
    if (env.scoreboard.lost[stream] == lost_before) fail("a full packer ring dropped no packet");
    if (value - drops_before != env.scoreboard.lost[stream] - lost_before) begin
      fail($sformatf("DROP_COUNT[%0d] rose by %0d for %0d packets lost to a full packer ring", stream,
                     value - drops_before, env.scoreboard.lost[stream] - lost_before));
    end
    reg_read(REG_IRQ_STATUS, value);
    if (!value[stream]) fail($sformatf("IRQ_STATUS %08h has no overflow of queue %0d", value, stream));
    reg_write(REG_IRQ_STATUS, 32'(1 << stream));
    traffic(1'b1);
  endtask

  task automatic test_reset_ls();
    int waits;
    hop_plan(40);
    table_spread(NUM_STREAMS);
    bring_up(1'b1, 1'b1);
    traffic(1'b1);
    #1000;

    // After one commit.
    domain_reset("ls", 20.0, REG_SNAPSHOT, 32'h1, waits);
    ls_recover();
    #1000;

    // After two commits, with a table that differs from the first.
    table_weighted();
    write_slot_table();
    commit();
    u_driver.activate();
    #800;
    domain_reset("ls", 12.0, REG_SNAPSHOT, 32'h1, waits);
    ls_recover();
    #1000;
    ring_burst(30);

    // A reset shorter than an ls cycle at random phase.
    #(0.1 * $urandom_range(0, 15));
    domain_reset("ls", 1.0, REG_SNAPSHOT, 32'h1, waits, 1'b0);
    ls_recover();
    #700;

    // Resets while the core reads a queue.
    for (int k = 0; k < 3; k++) begin
      u_router.wait_headers(1);
      repeat (5 * k) @(negedge tl_tp_clk);
      domain_reset("ls", 8.0 + 4 * k, REG_SNAPSHOT, 32'h1, waits);
      ls_recover();
      #700;
    end

    // Resets that meet a snapshot on its way to the ls domain, which must answer
    // once it leaves reset. A snapshot that never ends blocks the later ones, so the
    // sweep stops at the first.
    for (int k = 0; k < 4; k++) begin
      ahb_op op = u_ahb.post(1'b1, REG_SNAPSHOT, 32'h1);
      int    failures_before = failures;
      u_ahb.wait_done(op);
      #(1.0 * k);
      domain_reset("ls", 10.0, REG_SNAPSHOT, 32'h1, waits, 1'b0);
      poll_clear(REG_SNAPSHOT, "snapshot that met an ls reset");
      if (failures != failures_before) break;
      ls_recover();
      #300;
    end
    drain();
    check_counters(1'b1, 1'b0, 1'b0);
  endtask

  task automatic test_reset_tp();
    int waits;
    bit all[NUM_STREAMS] = '{default: 1'b1};
    // Paths from the top down, so that the probes also reach paths 3 and 7.
    for (int s = 0; s < NUM_STREAMS; s++) begin
      env.work.path[s]     = 3'(NUM_PATHS - 1 - s);
      env.work.sdp_path[s] = 3'(NUM_PATHS / 2 - 1 - s);
    end
    bring_up(1'b1, 1'b1);
    traffic(1'b1);
    #1000;
    for (int r = 0; r < 3; r++) begin
      u_router.wait_headers(1 + r);
      domain_reset("tp", 6.0 + 10 * r, REG_SNAPSHOT, 32'h1, waits);
      #1000;
    end
    #(0.1 * $urandom_range(0, 15));
    domain_reset("tp", 1.0, REG_SNAPSHOT, 32'h1, waits, 1'b0);
    #1000;

    // Packets flushed from the lane FIFO were counted when granted, so PKT_COUNT
    // may exceed the packets received by at most those lost.
    drain();
    take_packet_offset();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (packet_offset[q] > 0 || -packet_offset[q] > env.scoreboard.lost[q]) begin
        fail($sformatf("PKT_COUNT[%0d] is %0d after tp resets, with %0d packets received and %0d lost", q,
                       env.scoreboard.received[q] - packet_offset[q], env.scoreboard.received[q],
                       env.scoreboard.lost[q]));
      end
    end

    // A tp reset with nothing in flight keeps PKT_COUNT.
    wait_credits_home();
    domain_reset("tp", 20.0, REG_SNAPSHOT, 32'h1, waits);
    traffic(1'b1);
    #1000;
    credit_probe(all);
    check_counters(1'b1, 1'b0, 1'b1);
  endtask

  task automatic check_reset_image();
    logic [31:0] value;
    dpin_config reset_image = new();
    reset_image.ls_high = env.work.ls_high;
    reset_image.tp_high = env.work.tp_high;
    for (int addr = 0; addr < 'h120; addr += 4) begin
      logic [31:0] mask = reset_image.field_mask(12'(addr));
      if (mask == 0 || addr == REG_IRQ_ENABLE) continue;
      reg_read(12'(addr), value);
      if ((value & mask) != (reset_image.read_value(12'(addr)) & mask)) begin
        fail($sformatf("register %03h reads %08h after hresetn, expected %08h", addr, value,
                       reset_image.read_value(12'(addr))));
      end
    end
  endtask

  task automatic test_reset_hclk();
    int waits;
    logic [31:0] value;
    hop_plan(40);
    table_spread(NUM_STREAMS);
    bring_up(1'b1, 1'b1);
    traffic(1'b1);
    commit();
    #800;

    // After two commits, then after one. The first reset follows a core capture, and
    // the second comes as the request leaves hclk, which the core still captures. Either
    // way hclk may lose that interval, and the next one starts at the capture.
    for (int r = 0; r < 2; r++) begin
      dpin_config kept = env.work.copy();
      int         gap;
      string      placed;
      ahb_op      op = u_ahb.post(1'b1, REG_SNAPSHOT, 32'h1);
`ifdef GAP_PROBES
      int         answers = core_answers.size();
      int         caps = captures.size();
      if (r == 0) begin
        @(posedge dut.u_regs.u_core_counters.capture);
        #0.5;
        placed = "0.5 ns after a capture";
      end else begin
        @(posedge dut.u_regs.core_snapshot_req);
        placed = "as a SNAPSHOT request rose";
      end
`else
      // The request rises on the second hclk edge after the one that takes the write.
      u_ahb.wait_done(op);
      #(snapshots[$].taken + ((r == 0) ? 9.5 : 5.2) - $realtime);
      placed = $sformatf("%0.1f ns after the hclk edge that took SNAPSHOT", (r == 0) ? 9.5 : 5.2);
`endif
      domain_reset("hclk", 10.0 + 15 * r, REG_IRQ_ENABLE, 32'h7F, waits, 1'b1, (r == 0) ? LATEST_RELEASE : 0.2);
`ifdef GAP_PROBES
      if (core_answers.size() != answers || captures.size() != caps + 1) begin
        fail($sformatf("hresetn after a snapshot request met %0d hclk copies and %0d captures",
                       core_answers.size() - answers, captures.size() - caps));
      end
`endif
      check_gap("after hresetn", gap);
      if (gap != 0) fail($sformatf("PACKET_GAP is %0d after hresetn, not its reset value", gap));
      if (waits != 2) fail($sformatf("write at the first edge after hresetn took %0d wait states, not 2", waits));
      reg_read(REG_IRQ_ENABLE, value);
      if (value != env.work.read_value(REG_IRQ_ENABLE)) begin
        fail($sformatf("access in the first cycle after hresetn was lost (%08h)", value));
      end
      check_reset_image();
      snapshot();
      check_gap("at the first snapshot after hresetn", gap);
      $display("[%0t] hresetn %s: PACKET_GAP 0, then %0d", $realtime, placed, gap);
      u_driver.activate();
      #800;
      env.work = kept;
      write_config();
      commit();
      #800;
    end

    // FIRST ACCESS AFTER HRESETN
    // Writes and then reads, at E2 and then E1, each released early and late.
    for (int k = 0; k < 8; k++) begin
      realtime release_after = (k % 2) ? LATEST_RELEASE : 0.1 + 0.001 * $urandom_range(0, 100);
      hclk_release_access(release_after, k / 4, 2 - (k / 2) % 2, 7'(48 + k));
    end

    hclk_reset_events();
    gap_port_hclk_reset();
    drain();
    check_counters(1'b1, 1'b1, 1'b1);
  endtask

  // STREAM_CFG[0] moves stream 0 to a new HopID as the first access after an hresetn of
  // 100 to 300 ns in traffic, which rises release_after past an hclk edge (E0). The
  // access is sampled at the next edge (E1) or, with the bus idle there, at the one
  // after (E2). Where read_first is set, a read of STREAM_CFG[0] takes that place and
  // the write follows it at once. The rest of the configuration is then committed
  // without touching STREAM_CFG[0], so a lost write also shows in the packets.
  task automatic hclk_release_access(realtime release_after, bit read_first, int first_edge, logic [6:0] hop);
    dpin_config  kept = env.work.copy();
    realtime     width = 100.0 + $urandom_range(0, 200);
    realtime     start;
    logic [31:0] reset_value;
    logic [31:0] moved;
    logic [31:0] value;
    ahb_op       reset_write;
    ahb_op       reset_read;
    ahb_op       first;
    ahb_op       update;
    string       kind = read_first ? "read" : "write";
    string       placed;

    kept.hop[0] = hop;
    moved = kept.read_value(REG_STREAM_CFG);

    // IN RESET
    @(posedge hclk);
    #(0.1 * $urandom_range(1, 24));
    start = $realtime;
    hclk_reset_begin();
    reset_value = env.work.read_value(REG_STREAM_CFG);
    @(posedge hclk);
    reset_write = u_ahb.post(1'b1, REG_STREAM_CFG, moved);
    reset_read  = u_ahb.post(1'b0, REG_STREAM_CFG, '0);
    #(width - ($realtime - start));

    // RELEASE
    @(posedge hclk);
    fork
      begin
        #(release_after);
        hresetn = 1'b1;
      end
    join_none
    if (first_edge == 2) @(posedge hclk);
    first  = u_ahb.post(!read_first, REG_STREAM_CFG, read_first ? '0 : moved);
    update = read_first ? u_ahb.post(1'b1, REG_STREAM_CFG, moved) : first;
    u_ahb.wait_done(update);
    reg_read(REG_STREAM_CFG, value);
    placed = $sformatf("%s at E%0d after hresetn of %0.0f ns released %0.2f ns past E0", kind, first_edge, width,
                       release_after);
    $display("[%0t] %s: %0d wait states%s, then STREAM_CFG[0] reads %08h; in reset a write and a read took %0d and %0d, the read gave %08h",
             $realtime, placed, first.waits, read_first ? $sformatf(" giving %08h, the write behind it %0d",
             first.data, update.waits) : "", value, reset_write.waits, reset_read.waits, reset_read.data);

    // CHECKS AT THE PORT
    if (reset_write.waits != 0 || reset_read.waits != 0) begin
      fail($sformatf("write and read while hresetn was low took %0d and %0d wait states", reset_write.waits,
                     reset_read.waits));
    end
    if (reset_read.data != 0) fail($sformatf("read while hresetn was low gave %08h", reset_read.data));
    if (reset_write.error || reset_read.error || first.error || update.error) begin
      fail($sformatf("ERROR response around the %s", placed));
    end
    if (first.waits != 3 - first_edge) fail($sformatf("%s took %0d wait states, not %0d", placed, first.waits,
                                                      3 - first_edge));
    if (read_first && first.data != reset_value) begin
      fail($sformatf("%s gave %08h, not the reset value %08h", placed, first.data, reset_value));
    end
    if (read_first && update.waits != 0) begin
      fail($sformatf("write behind the %s took %0d wait states", placed, update.waits));
    end
    if (value != moved) fail($sformatf("STREAM_CFG[0] reads %08h after the %s, written %08h", value, placed, moved));

    // COMMIT AND TRAFFIC
    env.work = kept;
    write_config(REG_STREAM_CFG);
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    commit();
    start = $realtime;
    while (hop_headers[hop] < 4 && $realtime - start < 3000.0) #20;
    $display("[%0t] %0d packets of stream 0 on HopID %0d after the commit", $realtime, hop_headers[hop], hop);
    if (hop_headers[hop] < 4) fail($sformatf("stream 0 sent %0d packets on HopID %0d in 3 us after the %s",
                                             hop_headers[hop], hop, placed));
  endtask

  // An alignment error raises its request to hclk on the fourth ls edge after the last
  // lane has sent the spoilt header, and hclk takes it on its third edge after that, so
  // a fall on the fifth ls edge at the high rate meets the request open.
  localparam int OPEN_REQUEST_EDGES = 5;

  // Events while hresetn is low leave IRQ_STATUS clear once it rises. An alignment error
  // and an SDP drop raise their requests in the reset, and a second alignment error has
  // its request open, and not yet taken by hclk, when hresetn falls.
  task automatic hclk_reset_events();
    dpin_config  kept = env.work.copy();
    logic [31:0] value;
    longint      header;
    int          drops = env.model.sdp_drops;
    realtime     start;

    traffic(1'b0);
    u_driver.wait_mtps(3);
    reg_read(REG_IRQ_STATUS, value);
    if (value != 0) fail($sformatf("IRQ_STATUS reads %08h ahead of the events in hresetn", value));

    // REQUESTS RAISED IN THE RESET
    hclk_reset_begin();
    #50;
    env.traffic.corrupt_mtph_lane = 2;
    align_expected++;
    u_driver.wait_mtps(3);
    traffic(1'b1);
    env.traffic.long_sdp[1] = 1'b1;
    env.source[1].start_sdp = 1'b1;
    start = $realtime;
    while (env.model.sdp_drops == drops && $realtime - start < 2000.0) @(negedge dp_ls_clk);
    if (env.model.sdp_drops == drops) fail("no SDP of more than 16 words was sent in hresetn");
    #500;
    hclk_reset_end();
    repeat (3) @(posedge hclk);
    reg_read(REG_IRQ_STATUS, value);
    $display("[%0t] alignment error and SDP drop in hresetn, released 500 ns later: IRQ_STATUS %08h", $realtime,
             value);
    if (value != 0) begin
      fail($sformatf("IRQ_STATUS reads %08h after an alignment error and an SDP drop during hresetn", value));
    end
    env.work = kept.copy();
    write_config();
    commit();
    reg_write(REG_IRQ_ENABLE, 32'h7F);

    // REQUEST OPEN AT THE RESET
    traffic(1'b0);
    u_driver.wait_mtps(3);
    env.traffic.corrupt_mtph_lane = 2;
    align_expected++;
    while (env.traffic.corrupt_mtph_lane >= 0) @(posedge dp_ls_clk);
    header = u_driver.generated - 1;
    while (u_driver.slowest_lane() <= header) @(posedge dp_ls_clk);
    repeat (OPEN_REQUEST_EDGES) @(posedge dp_ls_clk);
`ifdef GAP_PROBES
    if (dut.u_regs.u_event_sync.src_req[NUM_STREAMS + 2] !== 1'b1 ||
        dut.u_regs.u_event_sync.dst_ack[NUM_STREAMS + 2] !== 1'b0) begin
      fail("the alignment error's request was not open and untaken as hresetn fell");
    end
`endif
    hclk_reset_begin();
    #100;
    hclk_reset_end();
    repeat (3) @(posedge hclk);
    reg_read(REG_IRQ_STATUS, value);
    $display("[%0t] alignment error with its request open as hresetn fell: IRQ_STATUS %08h", $realtime, value);
    if (value != 0) fail($sformatf("IRQ_STATUS reads %08h after an event whose request was open at hresetn", value));
    env.work = kept.copy();
    write_config();
    commit();
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    traffic(1'b1);
    #800;
  endtask

  // hresetn after a capture, with the lanes idle but for one packet ahead of it. The
  // next snapshot reads the interval from that capture, which the packet keeps below
  // 255, and an interval from the capture before would read 255.
  task automatic gap_port_hclk_reset();
    dpin_config kept = env.work.copy();
    int         first;
    int         waits;
    int         gap;
    int         lo;
    int         hi;
    int         older_lo;
    int         older_hi;
    string      why;
    realtime    start;
    ahb_op      op;
    snapshot_t  earlier;
    snapshot_t  started;
    traffic(1'b0);
    drain();
    snapshot();
    earlier = snapshots[$];
    first = header_cycles.size();
    env.traffic.quota[0]    = PACKET_WORDS;
    env.traffic.data_pct[0] = 100;
    env.traffic.enable[0]   = 1'b1;
    start = $realtime;
    while (header_cycles.size() <= first && $realtime - start < 5000.0) @(negedge core_clk);
    env.traffic.enable[0] = 1'b0;
    env.traffic.quota[0]  = -1;
    if (header_cycles.size() <= first) fail("no packet ahead of the hresetn after a capture");

    op = u_ahb.post(1'b1, REG_SNAPSHOT, 32'h1);
    u_ahb.wait_done(op);
    started = snapshots[$];
    #(started.taken + 9.5 - $realtime);
    domain_reset("hclk", 10.0, REG_IRQ_ENABLE, 32'h7F, waits, 1'b1, 0.9);
    check_gap("after hresetn", gap);
    if (gap != 0) fail($sformatf("PACKET_GAP is %0d after hresetn, not its reset value", gap));
    snapshot();
    check_gap_spans("at the first snapshot after hresetn", 1'b1, started.capture, snapshots[$].capture, gap, lo, hi);
    if (!gap_range_spans(1'b1, earlier.capture, snapshots[$].capture, older_lo, older_hi, why)) begin
      fail($sformatf("no range at the ports from the capture before the hresetn, %s", why));
    end else if (older_lo <= hi && lo <= older_hi) begin
      fail($sformatf("the ports do not tell the interval from the capture (%0d to %0d) from the one before (%0d to %0d)",
                     lo, hi, older_lo, older_hi));
    end
    $display("[%0t] hresetn 9.5 ns after the hclk edge that took SNAPSHOT: PACKET_GAP 0, then %0d, the ports allow %0d to %0d",
             $realtime, gap, lo, hi);
    env.work = kept;
    write_config();
    commit();
    traffic(1'b1);
    #800;
  endtask

  // Snapshots through a stall of every queue, with the sources quiet so that no queue
  // fills meanwhile. The stall starts at the last first beat that the lane ports show,
  // and an interval that ends 255 cycles or more after it reads 255.
  task automatic stall_snapshots();
    int      reading;
    int      whole = 0;
    longint  longest = 0;
    realtime start = $realtime;
    #200;
    env.traffic.set_all(1'b0);
    u_driver.wait_mtps(2);
    while (core_cycle - header_cycles[$] < 100 && $realtime - start < 2000.0) @(negedge core_clk);
    snapshot();
    check_gap_range("as a credit stall begins", reading);
    repeat (5) begin
      longint last;
      longint stall;
      #280;
      snapshot();
      check_gap_range("in a credit stall", reading);
      last  = beat_spans[$].hi;
      stall = snapshots[$].capture.lo - 1 - last;
      if (snapshots[$ - 1].capture.lo - last >= 255) whole++;
      if (stall > longest) longest = stall;
      $display("[%0t] credit stall of at least %0d cycles at the capture: PACKET_GAP %0d", $realtime, stall, reading);
      if (stall >= 255 && reading != 255) fail($sformatf("PACKET_GAP %0d after %0d cycles of a credit stall", reading,
                                                         stall));
    end
    $display("[%0t] %0d snapshot intervals in a credit stall after its first 255 cycles", $realtime, whole);
    if (whole < 3) fail($sformatf("%0d snapshot intervals in a credit stall after its first 255 cycles, not three", whole));
    if (longest < 1000) fail($sformatf("the credit stall lasted %0d cycles at the last capture, not 1,000", longest));
    env.traffic.set_all(1'b1);
  endtask

  task automatic test_credits();
    int  burst_words[7] = '{64, 5, 1, 38, 1, 18, 1};
    bit  first[NUM_STREAMS] = '{0: 1'b1, default: 1'b0};
    longint packets_earlier;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      env.work.path[s]     = 3'd0;
      env.work.sdp_path[s] = 3'd0;
    end
    env.work.credit_init[0] = 10'd34;
    bring_up(1'b1, 1'b1);
    u_router.chunk_returns   = 1'b1;
    u_router.return_permille = 120;
    traffic(1'b1, 25);
    for (int s = 0; s < NUM_STREAMS; s++) env.traffic.sdp_permille[s] = 2;
    #4000;

    // Starvation and return. No control words meanwhile, because a run of short
    // packets can fill a queue's eight descriptors within one starvation and
    // rightly overflow; the directed holds below cover the descriptor count.
    for (int s = 0; s < NUM_STREAMS; s++) env.traffic.control_permille[s] = 0;
    for (int r = 0; r < 2; r++) begin
      note("credit path 0 starves");
      u_router.hold[0] = 1'b1;
      if (r == 0) stall_snapshots();
      else #800;
      packets_earlier = u_router.packets_seen;
      u_router.hold[0] = 1'b0;
      #500;
      if (u_router.packets_seen == packets_earlier) fail("no packet after credits came back");
      #1000;
    end
    credit_probe(first);

    // Seven packets of stream 1 wait with the other queues on the starved path, and the
    // eighth starts as the path gets its credits back, swept over 200 ns.
    for (int delay = 0; delay < 8; delay++) begin
      u_router.hold[0] = 1'b1;
      traffic(1'b1, 25);
      env.traffic.enable[1] = 1'b0;
      for (int i = 0; i < 7; i++) begin
        for (int w = 0; w < burst_words[i]; w++) begin
          env.source[1].script.push_back({burst_words[i] == 1, $urandom() & 32'hFFFF_FF00 | 32'(CODE_BS)});
        end
      end
      u_driver.wait_mtps(6);
      u_router.hold[0] = 1'b0;
      #(25 * delay);
      for (int w = 0; w < PACKET_WORDS; w++) env.source[1].script.push_back({1'b0, $urandom()});
      u_driver.wait_mtps(3);
      #300;
      if (irq_reported) break;
      drain();
    end
    for (int s = 0; s < NUM_STREAMS; s++) env.traffic.control_permille[s] = 3;
    drain();

    // SDP credit paths starve alone while the streams keep flowing.
    for (int s = 0; s < NUM_STREAMS; s++) begin
      env.work.path[s]     = 3'(s);
      env.work.sdp_path[s] = 3'(4 + s);
    end
    write_config();
    commit();
    u_router.chunk_returns = 1'b0;
    traffic(1'b1, 40);
    for (int s = 0; s < NUM_STREAMS; s++) env.traffic.sdp_permille[s] = 10;
    #1000;
    for (int s = 0; s < NUM_STREAMS; s++) u_router.hold[env.committed.sdp_path[s]] = 1'b1;
    packets_earlier = u_router.packets_seen;
    #600;
    if (u_router.packets_seen == packets_earlier) fail("streams stopped while only SDP paths starved");
    for (int s = 0; s < NUM_STREAMS; s++) u_router.hold[env.committed.sdp_path[s]] = 1'b0;
    #1000;
    drain();
    path_moves();
  endtask

  task automatic test_slot_table();
    bring_up(1'b1, 1'b1);
    traffic(1'b1);
    #1500;

    // A new table waits in the pending copy until ACT.
    table_weighted();
    write_slot_table();
    commit();
    #1000;
    u_driver.activate();
    #1500;

    // ACT twice in a row with one new table.
    table_spread(NUM_STREAMS - 1);
    write_slot_table();
    commit();
    u_driver.activate();
    u_driver.activate();
    #1200;

    // One stream on every slot, then back. One credit path of 34 credits carries
    // less than the whole tunnel, so the load is lowered meanwhile.
    for (int i = 1; i < NUM_SLOTS; i++) env.work.slot[i] = 3'd2;
    write_slot_table();
    commit();
    traffic(1'b1, 40);
    u_driver.activate();
    #1000;
    table_spread(NUM_STREAMS);
    write_slot_table();
    commit();
    u_driver.activate();
    traffic(1'b1, 70);
    #1000;
    drain();
    check_counters(1'b1, 1'b1, 1'b1);
  endtask

  // PACKET_GAP CASES AT THE PORTS
  // Starts a snapshot and reads SNAPSHOT and PACKET_GAP in turn until SNAPSHOT reads 0.
  // Each PACKET_GAP read gives the old or the new copy, and the one right behind the
  // SNAPSHOT read that gave 0 gives the new copy.
  task automatic snapshot_with_reads(int previous, output int reading);
    ahb_op status;
    ahb_op gap;
    int    values[$];
    void'(u_ahb.post(1'b1, REG_SNAPSHOT, 32'h1));
    for (int i = 0; i < 400; i++) begin
      status = u_ahb.post(1'b0, REG_SNAPSHOT, '0);
      gap    = u_ahb.post(1'b0, REG_PACKET_GAP, '0);
      u_ahb.wait_done(status);
      u_ahb.wait_done(gap);
      values.push_back(int'(gap.data));
      if (!status.data[0]) break;
    end
    if (status.data[0]) begin
      fail("snapshot with reads still in progress after 400 polls");
      return;
    end
    snapshot_cleared("snapshot with reads");
    check_gap("after a snapshot with reads", reading);
    $display("[%0t] PACKET_GAP read %0d times while a snapshot ran: %p, then %0d", $realtime, values.size(), values,
             reading);
    if (values[$] != reading) begin
      fail($sformatf("PACKET_GAP read right behind the SNAPSHOT read that gave 0 is %0d, not %0d", values[$], reading));
    end
    foreach (values[i]) begin
      if (values[i] != previous && values[i] != reading) begin
        fail($sformatf("PACKET_GAP read during a snapshot gave %0d, neither %0d nor %0d", values[i], previous, reading));
      end
    end
    if (previous == reading) fail($sformatf("PACKET_GAP read %0d before and after a snapshot with reads", reading));
  endtask

  // Three packets of stream 0 with one packet's credits on path 0, which the bench
  // returns itself, so that their first beats are about 80 and then 50 cycles apart
  // and each reaches an empty lane FIFO. One snapshot follows the first header and
  // another the third, so the interval holds both gaps and a shorter open count.
  localparam int RETURN_LEAD = 25;        // core cycles from a credit return to the first beat, roughly

  task automatic gap_port_gaps();
    int      first;
    int      previous;
    int      reading;
    int      lo;
    int      hi;
    string   why;
    span_t   gaps[2];
    realtime start;
    int      credit_init = env.work.credit_init[0];
    env.work.credit_init[0] = 10'd17;
    env.work.sched_enable   = 1'b0;
    reg_write(REG_CREDIT_INIT, env.work.read_value(REG_CREDIT_INIT));
    reg_write(REG_CTRL, env.work.read_value(REG_CTRL));
    commit();
    wait_credits_home();
    u_router.hold[0] = 1'b1;

    env.traffic.quota[0]    = 3 * PACKET_WORDS;
    env.traffic.data_pct[0] = 100;
    env.traffic.enable[0]   = 1'b1;
    start = $realtime;
    while ((env.traffic.quota[0] != 0 || env.scoreboard.awaiting_port.size() > 0) && $realtime - start < 5000.0) #10;
    #150;
    env.traffic.enable[0] = 1'b0;
    env.traffic.quota[0]  = -1;
    if (env.scoreboard.outstanding() != 3) fail($sformatf("gap case queued %0d packets, not three",
                                                          env.scoreboard.outstanding()));

    first = header_cycles.size();
    env.work.sched_enable = 1'b1;
    reg_write(REG_CTRL, env.work.read_value(REG_CTRL));
    commit();
    start = $realtime;
    while (header_cycles.size() <= first && $realtime - start < 5000.0) @(negedge core_clk);
    snapshot();
    check_gap("after the first of three packets", previous);
    for (int g = 0; g < 2 && header_cycles.size() > first + g; g++) begin
      while (core_cycle < beat_spans[first + g].hi + ((g == 0) ? 80 : 45) - RETURN_LEAD) @(negedge core_clk);
      while (env.credits.consumed[0] < 17 && $realtime - start < 5000.0) @(negedge core_clk);
      u_router.give_credits(0, 17);
      while (header_cycles.size() <= first + g + 1 && $realtime - start < 5000.0) @(negedge core_clk);
    end
    if (header_cycles.size() < first + 3) begin
      fail($sformatf("gap case sent %0d of three packets", header_cycles.size() - first));
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (beat_spans[first + g + 1].hi - beat_spans[first + g + 1].lo > LANE_LAG_MAX - LANE_LAG_MIN) begin
          fail($sformatf("the lanes were busy before packet %0d of the gap case", g + 2));
        end
        gaps[g] = '{beat_spans[first + g + 1].lo - beat_spans[first + g].hi,
                    beat_spans[first + g + 1].hi - beat_spans[first + g].lo};
      end
      snapshot_with_reads(previous, reading);
      if (gap_range(snapshots.size() - 2, snapshots.size() - 1, lo, hi, why)) begin
        $display("[%0t] gaps of %0d to %0d and %0d to %0d cycles: PACKET_GAP %0d, the ports allow %0d to %0d",
                 $realtime, gaps[0].lo, gaps[0].hi, gaps[1].lo, gaps[1].hi, reading, lo, hi);
        if (reading < lo || reading > hi) begin
          fail($sformatf("PACKET_GAP is %0d after two gaps, the ports allow %0d to %0d", reading, lo, hi));
        end
      end else begin
        fail($sformatf("PACKET_GAP after two gaps: no range at the ports, %s", why));
      end
      if (reading < gaps[0].lo || reading > gaps[0].hi) begin
        fail($sformatf("PACKET_GAP is %0d after gaps of %0d to %0d and %0d to %0d cycles", reading, gaps[0].lo,
                       gaps[0].hi, gaps[1].lo, gaps[1].hi));
      end
      if (reading >= gaps[1].lo && reading <= gaps[1].hi) begin
        fail($sformatf("PACKET_GAP %0d is not told from the last gap of %0d to %0d cycles", reading, gaps[1].lo,
                       gaps[1].hi));
      end
    end

    u_router.hold[0] = 1'b0;
    env.work.credit_init[0] = 10'(credit_init);
    reg_write(REG_CREDIT_INIT, env.work.read_value(REG_CREDIT_INIT));
    commit();
    wait_credits_home();
  endtask

  task automatic gap_port_cases();
    int reading;
    traffic(1'b0);
    drain();
    set_rates(1'b1, 1'b1);

    // Idle link
    snapshot();
    check_gap_range("on an idle link", reading);
    #300;
    snapshot();
    check_gap_range("on an idle link", reading);
    $display("[%0t] PACKET_GAP %0d on an idle link", $realtime, reading);
    if (reading != 255) fail($sformatf("PACKET_GAP reads %0d on an idle link, not 255", reading));

    gap_port_gaps();
  endtask

`ifdef GAP_PROBES
  // PLACED PACKET_GAP CASES
  task automatic wait_first_beats(int count, string what);
    realtime start = $realtime;
    while (first_beats.size() < count && $realtime - start < 5000.0) @(negedge core_clk);
    if (first_beats.size() < count) fail($sformatf("%s: %0d of %0d first beats within 5 us", what, first_beats.size(), count));
  endtask

  // Core cycles from a SNAPSHOT posted on an hclk edge to its capture, by the phase of
  // that edge against core_clk.
  int capture_lag[2] = '{10, 10};

  // Posts a SNAPSHOT on the hclk edge whose capture is predicted nearest to target,
  // completes it and reads PACKET_GAP. With stream_reads, PACKET_GAP is read back
  // to back meanwhile, and each read must give the old or the new copy while the
  // snapshot runs and the new one after it.
  int first_cycle_reads;
  int trial_id;

  task automatic snapshot_at(longint target, bit stream_reads, output longint capture, output int reading);
    int      phase;
    longint  posted;
    int      caps = captures.size();
    int      core_before = core_answers.size();
    int      ls_before = ls_answers.size();
    int      previous = gap_model.readable;
    ahb_op   reads[$];
    // hclk edges alternate between two phases against core_clk, 2 and 3 core cycles apart.
    forever begin
      longint now_capture;
      longint next_capture;
      @(posedge hclk);
      phase = ($realtime - core_edge_time) > 0.5;
      now_capture = core_cycle + capture_lag[phase];
      next_capture = core_cycle + (phase ? 3 : 2) + capture_lag[1 - phase];
      if (now_capture >= target || next_capture - target > target - now_capture) break;
    end
    posted = core_cycle;
    void'(u_ahb.post(1'b1, REG_SNAPSHOT, 32'h1));
    if (stream_reads) begin
      repeat (1 + trial_id % 2) @(posedge hclk);
      for (int i = 0; i < 14; i++) reads.push_back(u_ahb.post(1'b0, REG_PACKET_GAP, '0));
      foreach (reads[i]) u_ahb.wait_done(reads[i]);
    end
    poll_clear(REG_SNAPSHOT, "placed snapshot");
    if (captures.size() != caps + 1) begin
      fail($sformatf("placed snapshot met %0d core captures, not one", captures.size() - caps));
      capture = -1;
    end else begin
      capture = captures[caps];
      capture_lag[phase] = int'(capture - posted);
    end
    check_gap("after a placed snapshot", reading);

    // Reads sampled from the hclk edge after both answers on see the new copy.
    if (stream_reads && core_answers.size() > core_before && ls_answers.size() > ls_before) begin
      realtime complete = (core_answers[$] > ls_answers[$]) ? core_answers[$] : ls_answers[$];
      foreach (reads[i]) begin
        realtime sample = reads[i].end_time - 3.75;
        int      after = $rtoi((sample - complete) / 2.5 + 100.5) - 100;
        if (after > 0 && reads[i].data != 32'(reading)) begin
          fail($sformatf("PACKET_GAP read %0d hclk cycles after a snapshot completed gave %0d, not %0d", after,
                         reads[i].data, reading));
        end else if (after <= 0 && reads[i].data != 32'(reading) && reads[i].data != 32'(previous)) begin
          fail($sformatf("PACKET_GAP read during a snapshot gave %0d, neither %0d nor %0d", reads[i].data, previous,
                         reading));
        end
        if (after == 1 && previous != reading) first_cycle_reads++;
      end
    end else if (stream_reads) begin
      fail("a placed snapshot with reads was not answered by both domains");
    end
  endtask

  // Stream 0 queues its packets while the scheduler is off. The first two then leave
  // back to back from an empty lane FIFO, and from the second first beat the lane
  // readies are held low for hold_tp transport cycles, which holds the third packet
  // back. Snapshots follow at once and at the given core cycles after the second first
  // beat. CREDIT_INIT[0] must cover the packets.
  // With first_hold_tp, one more packet leads, and the readies are low from the start
  // until first_hold_tp transport cycles after the second first beat. The third packet
  // then waits for lane FIFO room and the gap starts at its first beat, which follows
  // tp_clk rather than the hclk edge of the enable. The first packet alone does not
  // hold the second back, since three of its beats move on into the lane buffers.
  longint trial_start;             // core cycle of the first first beat
  longint trial_first;             // core cycle of the second first beat
  longint trial_ends[$];           // first beats after it
  longint trial_captures[$];
  int     trial_readings[$];

  task automatic gap_trial(int packets, int hold_tp, longint offsets[$], bit stream_last, int first_hold_tp = 0);
    int      base;
    int      gap_start;
    int      id;
    realtime start;
    longint  capture;
    int      reading;
    trial_id++;
    id = trial_id;
    trial_ends.delete();
    trial_captures.delete();
    trial_readings.delete();
    env.work.sched_enable = 1'b0;
    reg_write(REG_CTRL, env.work.read_value(REG_CTRL));
    commit();

    env.traffic.quota[0]    = packets * PACKET_WORDS;
    env.traffic.data_pct[0] = 100;
    env.traffic.enable[0]   = 1'b1;
    start = $realtime;
    while ((env.traffic.quota[0] != 0 || env.scoreboard.awaiting_port.size() > 0) && $realtime - start < 5000.0) #10;
    #150;
    env.traffic.enable[0] = 1'b0;
    env.traffic.quota[0]  = -1;
    if (env.scoreboard.outstanding() != packets) begin
      fail($sformatf("gap trial queued %0d packets, not %0d", env.scoreboard.outstanding(), packets));
    end

    base = first_beats.size();
    gap_start = base + ((first_hold_tp > 0) ? 2 : 1);
    if (first_hold_tp > 0) u_router.ready_pct = '{0, 0};
    fork
      begin
        if (first_hold_tp > 0) begin
          while (first_beats.size() < base + 2 && trial_id == id) @(negedge core_clk);
          repeat (first_hold_tp) @(negedge tl_tp_clk);
          u_router.ready_pct = '{100, 100};
        end
        while (first_beats.size() < gap_start + 1 && trial_id == id) @(negedge core_clk);
        if (trial_id == id) begin
          u_router.ready_pct = '{0, 0};
          repeat (hold_tp) @(negedge tl_tp_clk);
          u_router.ready_pct = '{100, 100};
        end
      end
    join_none

    // The hclk cycle of the enable moves the burst's phase against hclk and tp_clk.
    repeat (id % 4) @(posedge hclk);
    env.work.sched_enable = 1'b1;
    reg_write(REG_CTRL, env.work.read_value(REG_CTRL));
    commit();
    wait_first_beats(gap_start + 1, "gap trial");
    if (first_beats.size() < gap_start + 1) return;
    trial_start = first_beats[gap_start - 1];
    trial_first = first_beats[gap_start];

    snapshot_at(0, 1'b0, capture, reading);
    trial_captures.push_back(capture);
    trial_readings.push_back(reading);
    foreach (offsets[i]) begin
      snapshot_at(trial_first + offsets[i], stream_last && i == offsets.size() - 1, capture, reading);
      trial_captures.push_back(capture);
      trial_readings.push_back(reading);
    end

    start = $realtime;
    while (env.scoreboard.outstanding() > 0 && $realtime - start < 5000.0) #10;
    if (env.scoreboard.outstanding() > 0) fail("gap trial stalled");
    for (int i = gap_start + 1; i < first_beats.size(); i++) trial_ends.push_back(first_beats[i]);
    if (trial_ends.size() != packets - (gap_start - base + 1)) begin
      fail($sformatf("gap trial wrote %0d first beats after the gap's start, not %0d", trial_ends.size(),
                     packets - (gap_start - base + 1)));
    end
    wait_credits_home();
  endtask

  // Gap lengths follow lead + 1.6 x hold_tp, with the lead of each kind of trial taken
  // from its last one.
  real gap_lead[2] = '{24.0, 24.0};

  function automatic int hold_for(int gap, bit tp_start = 1'b0);
    return $rtoi((gap - gap_lead[tp_start]) / 1.6 + 0.5);
  endfunction

  function automatic int gap_for(int hold_tp, bit tp_start = 1'b0);
    return $rtoi(gap_lead[tp_start] + 1.6 * hold_tp + 0.5);
  endfunction

  function automatic void learn_lead(int hold_tp, bit tp_start = 1'b0);
    if (trial_ends.size() > 0) gap_lead[tp_start] = real'(trial_ends[0] - trial_first) - 1.6 * hold_tp;
  endfunction

  task automatic gap_cases();
    int     reading;
    int     hits[3] = '{0, 0, 0};
    int     gap;
    int     hold;
    int     end_lag;
    bit     done;

    // At Gen4 the first two packets of a burst leave back to back.
    traffic(1'b0);
    drain();
    set_rates(1'b1, 1'b1);
    env.work.credit_init[0] = 10'd102;
    reg_write(REG_CREDIT_INIT, env.work.read_value(REG_CREDIT_INIT));
    commit();
    wait_credits_home();

    // Idle link
    snapshot();
    check_gap("on an idle link", reading);
    #300;
    snapshot();
    check_gap("on an idle link", reading);
    if (reading != 255) fail($sformatf("PACKET_GAP reads %0d on an idle link, not 255", reading));

    // A gap of about 100 cycles that ends one cycle before the capture, in it and one
    // cycle after it. The second snapshot follows at once and streams reads.
    for (int t = 0; t < 16 && (hits[0] == 0 || hits[1] == 0 || hits[2] == 0); t++) begin
      int target = (hits[1] == 0) ? 0 : (hits[0] == 0) ? -1 : 1;   // gap end minus capture
      hold = hold_for(100) + t % 3 - 1;
      gap = gap_for(hold);
      gap_trial(3, hold, '{gap - target, gap - target + 1}, 1'b1);
      if (trial_ends.size() == 0 || trial_captures.size() < 3 || trial_captures[1] < 0) continue;
      learn_lead(hold);
      gap  = int'(trial_ends[0] - trial_first);
      end_lag = int'(trial_ends[0] - trial_captures[1]);
      $display("[%0t] gap trial: %0d then %0d cycles, the second ending %0d cycles after the capture, readings %p",
               $realtime, trial_first - trial_start, gap, end_lag, trial_readings);
      if (end_lag < -1 || end_lag > 1) continue;
      hits[end_lag + 1]++;
      case (end_lag)
        -1: done = trial_readings[1] == gap && trial_readings[2] != gap;
        0:  done = trial_readings[1] == gap - 1 && trial_readings[2] == gap;
        1:  done = trial_readings[1] == gap - 2 && trial_readings[2] == gap;
      endcase
      if (!done) fail($sformatf("a gap of %0d ending %0d cycles after the capture read %0d and %0d", gap, end_lag,
                                trial_readings[1], trial_readings[2]));
    end
    if (hits[0] == 0 || hits[1] == 0 || hits[2] == 0) begin
      fail($sformatf("gap end against the capture: %0d, %0d and %0d trials one before, in and one after", hits[0],
                     hits[1], hits[2]));
    end
    if (first_cycle_reads == 0) fail("no PACKET_GAP read fell in the first hclk cycle after a snapshot");
    $display("[%0t] %0d PACKET_GAP reads in the first hclk cycle after a snapshot", $realtime, first_cycle_reads);

    // Several gaps in one interval, the largest not the last.
    hold = hold_for(70);
    gap_trial(4, hold, '{gap_for(hold) + 60}, 1'b0);
    if (trial_ends.size() == 2 && trial_captures.size() == 2) begin
      int first_gap = int'(trial_ends[0] - trial_first);
      int last_gap = int'(trial_ends[1] - trial_ends[0]);
      int open_gap = int'(trial_captures[1] - 1 - trial_ends[1]);
      learn_lead(hold);
      $display("[%0t] gaps of %0d and %0d, %0d open at the capture, PACKET_GAP %0d", $realtime, first_gap, last_gap,
               open_gap, trial_readings[1]);
      if (trial_captures[1] <= trial_ends[1] || first_gap <= last_gap || first_gap <= open_gap) begin
        fail("several gaps: the interval did not end with a smaller last gap");
      end else if (trial_readings[1] != first_gap) begin
        fail($sformatf("gaps of %0d then %0d read %0d", first_gap, last_gap, trial_readings[1]));
      end
    end

    // A gap of 256 cycles that ends in the capture cycle, where a wrapping count would
    // read 0. Captures follow hclk edges, and so does a first beat that the enable lets
    // go, so the two lie 0, 2 or 3 cycles apart modulo 5 and never 256. The gap here
    // therefore starts at a first beat that follows tp_clk.
    done = 1'b0;
    for (int t = 0; t < 10 && !done; t++) begin
      hold = hold_for(256, 1'b1);
      gap_trial(4, hold, '{256, 257}, 1'b0, 4 + t % 5);
      if (trial_ends.size() == 0 || trial_captures.size() < 3) continue;
      learn_lead(hold, 1'b1);
      gap = int'(trial_ends[0] - trial_first);
      end_lag = int'(trial_captures[1] - trial_first);
      $display("[%0t] gap trial: %0d cycles, captured in its cycle %0d, readings %p", $realtime, gap, end_lag,
               trial_readings);
      done = gap == 256 && end_lag == 256;
      if (done && (trial_readings[1] != 255 || trial_readings[2] != 255)) begin
        fail($sformatf("a gap of %0d captured in its cycle 256 read %0d and %0d", gap, trial_readings[1],
                       trial_readings[2]));
      end
    end
    if (!done) fail("no gap of 256 cycles ended in a capture cycle");

    // A gap of 1,000: a stall across three whole intervals after its first 255 cycles, and
    // an interval from cycle 910 of it to past its end, where a wrapping count reads 232.
    done = 1'b0;
    for (int t = 0; t < 6 && !done; t++) begin
      hold = hold_for(1000);
      gap_trial(3, hold, '{100, 370, 640, 910, gap_for(hold) + 20}, 1'b0);
      if (trial_ends.size() == 0 || trial_captures.size() < 6) continue;
      learn_lead(hold);
      gap = int'(trial_ends[0] - trial_first);
      $display("[%0t] gap trial: %0d cycles, captures %p after its start, readings %p", $realtime, gap,
               trial_captures, trial_readings);
      done = gap == 1000;
      if (trial_captures[5] <= trial_ends[0]) fail("the last interval of a gap of 1,000 did not reach past its end");
      if (trial_readings[1] != trial_captures[1] - 1 - trial_first) begin
        fail($sformatf("a stall of %0d cycles read %0d", trial_captures[1] - 1 - trial_first, trial_readings[1]));
      end
      for (int i = 2; i < 6; i++) begin
        if (trial_readings[i] != 255) fail($sformatf("interval %0d of a gap of %0d read %0d", i, gap, trial_readings[i]));
      end
    end
    if (!done) fail("no gap of 1,000 cycles");
  endtask

`endif

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped[5] = '{12'h018, 12'h050, 12'h0A0, 12'h300, 12'hFFC};
    ahb_op       op[$];
    int          waits;
    dpin_config  reset_image = new();

    scan_toggle = 1'b1;
    u_driver.start();

    // Reset values.
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %08h", value));
    for (int addr = 4; addr < 'h120; addr += 4) begin
      reg_read(12'(addr), value);
      if (value != reset_image.read_value(12'(addr))) begin
        fail($sformatf("register %03h resets to %08h, expected %08h", addr, value,
                       reset_image.read_value(12'(addr))));
      end
    end
    for (int addr = 'h200; addr < 'h248; addr += 4) begin
      reg_read(12'(addr), value);
      if (value != 0) fail($sformatf("counter %03h reads %08h after reset", addr, value));
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_read(unmapped[i], value);
      if (value != 0) fail($sformatf("unmapped %03h reads %08h", unmapped[i], value));
    end
    reg_write(REG_ID, 32'h0);
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail("ID changed by a write");

    // Every field reads back what was written, and the entries of streams that are
    // not built read 0.
    for (int addr = 'h10; addr < 'h120; addr += 4) begin
      logic [31:0] mask = reset_image.field_mask(12'(addr));
      logic [31:0] pattern = $urandom();
      if (mask == 0) continue;
      reg_write(12'(addr), pattern);
      reg_read(12'(addr), value);
      if ((value & mask) != (env.work.read_value(12'(addr)) & mask)) begin
        fail($sformatf("register %03h reads %08h after writing %08h", addr, value, pattern));
      end
    end
    env.work = reset_image.copy();
    write_config();

    // Write, read, write back to back: zero, one and zero wait states.
    for (int s = 0; s < NUM_STREAMS; s++) begin
      logic [11:0] addr = REG_STREAM_CFG + 12'(4*s);
      logic [31:0] first = $urandom() & 32'h00FF_077F;
      logic [31:0] second = $urandom() & 32'h00FF_077F;
      op.delete();
      op.push_back(u_ahb.post(1'b1, addr, first));
      op.push_back(u_ahb.post(1'b0, addr, '0));
      op.push_back(u_ahb.post(1'b1, addr, second));
      op.push_back(u_ahb.post(1'b0, addr, '0));
      foreach (op[i]) u_ahb.wait_done(op[i]);
      if (op[0].waits != 0 || op[2].waits != 0) fail($sformatf("write to %03h took wait states", addr));
      if (op[1].waits != 1 || op[3].waits != 1) fail($sformatf("read of %03h did not take one wait state", addr));
      if (op[1].data != first) fail($sformatf("read after write of %03h gave %08h, not %08h", addr, op[1].data, first));
      if (op[3].data != second) fail($sformatf("read after write of %03h gave %08h, not %08h", addr, op[3].data, second));
    end

    // Byte and halfword sizes act as word accesses.
    op.delete();
    op.push_back(u_ahb.post(1'b1, REG_CREDIT_INIT, 32'h0000_0155, 3'b000));
    op.push_back(u_ahb.post(1'b0, REG_CREDIT_INIT, '0, 3'b001));
    foreach (op[i]) u_ahb.wait_done(op[i]);
    if (op[1].data[9:0] != 10'h155) fail($sformatf("byte write gave %08h", op[1].data));

    env.work = reset_image.copy();
    write_config();

    // Traffic at low rate for the transfer checks.
    table_spread(NUM_STREAMS);
    bring_up(1'b0, 1'b0);
    traffic(1'b1);
    #1500;

    // A write that meets a transfer in progress waits, and the transfer carries the old value.
    begin
      table_weighted();
      write_slot_table();
      op.delete();
      op.push_back(u_ahb.post(1'b1, REG_COMMIT, 32'h1));
      op.push_back(u_ahb.post(1'b1, REG_SLOT_TABLE, 32'h2222_2220));
      foreach (op[i]) u_ahb.wait_done(op[i]);
      poll_clear(REG_COMMIT, "configuration transfer");
      env.take_committed();
      env.work.write_value(REG_SLOT_TABLE, 32'h2222_2220);
      if (op[1].waits == 0) fail("write during a configuration transfer took no wait states");
      reg_read(REG_SLOT_TABLE, value);
      if (value != 32'h2222_2220) fail($sformatf("held write lost, SLOT_TABLE[0] reads %08h", value));
      u_driver.activate();
      #1500;
    end

    // A commit and then a write on each of the next four hclk cycles.
    for (int r = 0; r < 2; r++) begin
      table_spread(NUM_STREAMS - r);
      write_slot_table();
      op.delete();
      op.push_back(u_ahb.post(1'b1, REG_COMMIT, 32'h1));
      for (int i = 0; i < 4; i++) op.push_back(u_ahb.post(1'b1, REG_SLOT_TABLE + 12'(4*i), 32'h1111_1111 * (i + 1)));
      foreach (op[i]) u_ahb.wait_done(op[i]);
      poll_clear(REG_COMMIT, "configuration transfer");
      env.take_committed();
      for (int i = 0; i < 4; i++) env.work.write_value(REG_SLOT_TABLE + 12'(4*i), 32'h1111_1111 * (i + 1));
      u_driver.activate();
      #1500;
    end

    snapshot();
    reg_read(REG_SNAPSHOT, value);
    if (value[0]) fail("SNAPSHOT still busy after it was seen clear");
    gap_port_cases();
`ifdef GAP_PROBES
    gap_cases();
`endif
    drain();
    check_counters(1'b1, 1'b1, 1'b1);
  endtask

  task automatic test_lanes();
    bring_up(1'b1, 1'b1);
    env.traffic.max_skew = 7;
    env.traffic.drop_pct = 10;
    u_router.ready_pct = '{70, 55};
    traffic(1'b1, 35);
    #4000;
    set_rates(1'b0, 1'b0);
    u_router.ready_pct = '{50, 80};
    #4000;
    drain();
    check_counters(1'b1, 1'b1, 1'b1);
  endtask

  // STRAY MTP HEADERS
  // Stream 0 owns slots 1 to 63 and the lanes keep fixed leads. An MTPH on some lanes
  // in one slot of MTP a+1 costs the rest of that MTP, and MTP a+2 carries data in every
  // word and must arrive whole. In the late slots the leading lane already holds the
  // MTPH of a+2 when the stray slot reaches the heads.
  task automatic stray_mtph_cases();
    int          slots[7]           = '{57, 62, 60, 63, 55, 1, 32};
    logic [3:0]  lanes[7]           = '{4'b0011, 4'b1001, 4'b0110, 4'b1000, 4'b0100, 4'b0100, 4'b1111};
    int          leads[7][NUM_LANES] = '{'{0, 1, 6, 5}, '{3, 2, 1, 1}, '{0, 0, 0, 7}, '{0, 0, 0, 7},
                                        '{0, 1, 6, 5}, '{0, 1, 6, 5}, '{7, 0, 0, 0}};
    logic [31:0] value;
    logic [31:0] align_before;

    for (int i = 1; i < NUM_SLOTS; i++) env.work.slot[i] = 3'd1;
    write_slot_table();
    commit();
    u_driver.activate();
    env.traffic.enable[0]   = 1'b1;
    env.traffic.data_pct[0] = 100;
    env.traffic.quota[0]    = 0;
    env.traffic.fixed_leads = 1'b1;

    foreach (slots[c]) begin
      longint  stray;
      int      closed_before = env.scoreboard.total_expected;
      int      arrived_before = env.scoreboard.received[0];
      realtime start;
      string   what;

      foreach (env.traffic.lead[l]) env.traffic.lead[l] = leads[c][l];
      u_driver.wait_mtps(1);
      snapshot();
      reg_read(REG_ALIGN_ERRORS, align_before);
      stray = u_driver.stray_mtph(slots[c], lanes[c], 0, 4 * (NUM_SLOTS - 1));
      what = $sformatf("MTPH on lanes %04b in slot %0d of MTP %0d, leads %0d %0d %0d %0d", lanes[c], slots[c], stray,
                       leads[c][0], leads[c][1], leads[c][2], leads[c][3]);

      // The last packet of MTP a+2 closes at the header of a+4.
      while (u_driver.mtp_count < stray + 3 || u_driver.slot_in_mtp == 0) @(negedge dp_ls_clk);
      if (env.scoreboard.total_expected - closed_before != (4 * (NUM_SLOTS - 1) + PACKET_WORDS - 1) / PACKET_WORDS) begin
        fail($sformatf("%s: the model closed %0d packets in MTP %0d", what, env.scoreboard.total_expected - closed_before,
                       stray + 1));
      end
      start = $realtime;
      while (env.scoreboard.outstanding_strict() > 0 && $realtime - start < 2000.0) #50;
      if (env.scoreboard.outstanding_strict() > 0) begin
        fail($sformatf("%s: %0d of the %0d packets of MTP %0d arrived", what,
                       env.scoreboard.received[0] - arrived_before, env.scoreboard.total_expected - closed_before,
                       stray + 1));
        foreach (env.scoreboard.expected[hop]) begin
          dpin_packet kept[$];
          foreach (env.scoreboard.expected[hop][i]) begin
            if (env.scoreboard.expected[hop][i].losable) kept.push_back(env.scoreboard.expected[hop][i]);
          end
          env.scoreboard.expected[hop] = kept;
        end
      end

      snapshot();
      reg_read(REG_ALIGN_ERRORS, value);
      if (value != align_before + 1) fail($sformatf("%s: ALIGN_ERRORS went from %0d to %0d", what, align_before, value));
      $display("[%0t] %s: %0d packets arrived, ALIGN_ERRORS %0d", $realtime, what,
               env.scoreboard.received[0] - arrived_before, value);
    end

    env.traffic.fixed_leads = 1'b0;
    env.traffic.quota[0]    = -1;
    table_spread(NUM_STREAMS);
    write_slot_table();
    commit();
    u_driver.activate();
  endtask

  task automatic test_errors();
    int          burst_words[8] = '{64, 5, 1, 38, 1, 18, 1, 64};   // one word alone is a control packet
    logic [31:0] value;
    logic [31:0] align_earlier;
    irq_allowed = 1'b1;
    bring_up(1'b1, 1'b1);

    // Eight packets fit in a queue whose credits are held: its descriptor FIFO has eight entries.
    u_router.hold[env.committed.path[0]] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      env.source[0].script.push_back({i[0], $urandom() & 32'hFFFF_FF00 | 32'(CODE_BS)});
    end
    u_driver.wait_mtps(4);
    #300;
    reg_read(REG_IRQ_STATUS, value);
    if (value[0]) fail("queue 0 overflowed with eight packets of one or two beats");
    u_router.hold[env.committed.path[0]] = 1'b0;
    #500;
    if (env.scoreboard.received[0] < 8) begin
      fail($sformatf("%0d of eight short packets of queue 0 arrived", env.scoreboard.received[0]));
    end
    reg_write(REG_IRQ_STATUS, 32'h7F);

    // Seven packets of 37 beats and then a 256-byte packet, also within one queue.
    u_router.hold[env.committed.path[0]] = 1'b1;
    foreach (burst_words[i]) begin
      for (int w = 0; w < burst_words[i]; w++) begin
        env.source[0].script.push_back({burst_words[i] == 1, $urandom() & 32'hFFFF_FF00 | 32'(CODE_BS)});
      end
    end
    u_driver.wait_mtps(8);
    #300;
    reg_read(REG_IRQ_STATUS, value);
    if (value[0]) fail("queue 0 overflowed with eight packets of 53 beats");
    u_router.hold[env.committed.path[0]] = 1'b0;
    #800;
    if (env.scoreboard.received[0] < 16) begin
      fail($sformatf("%0d of sixteen directed packets of queue 0 arrived", env.scoreboard.received[0]));
    end
    reg_write(REG_IRQ_STATUS, 32'h7F);

    // The eighth packet starts as the read side resumes, swept over 200 ns.
    for (int delay = 0; delay < 8; delay++) begin
      u_router.hold[env.committed.path[0]] = 1'b1;
      for (int i = 0; i < 7; i++) begin
        for (int w = 0; w < burst_words[i]; w++) begin
          env.source[0].script.push_back({burst_words[i] == 1, $urandom() & 32'hFFFF_FF00 | 32'(CODE_BS)});
        end
      end
      u_driver.wait_mtps(6);
      u_router.hold[env.committed.path[0]] = 1'b0;
      #(25 * delay);
      for (int w = 0; w < PACKET_WORDS; w++) env.source[0].script.push_back({1'b0, $urandom()});
      u_driver.wait_mtps(3);
      #500;
      reg_read(REG_IRQ_STATUS, value);
      if (value[0]) fail($sformatf("queue 0 overflowed with eight packets, the last starting %0d ns after the release",
                                   25 * delay));
      reg_write(REG_IRQ_STATUS, 32'h7F);
    end
    drain();

    traffic(1'b1, 50);
    #800;

    // Stream queue overflow.
    env.scoreboard.loss_queue[0] = 1'b1;
    u_router.hold[env.committed.path[0]] = 1'b1;
    env.traffic.data_pct[0] = 100;
    #2500;
    u_router.hold[env.committed.path[0]] = 1'b0;
    env.traffic.data_pct[0] = 50;
    #800;
    env.scoreboard.loss_queue[0] = 1'b0;
    #800;
    reg_read(REG_IRQ_STATUS, value);
    if (!value[0]) fail($sformatf("IRQ_STATUS %08h has no overflow of queue 0", value));
    if (ahb_irq !== 1'b1) fail("ahb_irq low with an enabled overflow");
    reg_write(REG_IRQ_STATUS, 32'h1);
    repeat (4) @(posedge hclk);
    reg_read(REG_IRQ_STATUS, value);
    if (value[0]) fail("IRQ_STATUS bit 0 did not clear on write of one");

    // SDP drops: too long, cut by a second SS, and a full SDP queue.
    env.traffic.long_sdp[1]    = 1'b1;
    env.traffic.restart_sdp[2] = 1'b1;
    #1500;
    env.scoreboard.loss_queue[SDP_QUEUE] = 1'b1;
    for (int s = 0; s < NUM_STREAMS; s++) env.traffic.back_to_back_sdp[s] = 1'b1;
    #600;
    for (int s = 0; s < NUM_STREAMS; s++) u_router.hold[env.committed.sdp_path[s]] = 1'b1;
    for (int s = 0; s < NUM_STREAMS; s++) env.traffic.sdp_permille[s] = 60;
    env.traffic.sdp_length = SDP_WORDS;
    #2500;
    for (int s = 0; s < NUM_STREAMS; s++) u_router.hold[env.committed.sdp_path[s]] = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) env.traffic.sdp_permille[s] = 4;
    env.traffic.sdp_length = 0;
    #800;
    env.scoreboard.loss_queue[SDP_QUEUE] = 1'b0;
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_SDP_DROP]) fail($sformatf("IRQ_STATUS %08h has no SDP drop", value));
    if (!value[SDP_QUEUE]) fail($sformatf("IRQ_STATUS %08h has no overflow of the SDP queue", value));
    if (env.model.sdp_drops < 2) fail("the long and the cut SDP were not both sent");

    // Alignment: a spoilt MTP header, then a lane stalled past the deskew depth.
    traffic(1'b0);
    u_driver.wait_mtps(3);
    snapshot();
    reg_read(REG_ALIGN_ERRORS, align_earlier);
    env.traffic.corrupt_mtph_lane = 2;
    u_driver.wait_mtps(3);
    snapshot();
    reg_read(REG_ALIGN_ERRORS, value);
    if (value != align_earlier + 1) fail($sformatf("ALIGN_ERRORS went from %0d to %0d on one bad MTP header", align_earlier, value));
    align_earlier = value;
    while (u_driver.slot_in_mtp != 10) @(negedge dp_ls_clk);
    env.traffic.stall_lane   = 1;
    env.traffic.stall_cycles = 20;
    u_driver.wait_mtps(3);
    snapshot();
    reg_read(REG_ALIGN_ERRORS, value);
    if (value <= align_earlier) fail("deskew overflow did not count an alignment error");
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_ALIGN_ERROR]) fail($sformatf("IRQ_STATUS %08h has no alignment error", value));
    stray_mtph_cases();
    traffic(1'b1, 50);
    #1500;

    drain();
    check_counters(1'b1, 1'b1, 1'b0);
    if (env.scoreboard.lost[0] == 0) fail("the overflow phase dropped nothing on queue 0");
    if (env.scoreboard.lost[SDP_QUEUE] == 0) fail("the full SDP queue dropped nothing");
    $display("drops: queue 0 %0d, SDP %0d by rule and %0d on a full queue", env.scoreboard.lost[0],
             env.model.sdp_drops, env.scoreboard.lost[SDP_QUEUE]);
    reg_write(REG_IRQ_STATUS, 32'h7F);
    repeat (6) @(posedge hclk);
    if (ahb_irq !== 1'b0) fail("ahb_irq still high after every status bit was cleared");
  endtask

  // MAIN
  string   test_name;
  int      seed;
  real     period_ns;
  realtime watchdog_ns;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) core_half = period_ns / 2.0;
  end

  initial begin
    test_name   = "workload";
    seed        = 1;
    watchdog_ns = 200000.0;
    scan_toggle = 1'b0;
    irq_allowed = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($urandom(seed));
    env = new();
`ifdef GAP_PROBES
    gap_model = new();
`endif
    env.scoreboard.trace = $test$plusargs("trace");

    fork
      begin
        #(watchdog_ns);
        $error("BENCH FAIL watchdog: test %s still running at %0t", test_name, $realtime);
        $finish;
      end
    join_none

    // Power-on: every domain reset together. The registers run puts a short shift
    // inside it.
    #40;
    if (test_name == "registers") begin
      check_shift_clocks();
      #40;
    end
    hresetn    = 1'b1;
    core_rst_n = 1'b1;
    ls_rst_n   = 1'b1;
    tp_rst_n   = 1'b1;
    #60;

    case (test_name)
      "workload":    test_workload();
      "low_rate":    test_low_rate();
      "rate_switch": test_rate_switch();
      "reset_core":  test_reset_core();
      "reset_ls":    test_reset_ls();
      "reset_tp":    test_reset_tp();
      "reset_hclk":  test_reset_hclk();
      "credits":     test_credits();
      "slot_table":  test_slot_table();
      "registers":   test_registers();
      "lanes":       test_lanes();
      "errors":      test_errors();
      default:       fail($sformatf("no test named %s", test_name));
    endcase

    if (irq_reported || irq_ring) begin
      logic [31:0] status;
      logic [31:0] allowed = '0;
      reg_read(REG_IRQ_STATUS, status);
      $display("IRQ_STATUS %08h", status);
      foreach (env.model.admission_risk[q]) allowed[q] = env.model.admission_risk[q];
      if (irq_ring && (status & ~allowed) != 0) begin
        fail($sformatf("IRQ_STATUS %08h has bits beyond the overflows that a full packer ring explains (%08h)",
                       status, allowed));
      end
    end
    $display("test %s: %0d packets expected, received per queue %p, lost %p, %0d AHB accesses",
             test_name, env.scoreboard.total_expected, env.scoreboard.received, env.scoreboard.lost,
             u_ahb.accesses);
    $display("SDPs received per stream %p", env.scoreboard.received_sdp);
    $display("credits per path since the last tp reset: received %p, returned %p", env.credits.received,
             env.credits.returned);
`ifdef GAP_PROBES
    check_spans();
`endif
    if (failures == 0) $display("BENCH PASS");
    else $error("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
