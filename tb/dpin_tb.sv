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

  task automatic poll_clear(logic [11:0] addr, string what);
    logic [31:0] value;
    for (int i = 0; i < 2000; i++) begin
      reg_read(addr, value);
      if (value[0] == 1'b0) return;
    end
    fail($sformatf("%s still in progress after 2000 polls", what));
  endtask

  task automatic commit();
    reg_write(REG_COMMIT, 32'h1);
    poll_clear(REG_COMMIT, "configuration transfer");
    env.take_committed();
  endtask

  task automatic snapshot();
    reg_write(REG_SNAPSHOT, 32'h1);
    poll_clear(REG_SNAPSHOT, "counter snapshot");
  endtask

  task automatic write_config();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      reg_write(REG_STREAM_CFG + 12'(4*s), env.work.read_value(REG_STREAM_CFG + 12'(4*s)));
      reg_write(REG_SDP_CFG + 12'(4*s), env.work.read_value(REG_SDP_CFG + 12'(4*s)));
    end
    reg_write(REG_SDP_QUEUE_CFG, env.work.read_value(REG_SDP_QUEUE_CFG));
    for (int p = 0; p < NUM_PATHS; p++) begin
      reg_write(REG_CREDIT_INIT + 12'(4*p), env.work.read_value(REG_CREDIT_INIT + 12'(4*p)));
    end
    write_slot_table();
    reg_write(REG_CTRL, env.work.read_value(REG_CTRL));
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
      foreach (env.scoreboard.expected[hop]) begin
        foreach (env.scoreboard.expected[hop][i]) begin
          fail($sformatf("never arrived: %s", env.scoreboard.expected[hop][i].describe()));
          break;
        end
      end
      foreach (env.scoreboard.expected[hop]) env.scoreboard.expected[hop].delete();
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
      if (align) begin
        reg_read(REG_ALIGN_ERRORS, value);
        if (value != 0) begin
          fail($sformatf("ALIGN_ERRORS is %0d in a run without alignment faults, snapshot at hclk phase %0d",
                         value, phase));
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

  // THROUGHPUT BURSTS
  int packet_cycles;
  int bursts_measured;

  // At Gen3 the second grant waits for lane FIFO room, which no target restricts, so
  // only the Gen4 bursts must be back to back.
  task automatic bursts(int count, int stream, bit back_to_back);
    logic [31:0] gap;
    drain();
    wait_credits_home();
    for (int b = 0; b < count; b++) begin
      realtime start;
      env.work.sched_enable = 1'b0;
      reg_write(REG_CTRL, env.work.read_value(REG_CTRL));
      commit();

      env.traffic.quota[stream]    = 2 * PACKET_WORDS;
      env.traffic.data_pct[stream] = 100;
      env.traffic.enable[stream]   = 1'b1;
      start = $realtime;
      while ((env.traffic.quota[stream] != 0 || env.scoreboard.awaiting_port.size() > 0) &&
             $realtime - start < 5000.0) #10;
      #150;
      env.traffic.enable[stream] = 1'b0;
      env.traffic.quota[stream]  = -1;
      if (env.scoreboard.outstanding() != 2) begin
        fail($sformatf("burst %0d queued %0d packets, not two", b, env.scoreboard.outstanding()));
      end

      // Phase of the grant against tp_clk moves with the hclk cycle of this write.
      repeat (b % 8) @(posedge hclk);
      env.work.sched_enable = 1'b1;
      reg_write(REG_CTRL, env.work.read_value(REG_CTRL));
      commit();
      start = $realtime;
      while (env.scoreboard.outstanding() > 0 && $realtime - start < 2000.0) #10;
      if (env.scoreboard.outstanding() > 0) begin
        fail($sformatf("burst %0d stalled", b));
        continue;
      end

      snapshot();
      reg_read(REG_PACKET_GAP, gap);
      $display("[%0t] burst %0d: %0d core cycles between the two first beats", $realtime, b, gap);
      if (back_to_back && gap != 17) begin
        fail($sformatf("burst %0d: PACKET_GAP %0d, expected back to back (17)", b, gap));
      end
      if (int'(gap) > packet_cycles) packet_cycles = gap;
      bursts_measured++;
      wait_credits_home();
    end
  endtask

  // RESETS
  realtime reset_settle = 600.0;

  // Asserts one domain reset alone, then releases it half an hclk after an AHB access was
  // posted, so that the access is sampled in the first hclk cycle after the release.
  task automatic domain_reset(string domain, realtime width, logic [11:0] addr, logic [31:0] data,
                              output int waits, input bit with_access = 1'b1);
    ahb_op op;
    ahb_op second;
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
        hresetn = 1'b0;
        env.work.set_reset_values(1'b0);
      end
    endcase
    #(width);
    if (!with_access) begin
      case (domain)
        "core": core_rst_n = 1'b1;
        "ls":   ls_rst_n   = 1'b1;
        "tp":   tp_rst_n   = 1'b1;
        default: hresetn   = 1'b1;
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
    if (domain == "hclk") second = u_ahb.post(1'b1, REG_CREDIT_INIT + 12'h1C, 32'd40);
    @(negedge hclk);
    #0.2;
    case (domain)
      "core": core_rst_n = 1'b1;
      "ls":   ls_rst_n   = 1'b1;
      "tp":   tp_rst_n   = 1'b1;
      default: hresetn   = 1'b1;
    endcase
    u_ahb.wait_done(op);
    waits = op.waits;
    if (second != null) begin
      logic [31:0] value;
      u_ahb.wait_done(second);
      env.work.write_value(second.addr, second.data);
      reg_read(second.addr, value);
      if (value != second.data) begin
        fail($sformatf("write in the first cycle after the internal reset was lost (%08h)", value));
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

    bursts(20, 0, 1'b1);
    $display("FIGURE packet_cycles %0d", packet_cycles);
    if (bursts_measured < 20) fail($sformatf("only %0d bursts measured", bursts_measured));
    check_counters(1'b1, 1'b1, 1'b1);
  endtask

  task automatic test_low_rate();
    bring_up(1'b0, 1'b0);
    traffic(1'b1);
    #6000;
    drain();
    bursts(20, 1, 1'b0);
    $display("low rate: largest PACKET_GAP %0d over %0d bursts", packet_cycles, bursts_measured);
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

    // With nothing in flight, a core reset clears PKT_COUNT and PACKET_GAP, and the
    // count then follows every packet.
    wait_credits_home();
    domain_reset("core", 20.0, REG_SNAPSHOT, 32'h1, waits);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [31:0] value;
      reg_read(REG_PKT_COUNT + 12'(4*q), value);
      if (value != 0) fail($sformatf("PKT_COUNT[%0d] reads %0d after a core reset", q, value));
      packet_offset[q] = env.scoreboard.received[q];
    end
    begin
      logic [31:0] gap;
      reg_read(REG_PACKET_GAP, gap);
      if (gap != 0) fail($sformatf("PACKET_GAP reads %0d after a core reset", gap));
    end

    u_router.return_permille = 300;
    traffic(1'b1, 60);
    #1500;
    credit_probe(all);
    check_counters(1'b1, 1'b0, 1'b1);
  endtask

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
      if (mask == 0 || addr == REG_IRQ_ENABLE || addr == REG_CREDIT_INIT + 'h1C) continue;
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

    // After two commits, then after one.
    for (int r = 0; r < 2; r++) begin
      dpin_config kept = env.work.copy();
      domain_reset("hclk", 10.0 + 15 * r, REG_IRQ_ENABLE, 32'h7F, waits);
      if (waits < 1) fail("access in the first cycle after hresetn was not held with wait states");
      reg_read(REG_IRQ_ENABLE, value);
      if (value != env.work.read_value(REG_IRQ_ENABLE)) begin
        fail($sformatf("access in the first cycle after hresetn was lost (%08h)", value));
      end
      check_reset_image();
      u_driver.activate();
      #800;
      env.work = kept;
      write_config();
      commit();
      #800;
    end
    drain();
    check_counters(1'b1, 1'b1, 1'b1);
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
      #800;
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
    if (failures == 0) $display("BENCH PASS");
    else $error("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
