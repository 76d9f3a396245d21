// DisplayPort 2.x IN adapter: display lanes in, tunneled packets out on two transport lanes.
`ifdef DPIN4
module dpin4 #(
  parameter int NUM_STREAMS = 4
) (
`else
module dpin #(
  parameter int NUM_STREAMS = 3
) (
`endif
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        hclk,
  input  logic        ls_clk_uhbr20,
  input  logic        ls_clk_uhbr10,
  input  logic        tp_clk_gen4,
  input  logic        tp_clk_gen3,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        hresetn,
  input  logic        ls_rst_n,
  input  logic        tp_rst_n,

  // DISPLAY LANES
  input  logic [31:0] dp_lane0_data,
  input  logic        dp_lane0_ctrl,
  input  logic        dp_lane0_valid,
  input  logic [31:0] dp_lane1_data,
  input  logic        dp_lane1_ctrl,
  input  logic        dp_lane1_valid,
  input  logic [31:0] dp_lane2_data,
  input  logic        dp_lane2_ctrl,
  input  logic        dp_lane2_valid,
  input  logic [31:0] dp_lane3_data,
  input  logic        dp_lane3_ctrl,
  input  logic        dp_lane3_valid,
  output logic        dp_ls_clk,

  // TRANSPORT LANES AND CREDITS
  output logic [63:0] tl_lane0_data,
  output logic        tl_lane0_valid,
  input  logic        tl_lane0_ready,
  output logic [63:0] tl_lane1_data,
  output logic        tl_lane1_valid,
  input  logic        tl_lane1_ready,
  input  logic        tl_credit_valid,
  input  logic [2:0]  tl_credit_path,
  input  logic [4:0]  tl_credit_count,
  output logic        tl_tp_clk,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SDP = 4;

  // Chains are stitched after placement; every access size behaves as a word.
  assign scan_out = '0;

  // LINK CLOCK MUXES
  // A mux and its rate select are reset only at block power-on, when the
  // link domain's reset and hresetn are low together.
  logic ls_por_n;
  logic tp_por_n;
  logic core_por_n;
  logic ls_rate_high;
  logic tp_rate_high;
  logic ls_mux_clk;
  logic tp_mux_clk;

  assign ls_por_n   = ls_rst_n | hresetn;
  assign tp_por_n   = tp_rst_n | hresetn;
  assign core_por_n = core_rst_n | hresetn;

  dpin_clock_mux u_ls_mux (
    .clk_low   (ls_clk_uhbr10),
    .clk_high  (ls_clk_uhbr20),
    .sel_high  (ls_rate_high),
    .por_n     (ls_por_n),
    .scan_mode (scan_mode),
    .clk_out   (ls_mux_clk)
  );

  dpin_clock_mux u_tp_mux (
    .clk_low   (tp_clk_gen3),
    .clk_high  (tp_clk_gen4),
    .sel_high  (tp_rate_high),
    .por_n     (tp_por_n),
    .scan_mode (scan_mode),
    .clk_out   (tp_mux_clk)
  );

  // SCAN CLOCK MUXES
  logic core_clk_i;
  logic hclk_i;
  logic ls_clk_i;
  logic tp_clk_i;

  dpin_clock_scan_mux u_core_scan_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_i)
  );

  dpin_clock_scan_mux u_hclk_scan_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (hclk_i)
  );

  dpin_clock_scan_mux u_ls_scan_mux (
    .clk_func  (ls_mux_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ls_clk_i)
  );

  dpin_clock_scan_mux u_tp_scan_mux (
    .clk_func  (tp_mux_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tp_clk_i)
  );

  // FORWARDED CLOCKS
  // Each neighbour gets the link clock from behind the scan mux, so the layout
  // can tap the forwarded copy from the clock tree at the depth of the port
  // registers. In shift both ports carry scan_clk.
  dpin_clock_buffer u_ls_fwd_buf (
    .clk_in  (ls_clk_i),
    .clk_out (dp_ls_clk)
  );

  dpin_clock_buffer u_tp_fwd_buf (
    .clk_in  (tp_clk_i),
    .clk_out (tl_tp_clk)
  );

  // RESET SYNCHRONIZERS
  logic core_rst;
  logic hclk_rst;
  logic ls_rst;
  logic tp_rst;

  dpin_reset_sync u_core_rst_sync (
    .clk       (core_clk_i),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  dpin_reset_sync u_hclk_rst_sync (
    .clk       (hclk_i),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst       (hclk_rst)
  );

  dpin_reset_sync u_ls_rst_sync (
    .clk       (ls_clk_i),
    .rst_n_in  (ls_rst_n),
    .scan_mode (scan_mode),
    .rst       (ls_rst)
  );

  dpin_reset_sync u_tp_rst_sync (
    .clk       (tp_clk_i),
    .rst_n_in  (tp_rst_n),
    .scan_mode (scan_mode),
    .rst       (tp_rst)
  );

  // REGISTERS
  logic [191:0]                 slot_table;
  logic                         slot_table_load_first;
  logic                         ingress_enable;
  logic [4:0][2:0]              queue_drop_count;
  logic [4:0]                   sdp_drop_total;
  logic                         align_error;
  logic [NUM_STREAMS-1:0][6:0]  stream_hop_id;
  logic [NUM_STREAMS-1:0][2:0]  stream_credit_path;
  logic [NUM_STREAMS-1:0][7:0]  stream_weight;
  logic [NUM_STREAMS-1:0][6:0]  sdp_hop_id;
  logic [NUM_STREAMS-1:0][2:0]  sdp_credit_path;
  logic [7:0]                   sdp_queue_weight;
  logic [7:0][9:0]              credit_init;
  logic                         sched_enable;
  logic [4:0]                   packet_granted;
  logic [7:0]                   packet_gap;
  logic                         gap_capture;

  dpin_regs #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_regs (
    .hclk                     (hclk_i),
    .hclk_rst                 (hclk_rst),
    .hresetn                  (hresetn),
    .ls_por_n                 (ls_por_n),
    .tp_por_n                 (tp_por_n),
    .core_por_n               (core_por_n),
    .scan_mode                (scan_mode),
    .ahb_hsel                 (ahb_hsel),
    .ahb_haddr                (ahb_haddr),
    .ahb_htrans               (ahb_htrans),
    .ahb_hwrite               (ahb_hwrite),
    .ahb_hwdata               (ahb_hwdata),
    .ahb_hready               (ahb_hready),
    .ahb_hrdata               (ahb_hrdata),
    .ahb_hreadyout            (ahb_hreadyout),
    .ahb_hresp                (ahb_hresp),
    .ahb_irq                  (ahb_irq),
    .ls_rate_high             (ls_rate_high),
    .tp_rate_high             (tp_rate_high),
    .ls_clk                   (ls_clk_i),
    .ls_rst                   (ls_rst),
    .ls_slot_table_pending    (slot_table),
    .ls_slot_table_load       (),
    .ls_slot_table_load_first (slot_table_load_first),
    .ls_ingress_enable        (ingress_enable),
    .ls_config_valid          (),
    .ls_queue_drop_count      (queue_drop_count),
    .ls_sdp_drop_count        (sdp_drop_total),
    .ls_align_error           (align_error),
    .core_clk                 (core_clk_i),
    .core_rst                 (core_rst),
    .core_stream_hop_id       (stream_hop_id),
    .core_stream_credit_path  (stream_credit_path),
    .core_stream_weight       (stream_weight),
    .core_sdp_hop_id          (sdp_hop_id),
    .core_sdp_credit_path     (sdp_credit_path),
    .core_sdp_queue_weight    (sdp_queue_weight),
    .core_credit_init         (credit_init),
    .core_sched_enable        (sched_enable),
    .core_config_valid        (),
    .core_packet_granted      (packet_granted),
    .core_packet_gap          (packet_gap),
    .core_gap_capture         (gap_capture)
  );

  // INGRESS
  logic [127:0]               word_data;
  logic [3:0]                 word_kind;
  logic [4*NUM_STREAMS-1:0]   word_valid;
  logic [4*NUM_STREAMS-1:0]   word_sdp;
  logic [4*NUM_STREAMS-1:0]   word_sdp_start;
  logic [4*NUM_STREAMS-1:0]   word_sdp_end;
  logic                       mtp_start;
  logic                       align_lost;
  logic                       ingress_disabled;

  dpin_ingress #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_ingress (
    .clk                  (ls_clk_i),
    .rst                  (ls_rst),
    .scan_en              (scan_en),
    .dp_lane0_data        (dp_lane0_data),
    .dp_lane0_ctrl        (dp_lane0_ctrl),
    .dp_lane0_valid       (dp_lane0_valid),
    .dp_lane1_data        (dp_lane1_data),
    .dp_lane1_ctrl        (dp_lane1_ctrl),
    .dp_lane1_valid       (dp_lane1_valid),
    .dp_lane2_data        (dp_lane2_data),
    .dp_lane2_ctrl        (dp_lane2_ctrl),
    .dp_lane2_valid       (dp_lane2_valid),
    .dp_lane3_data        (dp_lane3_data),
    .dp_lane3_ctrl        (dp_lane3_ctrl),
    .dp_lane3_valid       (dp_lane3_valid),
    .ingress_enable       (ingress_enable),
    .slot_table_pending   (slot_table),
    .slot_table_load_active (slot_table_load_first),
    .ingress_disabled     (ingress_disabled),
    .word_data            (word_data),
    .word_kind            (word_kind),
    .word_valid           (word_valid),
    .word_sdp             (word_sdp),
    .word_sdp_start       (word_sdp_start),
    .word_sdp_end         (word_sdp_end),
    .mtp_start            (mtp_start),
    .align_lost           (align_lost),
    .align_error          (align_error)
  );

  // STREAM PACKERS AND QUEUES
  logic [NUM_STREAMS-1:0]        sdp_req;
  logic [7*NUM_STREAMS-1:0]      sdp_length;
  logic [128*NUM_STREAMS-1:0]    sdp_beat;
  logic [NUM_STREAMS-1:0]        sdp_last;
  logic [NUM_STREAMS-1:0]        sdp_grant;
  logic [NUM_STREAMS-1:0][2:0]   sdp_drop_count;
  logic [NUM_STREAMS-1:0]        stream_desc_valid;
  logic [NUM_STREAMS-1:0][9:0]   stream_desc;
  logic [4:0]                    rd_start;
  logic [4:0]                    rd_beat_valid;
  logic [4:0][127:0]             rd_beat_data;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    logic         wr_room;
    logic         wr_ready;
    logic         wr_beat_valid;
    logic [127:0] wr_beat_data;
    logic         wr_commit;
    logic [9:0]   wr_desc;
    logic         wr_abort;

    dpin_stream_packer u_packer (
      .clk            (ls_clk_i),
      .rst            (ls_rst),
      .scan_en        (scan_en),
      .word_data      (word_data),
      .word_kind      (word_kind),
      .word_valid     (word_valid[4*s +: 4]),
      .word_sdp       (word_sdp[4*s +: 4]),
      .word_sdp_start (word_sdp_start[4*s +: 4]),
      .word_sdp_end   (word_sdp_end[4*s +: 4]),
      .mtp_start      (mtp_start),
      .align_lost     (align_lost),
      .ingress_disabled (ingress_disabled),
      .wr_room        (wr_room),
      .wr_ready       (wr_ready),
      .wr_beat_valid  (wr_beat_valid),
      .wr_beat_data   (wr_beat_data),
      .wr_commit      (wr_commit),
      .wr_desc        (wr_desc),
      .wr_abort       (wr_abort),
      .drop_count     (queue_drop_count[s]),
      .sdp_req        (sdp_req[s]),
      .sdp_length     (sdp_length[7*s +: 7]),
      .sdp_beat       (sdp_beat[128*s +: 128]),
      .sdp_last       (sdp_last[s]),
      .sdp_grant      (sdp_grant[s]),
      .sdp_drop_count (sdp_drop_count[s])
    );

    dpin_queue #(
      .DEPTH      (128),
      .MAX_BEATS  (16),
      .DESC_WIDTH (10)
    ) u_queue (
      .scan_en       (scan_en),
      .wr_clk        (ls_clk_i),
      .wr_rst        (ls_rst),
      .wr_beat_valid (wr_beat_valid),
      .wr_beat_data  (wr_beat_data),
      .wr_commit     (wr_commit),
      .wr_desc       (wr_desc),
      .wr_abort      (wr_abort),
      .wr_room       (wr_room),
      .wr_ready      (wr_ready),
      .wr_peer_reset (),
      .rd_clk        (core_clk_i),
      .rd_rst        (core_rst),
      .rd_desc_valid (stream_desc_valid[s]),
      .rd_desc       (stream_desc[s]),
      .rd_desc_beats (),
      .rd_start      (rd_start[s]),
      .rd_beat_valid (rd_beat_valid[s]),
      .rd_beat_data  (rd_beat_data[s]),
      .rd_beat_last  (),
      .rd_ready      (),
      .rd_peer_reset ()
    );
  end

  for (genvar s = NUM_STREAMS; s < 4; s++) begin : g_no_stream
    assign queue_drop_count[s] = '0;
    assign rd_beat_valid[s]    = 1'b0;
    assign rd_beat_data[s]     = '0;
  end

  // SDP QUEUE
  logic         sdp_wr_room;
  logic         sdp_wr_ready;
  logic         sdp_wr_beat_valid;
  logic [127:0] sdp_wr_beat_data;
  logic         sdp_wr_commit;
  logic [8:0]   sdp_wr_desc;
  logic         sdp_wr_abort;
  logic         sdp_full_drop;
  logic         sdp_desc_valid;
  logic [8:0]   sdp_desc;

  dpin_sdp_writer #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_sdp_writer (
    .clk           (ls_clk_i),
    .rst           (ls_rst),
    .scan_en       (scan_en),
    .sdp_req       (sdp_req),
    .sdp_length    (sdp_length),
    .sdp_beat      (sdp_beat),
    .sdp_last      (sdp_last),
    .sdp_grant     (sdp_grant),
    .wr_room       (sdp_wr_room),
    .wr_ready      (sdp_wr_ready),
    .wr_beat_valid (sdp_wr_beat_valid),
    .wr_beat_data  (sdp_wr_beat_data),
    .wr_commit     (sdp_wr_commit),
    .wr_desc       (sdp_wr_desc),
    .wr_abort      (sdp_wr_abort),
    .sdp_drop      (sdp_full_drop)
  );

  dpin_queue #(
    .DEPTH      (64),
    .MAX_BEATS  (4),
    .DESC_WIDTH (9)
  ) u_sdp_queue (
    .scan_en       (scan_en),
    .wr_clk        (ls_clk_i),
    .wr_rst        (ls_rst),
    .wr_beat_valid (sdp_wr_beat_valid),
    .wr_beat_data  (sdp_wr_beat_data),
    .wr_commit     (sdp_wr_commit),
    .wr_desc       (sdp_wr_desc),
    .wr_abort      (sdp_wr_abort),
    .wr_room       (sdp_wr_room),
    .wr_ready      (sdp_wr_ready),
    .wr_peer_reset (),
    .rd_clk        (core_clk_i),
    .rd_rst        (core_rst),
    .rd_desc_valid (sdp_desc_valid),
    .rd_desc       (sdp_desc),
    .rd_desc_beats (),
    .rd_start      (rd_start[SDP]),
    .rd_beat_valid (rd_beat_valid[SDP]),
    .rd_beat_data  (rd_beat_data[SDP]),
    .rd_beat_last  (),
    .rd_ready      (),
    .rd_peer_reset ()
  );

  // Drop counts of one cycle add up across the packers and the writer.
  always_comb begin
    sdp_drop_total = {4'd0, sdp_full_drop};
    for (int s = 0; s < NUM_STREAMS; s++) begin
      sdp_drop_total = sdp_drop_total + {2'd0, sdp_drop_count[s]};
    end
  end

  assign queue_drop_count[SDP] = {2'd0, sdp_full_drop};

  // SCHEDULER AND PACKETIZER
  logic         credit_update;
  logic [7:0][15:0] returned_core;
  logic [7:0][15:0] sent_core;
  logic         tp_idle_core;
  logic         tp_restart_core;
  logic [5:0]   lf_wr_free;
  logic         lf_wr_ready;
  logic         pkt_ready;
  logic         slot_done;
  logic         grant;
  logic [4:0]   grant_beats;
  logic [2:0]   grant_path;
  logic [6:0]   grant_hop_id;
  logic [8:0]   grant_length;
  logic         grant_kind;
  logic [1:0]   grant_stream;
  logic         lf_wr_valid;
  logic [127:0] lf_wr_data;
  logic [2:0]   lf_wr_path;
  logic         lf_wr_first;
  logic [4:0]   lf_wr_beats;

  dpin_scheduler #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_scheduler (
    .clk               (core_clk_i),
    .rst               (core_rst),
    .stream_desc_valid (stream_desc_valid),
    .stream_desc       (stream_desc),
    .sdp_desc_valid    (sdp_desc_valid),
    .sdp_desc          (sdp_desc),
    .sched_enable      (sched_enable),
    .stream_hop_id     (stream_hop_id),
    .stream_path       (stream_credit_path),
    .stream_weight     (stream_weight),
    .sdp_hop_id        (sdp_hop_id),
    .sdp_path          (sdp_credit_path),
    .sdp_weight        (sdp_queue_weight),
    .credit_init       (credit_init),
    .credit_update     (credit_update),
    .returned_core     (returned_core),
    .sent_core         (sent_core),
    .tp_idle_core      (tp_idle_core),
    .tp_restart_core   (tp_restart_core),
    .wr_free           (lf_wr_free),
    .lf_wr_ready       (lf_wr_ready),
    .pkt_ready         (pkt_ready),
    .slot_done         (slot_done),
    .grant             (grant),
    .pkt_granted       (packet_granted),
    .grant_queue       (),
    .grant_beats       (grant_beats),
    .grant_path        (grant_path),
    .grant_hop_id      (grant_hop_id),
    .grant_length      (grant_length),
    .grant_kind        (grant_kind),
    .grant_stream      (grant_stream)
  );

  dpin_packetizer u_packetizer (
    .clk           (core_clk_i),
    .rst           (core_rst),
    .grant         (grant),
    .pkt_granted   (packet_granted),
    .grant_beats   (grant_beats),
    .grant_path    (grant_path),
    .grant_hop_id  (grant_hop_id),
    .grant_length  (grant_length),
    .grant_kind    (grant_kind),
    .grant_stream  (grant_stream),
    .pkt_ready     (pkt_ready),
    .slot_done     (slot_done),
    .rd_start      (rd_start),
    .rd_beat_valid (rd_beat_valid),
    .rd_beat_data  (rd_beat_data),
    .lf_wr_ready   (lf_wr_ready),
    .lf_wr_valid   (lf_wr_valid),
    .lf_wr_data    (lf_wr_data),
    .lf_wr_path    (lf_wr_path),
    .lf_wr_first   (lf_wr_first),
    .lf_wr_beats   (lf_wr_beats),
    .gap_capture   (gap_capture),
    .packet_gap    (packet_gap)
  );

  // LANE FIFO, DISTRIBUTOR AND CREDITS
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic [2:0]   fifo_path;
  logic         fifo_pop;
  logic         beat_sent;
  logic [2:0]   beat_path;
  logic         tp_idle;

  dpin_lane_fifo u_lane_fifo (
    .scan_en       (scan_en),
    .core_clk      (core_clk_i),
    .core_rst      (core_rst),
    .wr_valid      (lf_wr_valid),
    .wr_data       (lf_wr_data),
    .wr_path       (lf_wr_path),
    .wr_first      (lf_wr_first),
    .wr_beats      (lf_wr_beats),
    .wr_free       (lf_wr_free),
    .wr_ready      (lf_wr_ready),
    .wr_peer_reset (),
    .tp_clk        (tp_clk_i),
    .tp_rst        (tp_rst),
    .rd_valid      (fifo_valid),
    .rd_data       (fifo_data),
    .rd_path       (fifo_path),
    .rd_first      (),
    .rd_pad        (),
    .rd_pop        (fifo_pop),
    .rd_ready      (),
    .rd_peer_reset ()
  );

  dpin_lane_dist u_lane_dist (
    .clk            (tp_clk_i),
    .rst            (tp_rst),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_path      (fifo_path),
    .fifo_pop       (fifo_pop),
    .tl_lane0_data  (tl_lane0_data),
    .tl_lane0_valid (tl_lane0_valid),
    .tl_lane0_ready (tl_lane0_ready),
    .tl_lane1_data  (tl_lane1_data),
    .tl_lane1_valid (tl_lane1_valid),
    .tl_lane1_ready (tl_lane1_ready),
    .beat_sent      (beat_sent),
    .beat_path      (beat_path)
  );

  // The lanes are idle once the FIFO shows nothing and both lanes hold no beat.
  assign tp_idle = ~fifo_valid & ~tl_lane0_valid & ~tl_lane1_valid;

  dpin_credit_sync u_credit_sync (
    .tp_clk          (tp_clk_i),
    .tp_rst          (tp_rst),
    .tl_credit_valid (tl_credit_valid),
    .tl_credit_path  (tl_credit_path),
    .tl_credit_count (tl_credit_count),
    .beat_sent       (beat_sent),
    .beat_path       (beat_path),
    .tp_idle         (tp_idle),
    .core_clk        (core_clk_i),
    .core_rst        (core_rst),
    .credit_update   (credit_update),
    .returned_core   (returned_core),
    .sent_core       (sent_core),
    .tp_idle_core    (tp_idle_core),
    .tp_restart_core (tp_restart_core)
  );

endmodule
