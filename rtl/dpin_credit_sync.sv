// Counts returned and sent credits on the transport clock and carries them to the core clock.
module dpin_credit_sync (
  // transport side
  input  logic                tp_clk,
  input  logic                tp_rst,
  input  logic                tl_credit_valid,
  input  logic [2:0]          tl_credit_path,
  input  logic [4:0]          tl_credit_count,
  input  logic                beat_sent,
  input  logic [2:0]          beat_path,
  input  logic                tp_idle,

  // core side
  input  logic                core_clk,
  input  logic                core_rst,
  output logic                credit_update,
  output logic [7:0][15:0]    returned_core,
  output logic [7:0][15:0]    sent_core,
  output logic                tp_idle_core,
  output logic                tp_restart_core
);

  // PIN REGISTERS
  logic       credit_valid;
  logic [2:0] credit_path;
  logic [4:0] credit_count;

  always_ff @(posedge tp_clk) begin
    if (tp_rst) begin
      credit_valid <= 1'b0;
      credit_path  <= '0;
      credit_count <= '0;
    end else begin
      credit_valid <= tl_credit_valid;
      credit_path  <= tl_credit_path;
      credit_count <= tl_credit_count;
    end
  end

  // TRANSPORT COUNTS
  // Idle is taken only once it has held for two cycles, so a beat_sent that
  // trails the lanes by a cycle is already in sent when idle is captured.
  logic [7:0][15:0] returned;
  logic [7:0][15:0] sent;
  logic [1:0]       idle;
  logic             restarted;   // no capture since the last transport reset
  logic             capture;

  always_ff @(posedge tp_clk) begin
    if (tp_rst) begin
      returned <= '0;
      sent     <= '0;
      idle     <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (credit_valid && credit_path == 3'(p)) begin
          returned[p] <= returned[p] + {11'd0, credit_count};
        end
        if (beat_sent && beat_path == 3'(p)) begin
          sent[p] <= sent[p] + 16'd1;
        end
      end
      idle <= {idle[0], tp_idle};
    end
  end

  always_ff @(posedge tp_clk) begin
    if (tp_rst) begin
      restarted <= 1'b1;
    end else if (capture) begin
      restarted <= 1'b0;
    end
  end

  // HANDSHAKE, TRANSPORT SIDE
  // The held counts change only on a capture, which needs the request low and
  // the acknowledge seen low, so never while the core may sample them. A
  // transport reset clears them only once the core has acknowledged.
  logic             request;
  logic             ack_seen;
  logic [7:0][15:0] held_returned;
  logic [7:0][15:0] held_sent;
  logic             held_idle;
  logic             held_restart;
  logic             ack;

  dpin_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk (tp_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign capture = !request && !ack_seen;

  always_ff @(posedge tp_clk) begin
    if (tp_rst && ack_seen) begin
      request       <= 1'b0;
      held_returned <= '0;
      held_sent     <= '0;
      held_idle     <= 1'b0;
      held_restart  <= 1'b1;
    end else if (capture) begin
      request       <= 1'b1;
      held_returned <= returned;
      held_sent     <= sent;
      held_idle     <= idle == 2'b11;
      held_restart  <= restarted;
    end else if (request && ack_seen) begin
      request <= 1'b0;
    end
  end

  // HANDSHAKE, CORE SIDE
  // The acknowledge leaves reset high, so the transport side drops a request
  // left over from before the reset and the next capture is a fresh one.
  logic request_seen;
  logic sample;

  dpin_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign sample = request_seen && !ack;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack <= 1'b1;
    end else if (sample) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_update   <= 1'b0;
      returned_core   <= '0;
      sent_core       <= '0;
      tp_idle_core    <= 1'b0;
      tp_restart_core <= 1'b0;
    end else begin
      credit_update <= sample;
      if (sample) begin
        returned_core   <= held_returned;
        sent_core       <= held_sent;
        tp_idle_core    <= held_idle;
        tp_restart_core <= held_restart;
      end
    end
  end

endmodule
