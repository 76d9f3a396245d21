// AHB-Lite register block with configuration transfer, counter snapshot and interrupt.
module dpin_regs #(
  parameter int NUM_STREAMS = 4
) (
  input  logic                          hclk,
  input  logic                          hclk_rst,
  input  logic                          hresetn,
  input  logic                          ls_por_n,
  input  logic                          tp_por_n,
  input  logic                          core_por_n,
  input  logic                          scan_mode,

  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic                          ahb_irq,
  output logic                          ls_rate_high,
  output logic                          tp_rate_high,

  input  logic                          ls_clk,
  input  logic                          ls_rst,
  output logic [191:0]                  ls_slot_table_pending,
  output logic                          ls_slot_table_load,
  output logic                          ls_ingress_enable,
  output logic                          ls_config_valid,
  output logic                          ls_slot_table_load_first,
  input  logic [4:0][2:0]               ls_queue_drop_count,  // whole packets dropped this cycle, 4 = SDP queue full
  input  logic [4:0]                    ls_sdp_drop_count,    // SDPs dropped this cycle, every cause
  input  logic                          ls_align_error,

  input  logic                          core_clk,
  input  logic                          core_rst,
  output logic [NUM_STREAMS-1:0][6:0]   core_stream_hop_id,
  output logic [NUM_STREAMS-1:0][2:0]   core_stream_credit_path,
  output logic [NUM_STREAMS-1:0][7:0]   core_stream_weight,
  output logic [NUM_STREAMS-1:0][6:0]   core_sdp_hop_id,
  output logic [NUM_STREAMS-1:0][2:0]   core_sdp_credit_path,
  output logic [7:0]                    core_sdp_queue_weight,
  output logic [7:0][9:0]               core_credit_init,
  output logic                          core_sched_enable,
  output logic                          core_config_valid,
  input  logic [4:0]                    core_packet_granted,
  input  logic [7:0]                    core_packet_gap,
  output logic                          core_gap_capture
);

  // Word addresses (byte offset / 4)
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_COMMIT        = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] ADDR_SNAPSHOT      = 10'h005;
  localparam logic [9:0] ADDR_STREAM_CFG    = 10'h008;
  localparam logic [9:0] ADDR_SDP_CFG       = 10'h00C;
  localparam logic [9:0] ADDR_SDP_QUEUE_CFG = 10'h010;
  localparam logic [9:0] ADDR_CREDIT_INIT   = 10'h018;
  localparam logic [9:0] ADDR_SLOT_TABLE    = 10'h040;
  localparam logic [9:0] ADDR_PKT_COUNT     = 10'h080;
  localparam logic [9:0] ADDR_DROP_COUNT    = 10'h088;
  localparam logic [9:0] ADDR_ALIGN_ERRORS  = 10'h090;
  localparam logic [9:0] ADDR_PACKET_GAP    = 10'h091;
  localparam logic [31:0] ID_VALUE          = 32'h4450_0100;

  localparam int SDP_QUEUE   = 4;
  localparam int CORE_COUNT  = NUM_STREAMS + 1;  // packets granted per queue
  localparam int LS_COUNT    = NUM_STREAMS + 2;  // drops per queue, then alignment errors
  localparam int EVENT_COUNT = NUM_STREAMS + 3;
  localparam int LS_WIDTH    = 193;
  localparam int CORE_WIDTH  = NUM_STREAMS * 28 + 89;

  // Queue 3 has no interrupt with three streams.
  localparam logic [6:0] IRQ_MASK = (NUM_STREAMS == 4) ? 7'h7F : 7'h77;

  function automatic logic [CORE_WIDTH-1:0] core_reset_value();
    logic [NUM_STREAMS-1:0][6:0] stream_hop;
    logic [NUM_STREAMS-1:0][2:0] stream_path;
    logic [NUM_STREAMS-1:0][7:0] stream_weight;
    logic [NUM_STREAMS-1:0][6:0] sdp_hop;
    logic [NUM_STREAMS-1:0][2:0] sdp_path;
    logic [7:0][9:0]             credits;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stream_hop[s] = 7'(s + 8);
      stream_path[s] = 3'(s);
      stream_weight[s] = 8'd17;
      sdp_hop[s] = 7'(s + 16);
      sdp_path[s] = 3'(s + 4);
    end
    for (int p = 0; p < 8; p++) begin
      credits[p] = 10'd34;
    end
    return {1'b0, credits, 8'd17, sdp_path, sdp_hop, stream_weight, stream_path, stream_hop};
  endfunction

  localparam logic [CORE_WIDTH-1:0] CORE_RESET = core_reset_value();

  // POWER-ON RESETS IN HCLK

  logic ls_por_rst;
  logic tp_por_rst;
  logic core_por_rst;

  dpin_reset_sync u_ls_por_sync (
    .clk       (hclk),
    .rst_n_in  (ls_por_n),
    .scan_mode (scan_mode),
    .rst       (ls_por_rst)
  );

  dpin_reset_sync u_tp_por_sync (
    .clk       (hclk),
    .rst_n_in  (tp_por_n),
    .scan_mode (scan_mode),
    .rst       (tp_por_rst)
  );

  dpin_reset_sync u_core_por_sync (
    .clk       (hclk),
    .rst_n_in  (core_por_n),
    .scan_mode (scan_mode),
    .rst       (core_por_rst)
  );

  // AHB FRONT END

  logic        access;
  logic        phase_valid;
  logic        phase_write;
  logic [9:0]  phase_addr;
  logic        phase_end;
  logic        phase_commit;
  logic        hreadyout_q;
  logic        wr_go;
  logic [9:0]  wr_addr;
  logic [31:0] wr_data;
  logic        wr_commit;
  logic        write_held;
  logic        commit_queued;
  logic        read_done;
  logic [31:0] read_value;
  logic [31:0] rdata_q;
  logic        config_busy;

  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign phase_end = phase_valid & hreadyout_q;
  assign phase_commit = phase_valid & phase_write & (phase_addr == ADDR_COMMIT);
  assign wr_commit = wr_go & (wr_addr == ADDR_COMMIT);
  assign commit_queued = phase_commit | wr_commit;
  assign write_held = hclk_rst | config_busy | wr_commit;
  assign read_done = phase_valid & ~phase_write & ~hreadyout_q & ~hclk_rst;

  // The front end is reset by hresetn itself, which AHB-Lite releases just
  // after a rising edge of hclk and the constraints time like the other AHB
  // inputs. It leaves reset two edges ahead of the synchronized reset, so an
  // access in between is taken and held with wait states until the registers
  // behind it are out of reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      phase_valid <= 1'b0;
      wr_go <= 1'b0;
    end else begin
      wr_go <= phase_end & phase_write;
      if (access) begin
        phase_valid <= 1'b1;
        hreadyout_q <= ahb_hwrite & ~write_held & ~(phase_end & phase_commit);
      end else if (phase_end) begin
        phase_valid <= 1'b0;
      end else if (phase_valid) begin
        hreadyout_q <= phase_write ? ~write_held : ~hclk_rst;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_write <= 1'b0;
      phase_addr <= '0;
      wr_addr <= '0;
      wr_data <= '0;
      rdata_q <= '0;
    end else begin
      if (access) begin
        phase_write <= ahb_hwrite;
        phase_addr <= ahb_haddr[11:2];
      end
      if (phase_end && phase_write) begin
        wr_addr <= phase_addr;
        wr_data <= ahb_hwdata;
      end
      if (read_done) begin
        rdata_q <= read_value;
      end
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hrdata = rdata_q;
  assign ahb_hresp = 1'b0;

  // REGISTERS

  logic                        ingress_enable;
  logic                        sched_enable;
  logic [6:0]                  irq_status;
  logic [6:0]                  irq_enable;
  logic [NUM_STREAMS-1:0][6:0] stream_hop_id;
  logic [NUM_STREAMS-1:0][2:0] stream_credit_path;
  logic [NUM_STREAMS-1:0][7:0] stream_weight;
  logic [NUM_STREAMS-1:0][6:0] sdp_hop_id;
  logic [NUM_STREAMS-1:0][2:0] sdp_credit_path;
  logic [7:0]                  sdp_queue_weight;
  logic [7:0][9:0]             credit_init;
  logic [63:0][2:0]            slot_table;
  logic [CORE_COUNT-1:0][31:0] packet_snapshot;
  logic [7:0]                  packet_gap;
  logic [LS_COUNT-1:0][31:0]   ls_snapshot;

  logic                        ls_rate_high_next;
  logic                        tp_rate_high_next;
  logic                        ingress_enable_next;
  logic                        sched_enable_next;
  logic [6:0]                  irq_status_next;
  logic [6:0]                  irq_enable_next;
  logic [NUM_STREAMS-1:0][6:0] stream_hop_id_next;
  logic [NUM_STREAMS-1:0][2:0] stream_credit_path_next;
  logic [NUM_STREAMS-1:0][7:0] stream_weight_next;
  logic [NUM_STREAMS-1:0][6:0] sdp_hop_id_next;
  logic [NUM_STREAMS-1:0][2:0] sdp_credit_path_next;
  logic [7:0]                  sdp_queue_weight_next;
  logic [7:0][9:0]             credit_init_next;
  logic [63:0][2:0]            slot_table_next;
  logic [CORE_COUNT-1:0][31:0] packet_snapshot_next;
  logic [7:0]                  packet_gap_next;
  logic [LS_COUNT-1:0][31:0]   ls_snapshot_next;

  logic [6:0]                  irq_event;
  logic                        commit_start;
  logic                        commit_active;
  logic                        snapshot_start;
  logic                        snapshot_active;
  logic                        ls_snapshot_done;
  logic                        core_snapshot_done;
  logic [CORE_COUNT-1:0][31:0] core_held;
  logic [LS_COUNT-1:0][31:0]   ls_held;

  assign commit_start = wr_commit & wr_data[0];
  assign snapshot_start = wr_go & (wr_addr == ADDR_SNAPSHOT) & wr_data[0] & ~snapshot_active;

  // Next values feed both the flops and the read mux, so a read placed
  // straight after a write returns the written value.
  always_comb begin
    ls_rate_high_next = ls_rate_high;
    tp_rate_high_next = tp_rate_high;
    ingress_enable_next = ingress_enable;
    sched_enable_next = sched_enable;
    irq_enable_next = irq_enable;
    irq_status_next = irq_status;
    stream_hop_id_next = stream_hop_id;
    stream_credit_path_next = stream_credit_path;
    stream_weight_next = stream_weight;
    sdp_hop_id_next = sdp_hop_id;
    sdp_credit_path_next = sdp_credit_path;
    sdp_queue_weight_next = sdp_queue_weight;
    credit_init_next = credit_init;
    slot_table_next = slot_table;
    packet_snapshot_next = packet_snapshot;
    packet_gap_next = packet_gap;
    ls_snapshot_next = ls_snapshot;

    if (wr_go) begin
      if (wr_addr == ADDR_CTRL) begin
        ls_rate_high_next = wr_data[0];
        tp_rate_high_next = wr_data[1];
        ingress_enable_next = wr_data[8];
        sched_enable_next = wr_data[9];
      end
      if (wr_addr == ADDR_IRQ_STATUS) begin
        irq_status_next = irq_status & ~wr_data[6:0];
      end
      if (wr_addr == ADDR_IRQ_ENABLE) begin
        irq_enable_next = wr_data[6:0] & IRQ_MASK;
      end
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (wr_addr == ADDR_STREAM_CFG + 10'(s)) begin
          stream_hop_id_next[s] = wr_data[6:0];
          stream_credit_path_next[s] = wr_data[10:8];
          stream_weight_next[s] = wr_data[23:16];
        end
        if (wr_addr == ADDR_SDP_CFG + 10'(s)) begin
          sdp_hop_id_next[s] = wr_data[6:0];
          sdp_credit_path_next[s] = wr_data[10:8];
        end
      end
      if (wr_addr == ADDR_SDP_QUEUE_CFG) begin
        sdp_queue_weight_next = wr_data[23:16];
      end
      for (int p = 0; p < 8; p++) begin
        if (wr_addr == ADDR_CREDIT_INIT + 10'(p)) begin
          credit_init_next[p] = wr_data[9:0];
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (wr_addr == ADDR_SLOT_TABLE + 10'(i)) begin
          for (int j = 0; j < 8; j++) begin
            slot_table_next[8 * i + j] = wr_data[4 * j +: 3];
          end
        end
      end
    end

    // Events set their bit even in the cycle that clears it.
    irq_status_next = irq_status_next | (irq_event & IRQ_MASK);

    if (core_snapshot_done) begin
      packet_snapshot_next = core_held;
      packet_gap_next = core_gap_held;
    end
    if (ls_snapshot_done) begin
      ls_snapshot_next = ls_held;
    end
  end

  always_ff @(posedge hclk) begin
    if (ls_por_rst) begin
      ls_rate_high <= 1'b0;
    end else begin
      ls_rate_high <= ls_rate_high_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (tp_por_rst) begin
      tp_rate_high <= 1'b0;
    end else begin
      tp_rate_high <= tp_rate_high_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (hclk_rst) begin
      ingress_enable <= 1'b0;
      sched_enable <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      sdp_queue_weight <= 8'd17;
      slot_table <= '0;
      packet_snapshot <= '0;
      packet_gap <= '0;
      ls_snapshot <= '0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        stream_hop_id[s] <= 7'(s + 8);
        stream_credit_path[s] <= 3'(s);
        stream_weight[s] <= 8'd17;
        sdp_hop_id[s] <= 7'(s + 16);
        sdp_credit_path[s] <= 3'(s + 4);
      end
      for (int p = 0; p < 8; p++) begin
        credit_init[p] <= 10'd34;
      end
    end else begin
      ingress_enable <= ingress_enable_next;
      sched_enable <= sched_enable_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      stream_hop_id <= stream_hop_id_next;
      stream_credit_path <= stream_credit_path_next;
      stream_weight <= stream_weight_next;
      sdp_hop_id <= sdp_hop_id_next;
      sdp_credit_path <= sdp_credit_path_next;
      sdp_queue_weight <= sdp_queue_weight_next;
      credit_init <= credit_init_next;
      slot_table <= slot_table_next;
      packet_snapshot <= packet_snapshot_next;
      packet_gap <= packet_gap_next;
      ls_snapshot <= ls_snapshot_next;
    end
  end

  // READ MUX

  always_comb begin
    read_value = '0;
    case (phase_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {22'd0, sched_enable_next, ingress_enable_next, 6'd0, tp_rate_high_next, ls_rate_high_next};
      ADDR_COMMIT: read_value = {31'd0, commit_active | commit_start};
      ADDR_IRQ_STATUS: read_value = {25'd0, irq_status_next};
      ADDR_IRQ_ENABLE: read_value = {25'd0, irq_enable_next};
      ADDR_SNAPSHOT: read_value = {31'd0, snapshot_active | snapshot_start};
      ADDR_SDP_QUEUE_CFG: read_value = {8'd0, sdp_queue_weight_next, 16'd0};
      ADDR_ALIGN_ERRORS: read_value = ls_snapshot_next[LS_COUNT-1];
      ADDR_PACKET_GAP: read_value = {24'd0, packet_gap_next};
      default: read_value = '0;
    endcase
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (phase_addr == ADDR_STREAM_CFG + 10'(s)) begin
        read_value = {8'd0, stream_weight_next[s], 5'd0, stream_credit_path_next[s], 1'b0, stream_hop_id_next[s]};
      end
      if (phase_addr == ADDR_SDP_CFG + 10'(s)) begin
        read_value = {21'd0, sdp_credit_path_next[s], 1'b0, sdp_hop_id_next[s]};
      end
      if (phase_addr == ADDR_PKT_COUNT + 10'(s)) begin
        read_value = packet_snapshot_next[s];
      end
      if (phase_addr == ADDR_DROP_COUNT + 10'(s)) begin
        read_value = ls_snapshot_next[s];
      end
    end
    if (phase_addr == ADDR_PKT_COUNT + 10'(SDP_QUEUE)) begin
      read_value = packet_snapshot_next[NUM_STREAMS];
    end
    if (phase_addr == ADDR_DROP_COUNT + 10'(SDP_QUEUE)) begin
      read_value = ls_snapshot_next[NUM_STREAMS];
    end
    for (int p = 0; p < 8; p++) begin
      if (phase_addr == ADDR_CREDIT_INIT + 10'(p)) begin
        read_value = {22'd0, credit_init_next[p]};
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (phase_addr == ADDR_SLOT_TABLE + 10'(i)) begin
        for (int j = 0; j < 8; j++) begin
          read_value[4 * j +: 4] = {1'b0, slot_table_next[8 * i + j]};
        end
      end
    end
  end

  // INTERRUPT

  always_ff @(posedge hclk) begin
    if (hclk_rst) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= |(irq_status & irq_enable);
    end
  end

  logic [EVENT_COUNT-1:0] ls_event;
  logic [EVENT_COUNT-1:0] hclk_event;

  always_comb begin
    ls_event[EVENT_COUNT-1] = ls_align_error;
    ls_event[EVENT_COUNT-2] = |ls_sdp_drop_count;
    ls_event[EVENT_COUNT-3] = |ls_queue_drop_count[SDP_QUEUE];
    for (int s = 0; s < NUM_STREAMS; s++) begin
      ls_event[s] = |ls_queue_drop_count[s];
    end
  end

  dpin_event_sync #(.WIDTH(EVENT_COUNT)) u_event_sync (
    .src_clk   (ls_clk),
    .src_rst   (ls_rst),
    .src_event (ls_event),
    .dst_clk   (hclk),
    .dst_rst   (hclk_rst),
    .dst_event (hclk_event)
  );

  always_comb begin
    irq_event = '0;
    irq_event[NUM_STREAMS-1:0] = hclk_event[NUM_STREAMS-1:0];
    irq_event[6:4] = hclk_event[EVENT_COUNT-1:NUM_STREAMS];
  end

  // CONFIGURATION TRANSFER

  // The committed copies are cleared only when hclk and their receiving
  // domain are reset together. An hclk reset alone keeps them, so a domain
  // reset later on is sent its last configuration again.
  logic [LS_WIDTH-1:0]   ls_working;
  logic [CORE_WIDTH-1:0] core_working;
  logic [LS_WIDTH-1:0]   ls_committed;
  logic [CORE_WIDTH-1:0] core_committed;
  logic                  ls_committed_valid;
  logic                  core_committed_valid;
  logic                  ls_req;
  logic                  ls_ack;
  logic                  ls_armed;
  logic                  ls_pending;
  logic                  ls_busy;
  logic                  core_req;
  logic                  core_ack;
  logic                  core_armed;
  logic                  core_pending;
  logic                  core_busy;
  logic [LS_WIDTH-1:0]   ls_config;
  logic [CORE_WIDTH-1:0] core_config;

  assign ls_working = {ingress_enable, slot_table};
  assign core_working = {sched_enable, credit_init, sdp_queue_weight, sdp_credit_path, sdp_hop_id,
                         stream_weight, stream_credit_path, stream_hop_id};

  always_ff @(posedge hclk) begin
    if (ls_por_rst) begin
      ls_committed <= '0;
      ls_committed_valid <= 1'b0;
    end else if (commit_start) begin
      ls_committed <= ls_working;
      ls_committed_valid <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (core_por_rst) begin
      core_committed <= CORE_RESET;
      core_committed_valid <= 1'b0;
    end else if (commit_start) begin
      core_committed <= core_working;
      core_committed_valid <= 1'b1;
    end
  end

  assign config_busy = ls_busy | core_busy;
  assign commit_active = ls_pending | ls_req | core_pending | core_req;

  dpin_transfer_sender u_ls_sender (
    .clk     (hclk),
    .rst     (hclk_rst),
    .start   (commit_start),
    .resend  (ls_committed_valid),
    .hold    (commit_queued),
    .ack     (ls_ack),
    .armed   (ls_armed),
    .valid   (ls_config_valid),
    .req     (ls_req),
    .pending (ls_pending),
    .busy    (ls_busy),
    .done    ()
  );

  dpin_transfer_sender u_core_sender (
    .clk     (hclk),
    .rst     (hclk_rst),
    .start   (commit_start),
    .resend  (core_committed_valid),
    .hold    (commit_queued),
    .ack     (core_ack),
    .armed   (core_armed),
    .valid   (core_config_valid),
    .req     (core_req),
    .pending (core_pending),
    .busy    (core_busy),
    .done    ()
  );

  dpin_config_receiver #(
    .WIDTH       (LS_WIDTH),
    .RESET_VALUE ('0)
  ) u_ls_receiver (
    .clk          (ls_clk),
    .rst          (ls_rst),
    .req          (ls_req),
    .committed    (ls_committed),
    .ack          (ls_ack),
    .armed        (ls_armed),
    .config_data  (ls_config),
    .load         (ls_slot_table_load),
    .first_load   (ls_slot_table_load_first),
    .config_valid (ls_config_valid)
  );

  dpin_config_receiver #(
    .WIDTH       (CORE_WIDTH),
    .RESET_VALUE (CORE_RESET)
  ) u_core_receiver (
    .clk          (core_clk),
    .rst          (core_rst),
    .req          (core_req),
    .committed    (core_committed),
    .ack          (core_ack),
    .armed        (core_armed),
    .config_data  (core_config),
    .load         (),
    .first_load   (),
    .config_valid (core_config_valid)
  );

  assign {ls_ingress_enable, ls_slot_table_pending} = ls_config;
  assign {core_sched_enable, core_credit_init, core_sdp_queue_weight, core_sdp_credit_path, core_sdp_hop_id,
          core_stream_weight, core_stream_credit_path, core_stream_hop_id} = core_config;

  // COUNTER SNAPSHOT

  logic                  ls_snapshot_req;
  logic                  ls_snapshot_ack;
  logic                  ls_snapshot_armed;
  logic                  ls_snapshot_pending;
  logic                  core_snapshot_req;
  logic                  core_snapshot_ack;
  logic                  core_snapshot_armed;
  logic                  core_snapshot_pending;
  logic [LS_COUNT-1:0][4:0] ls_increment;
  logic [CORE_COUNT-1:0]    core_increment;
  logic [7:0]               core_gap_held;

  assign snapshot_active = ls_snapshot_pending | ls_snapshot_req | core_snapshot_pending | core_snapshot_req;
  always_comb begin
    ls_increment[LS_COUNT-1] = {4'd0, ls_align_error};
    ls_increment[LS_COUNT-2] = ls_sdp_drop_count;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      ls_increment[s] = {2'd0, ls_queue_drop_count[s]};
    end
  end
  assign core_increment = {core_packet_granted[SDP_QUEUE], core_packet_granted[NUM_STREAMS-1:0]};

  dpin_transfer_sender u_ls_snapshot_sender (
    .clk     (hclk),
    .rst     (hclk_rst),
    .start   (snapshot_start),
    .resend  (1'b0),
    .hold    (1'b0),
    .ack     (ls_snapshot_ack),
    .armed   (ls_snapshot_armed),
    .valid   (1'b1),
    .req     (ls_snapshot_req),
    .pending (ls_snapshot_pending),
    .busy    (),
    .done    (ls_snapshot_done)
  );

  dpin_transfer_sender u_core_snapshot_sender (
    .clk     (hclk),
    .rst     (hclk_rst),
    .start   (snapshot_start),
    .resend  (1'b0),
    .hold    (1'b0),
    .ack     (core_snapshot_ack),
    .armed   (core_snapshot_armed),
    .valid   (1'b1),
    .req     (core_snapshot_req),
    .pending (core_snapshot_pending),
    .busy    (),
    .done    (core_snapshot_done)
  );

  dpin_counter_snapshot #(
    .COUNT        (LS_COUNT),
    .AMOUNT_WIDTH (5)
  ) u_ls_counters (
    .clk        (ls_clk),
    .rst        (ls_rst),
    .increment  (ls_increment),
    .level      ('0),
    .req        (ls_snapshot_req),
    .ack        (ls_snapshot_ack),
    .armed      (ls_snapshot_armed),
    .capture    (),
    .held       (ls_held),
    .held_level ()
  );

  dpin_counter_snapshot #(
    .COUNT  (CORE_COUNT),
    .LEVELS (1)
  ) u_core_counters (
    .clk        (core_clk),
    .rst        (core_rst),
    .increment  (core_increment),
    .level      (core_packet_gap),
    .req        (core_snapshot_req),
    .ack        (core_snapshot_ack),
    .armed      (core_snapshot_armed),
    .capture    (core_gap_capture),
    .held       (core_held),
    .held_level (core_gap_held)
  );

endmodule
