// Reset handshake for one side of a two-clock FIFO.
module dpin_fifo_reset_link (
  input  logic clk,
  input  logic rst,
  input  logic peer_in_reset_async,  // peer in_reset, peer clock
  input  logic peer_ack_async,       // peer ack, peer clock
  input  logic finished,             // no packet in flight on this side
  output logic in_reset,             // to the peer
  output logic ack,                  // to the peer
  output logic clear,                // clear own pointers this cycle
  output logic ready,                // both sides out of reset, pointers in step
  output logic peer_reset,           // peer in reset or handshake open
  output logic grace,                // peer in reset, work may still start
  output logic finishing             // peer in reset, finish the packet in flight
);

  typedef enum logic [2:0] {
    OWN_HOLD,
    OWN_CLEARED,
    OWN_RELEASE,
    OWN_SETTLE,
    OWN_RUN
  } own_state_t;

  typedef enum logic [1:0] {
    PEER_RUN,
    PEER_FINISH,
    PEER_ACK,
    PEER_SETTLE
  } peer_state_t;

  own_state_t  own_state;
  own_state_t  own_next;
  peer_state_t peer_state;
  peer_state_t peer_next;
  logic [1:0]  own_count;
  logic [1:0]  peer_count;
  logic [1:0]  peer_count_next;
  logic        peer_in_reset_seen;
  logic        peer_ack_seen;
  logic        own_clear;
  logic        peer_clear;

  // SYNCHRONIZERS
  dpin_sync u_in_reset_sync (
    .clk (clk),
    .d   (peer_in_reset_async),
    .q   (peer_in_reset_seen)
  );

  dpin_sync u_ack_sync (
    .clk (clk),
    .d   (peer_ack_async),
    .q   (peer_ack_seen)
  );

  // OWN RESET
  // The pointers are held until the peer has let go of them. A peer that is
  // itself in reset uses nothing of ours, so its flag counts as a release.
  assign own_clear = (own_state == OWN_HOLD) & (peer_ack_seen | peer_in_reset_seen);

  always_comb begin
    own_next = own_state;
    case (own_state)
      OWN_HOLD:    if (own_clear) own_next = OWN_CLEARED;
      OWN_CLEARED: own_next = OWN_RELEASE;
      OWN_RELEASE: if (!peer_ack_seen) own_next = OWN_SETTLE;
      OWN_SETTLE:  if (own_count == 2'd1) own_next = OWN_RUN;
      default:     own_next = OWN_RUN;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      own_state <= OWN_HOLD;
      own_count <= 2'd0;
      in_reset  <= 1'b1;
    end else begin
      own_state <= own_next;
      own_count <= (own_state == OWN_SETTLE) ? own_count + 2'd1 : 2'd0;
      in_reset  <= (own_next == OWN_HOLD) | (own_next == OWN_CLEARED);
    end
  end

  // PEER RESET
  // The first three cycles after the flag let our copy of the peer pointer
  // settle, because the flag and the pointer pass separate synchronizers,
  // and give a grant made on an older view of this side time to arrive.
  assign peer_clear = finishing & finished;

  always_comb begin
    peer_next = peer_state;
    case (peer_state)
      PEER_RUN:    if (peer_in_reset_seen) peer_next = PEER_FINISH;
      PEER_FINISH: if (peer_clear) peer_next = PEER_ACK;
      PEER_ACK:    if (!peer_in_reset_seen) peer_next = PEER_SETTLE;
      default: begin
        if (peer_in_reset_seen) begin
          peer_next = PEER_FINISH;
        end else if (peer_count == 2'd1) begin
          peer_next = PEER_RUN;
        end
      end
    endcase
  end

  always_comb begin
    if (peer_next != peer_state) begin
      peer_count_next = 2'd0;
    end else if (peer_count != 2'd3) begin
      peer_count_next = peer_count + 2'd1;
    end else begin
      peer_count_next = peer_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_state <= PEER_RUN;
      peer_count <= 2'd0;
      ack        <= 1'b0;
    end else begin
      peer_state <= peer_next;
      peer_count <= peer_count_next;
      ack        <= (peer_next == PEER_ACK);
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      ready      <= 1'b0;
      peer_reset <= 1'b0;
      grace      <= 1'b0;
      finishing  <= 1'b0;
    end else begin
      ready      <= (own_next == OWN_RUN) & (peer_next == PEER_RUN);
      peer_reset <= (peer_next != PEER_RUN);
      grace      <= (peer_next == PEER_FINISH) & (peer_count_next != 2'd3);
      finishing  <= (peer_next == PEER_FINISH) & (peer_count_next == 2'd3);
    end
  end

  assign clear = own_clear | peer_clear;

endmodule
