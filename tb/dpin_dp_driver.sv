`timescale 1ns/1ps

module dpin_dp_driver (
  input  logic             dp_ls_clk,
  output logic [3:0][31:0] lane_data,
  output logic [3:0]       lane_ctrl,
  output logic [3:0]       lane_valid
);
  import dpin_model_pkg::*;
  import dpin_tb_pkg::*;

  typedef struct packed {
    logic [31:0] data;
    logic        ctrl;
  } lane_word_t;

  // Arrays of queues are kept inside a class: as module variables the simulator
  // loses pushes made through a variable index.
  class lane_store;
    lane_word_t words[NUM_LANES][$];

    function void push(int lane, lane_word_t word);
      words[lane].push_back(word);
    endfunction

    function lane_word_t pop(int lane);
      return words[lane].pop_front();
    endfunction

    function int size(int lane);
      return words[lane].size();
    endfunction
  endclass

  lane_store  lanes = new();
  longint     lane_index[NUM_LANES];     // words sent on each lane, equal to the slot number
  longint     generated;
  longint     mtp_count;
  int         slot_in_mtp;
  bit         running;
  bit         reset_marker;              // an ls reset reaches the model at the next slot
  int         act_sent;                  // MTP headers sent with ACT
  bit         junk_in_free_slots;        // unallocated slots carry random words, else FILL
  longint     stray_mtp;                 // MTP with a stray MTPH, or -1
  int         stray_slot;
  logic [3:0] stray_lanes;
  int         stray_stream;              // given a data quota in the MTP after it
  int         stray_quota;

  initial begin
    running      = 1'b0;
    reset_marker = 1'b0;
    generated    = 0;
    mtp_count    = 0;
    slot_in_mtp  = 0;
    act_sent     = 0;
    junk_in_free_slots = 1'b0;
    stray_mtp    = -1;
    stray_slot   = 0;
    stray_lanes  = '0;
    stray_stream = 0;
    stray_quota  = 0;
    foreach (lane_index[l]) lane_index[l] = 0;
    lane_valid = '0;
    lane_ctrl  = '0;
    lane_data  = '0;
  end

  // SLOT GENERATION
  function automatic void junk_word(output logic [31:0] data, output bit ctrl);
    logic [7:0] codes[5] = '{CODE_FILL, CODE_BS, CODE_BE, CODE_SS, CODE_SE};
    data = $urandom();
    ctrl = $urandom_range(0, 3) == 0;
    if (ctrl) data[7:0] = codes[$urandom_range(0, 4)];
  endfunction

  function automatic void generate_slot();
    logic [31:0] data[NUM_LANES];
    bit          ctrl[NUM_LANES];

    env.model.seq = generated;
    if (reset_marker) begin
      reset_marker = 1'b0;
      env.model.ls_reset();
    end

    if (slot_in_mtp == 0) begin
      bit act = env.traffic.act_request;
      env.traffic.act_request = 1'b0;
      if (act) act_sent++;
      foreach (data[l]) begin
        data[l] = {23'h0, (l == 0) ? act : 1'b0, CODE_MTPH};
        ctrl[l] = 1'b1;
      end
      if (env.traffic.corrupt_mtph_lane >= 0) begin
        data[env.traffic.corrupt_mtph_lane] = {24'h0, CODE_FILL};
        env.traffic.corrupt_mtph_lane = -1;
      end
      env.model.mtp_header(act);
      if (stray_mtp >= 0 && mtp_count == stray_mtp + 1) env.traffic.quota[stray_stream] = stray_quota;
    end else begin
      int s = env.model.stream_of_slot(slot_in_mtp);
      foreach (data[l]) begin
        if (s >= 0) env.source[s].next_word(mtp_count, data[l], ctrl[l]);
        else if (junk_in_free_slots) junk_word(data[l], ctrl[l]);
        else begin
          data[l] = {24'h0, CODE_FILL};
          ctrl[l] = 1'b1;
        end
      end
      env.model.slot_words(slot_in_mtp, data, ctrl);

      // The model keeps the words that the sources sent. The design drops the rest of
      // the MTP after a stray MTPH, so the cases send no packet words there.
      if (mtp_count == stray_mtp && slot_in_mtp == stray_slot) begin
        foreach (data[l]) begin
          if (stray_lanes[l]) begin
            data[l] = {24'h0, CODE_MTPH};
            ctrl[l] = 1'b1;
          end
        end
      end
    end

    foreach (data[l]) lanes.push(l, '{data: data[l], ctrl: ctrl[l]});
    while (env.model.closed.size() > 0) env.scoreboard.add(env.model.closed.pop_front());

    generated++;
    slot_in_mtp++;
    if (slot_in_mtp == NUM_SLOTS) begin
      slot_in_mtp = 0;
      mtp_count++;
    end
  endfunction

  function automatic longint slowest_lane();
    longint low = lane_index[0];
    foreach (lane_index[l]) if (lane_index[l] < low) low = lane_index[l];
    return low;
  endfunction

  // Lowest word count less the lead, over the lanes. Only lanes at it send.
  function automatic longint lagging_schedule();
    longint low = lane_index[0] - env.traffic.lead[0];
    foreach (lane_index[l]) if (lane_index[l] - env.traffic.lead[l] < low) low = lane_index[l] - env.traffic.lead[l];
    return low;
  endfunction

  // LANE OUTPUT
  // Lanes change on the falling edge of the forwarded clock, so the design samples
  // settled values on the rising edge whatever the delta order of the two clock nets.
  always @(negedge dp_ls_clk) begin
    if (!running || env == null) begin
      lane_valid <= '0;
    end else begin
      longint low;
      longint schedule;
      low = slowest_lane();
      schedule = lagging_schedule();
      for (int l = 0; l < NUM_LANES; l++) begin
        bit send;
        send = 1'b1;
        if (env.traffic.fixed_leads) send = (lane_index[l] - env.traffic.lead[l] == schedule);
        else if (env.traffic.stall_cycles == 0 && lane_index[l] - low >= env.traffic.max_skew) send = 1'b0;
        else if ($urandom_range(0, 99) < env.traffic.drop_pct) send = 1'b0;
        if (env.traffic.stall_lane == l && env.traffic.stall_cycles > 0) send = 1'b0;
        if (send) begin
          lane_word_t word;
          if (lanes.size(l) == 0) generate_slot();
          word = lanes.pop(l);
          lane_data[l] <= word.data;
          lane_ctrl[l] <= word.ctrl;
          lane_index[l]++;
        end
        lane_valid[l] <= send;
      end
      if (env.traffic.stall_cycles > 0) env.traffic.stall_cycles--;
      env.scoreboard.slots_done(slowest_lane(), $realtime);
    end
  end

  // TEST CONTROLS
  task automatic start();
    running = 1'b1;
  endtask

  // An SDP cut by the reset is abandoned, so that its tail never reaches the model
  // as data words.
  function automatic void ls_reset_event();
    reset_marker = 1'b1;
    foreach (env.source[s]) env.source[s].in_sdp = 1'b0;
  endfunction

  task automatic wait_mtps(int count);
    longint target = mtp_count + count;
    while (mtp_count < target) @(negedge dp_ls_clk);
  endtask

  // An MTPH on the given lanes in one slot of the MTP after the one being generated,
  // and a data quota for one stream from the header of the MTP after that. Returns
  // the MTP of the stray header.
  function automatic longint stray_mtph(int slot, logic [3:0] lanes, int stream, int quota);
    stray_mtp    = mtp_count + 1;
    stray_slot   = slot;
    stray_lanes  = lanes;
    stray_stream = stream;
    stray_quota  = quota;
    return stray_mtp;
  endfunction

  // Sends ACT in the next MTP header and returns once the new table is in use.
  task automatic activate();
    int sent_so_far = act_sent;
    env.traffic.act_request = 1'b1;
    while (act_sent == sent_so_far) @(negedge dp_ls_clk);
    wait_mtps(2);
  endtask

endmodule
