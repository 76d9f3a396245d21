==========================
Vryheid-DPIN design review
==========================

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. Each fault below was shown with a
failing case, and the plan was fixed. Findings R1 to R9 come from the review
of the plan, and S1 to S6 from a second review of the interfaces that those
fixes settled.

The last column names the check that is to cover each finding. Bench runs are
named as ``test=NAME``. No bench run or script named here exists yet, so every
entry is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A return of 17 credits moves a Gray-coded credit count from 0 to 17,
       three bits on one tp edge. A core sample taken mid-change can read 31,
       and a 17-credit packet is granted against 5 real credits.
     - high
     - Each path's returned and sent counts are binary, held stable while a
       request and acknowledge handshake carries them to the core, and
       compared as a signed difference.
     - Planned: an assertion that the held counts are stable from request to
       acknowledge. ``test=credits`` with returns of 9, 17 and 31 at random
       phase, where the router model fails any grant beyond the credits
       returned.
   * - R2
     - With ``tl_laneN_ready`` captured in a pin flop, the output register
       must hold or advance before it knows whether its beat was taken. A
       one-cycle drop of ready loses or repeats a beat, and the only safe
       registered scheme halves the lane rate.
     - high
     - Each lane's ready drives its output register enable directly, within
       the 40% input budget (912 ps left at Gen4).
     - Planned: ``test=workload`` and ``test=low_rate`` with each lane's
       ready dropped at random and independently, and a scoreboard for loss,
       repeats, order and beat index. Sign-off port budget on
       ``tl_lane*_ready``.
   * - R3
     - Five queues on one path with 34 credits returned. Counters kept per
       queue each see 34 free, and five grants charge 85 credits against 34.
     - high
     - Charged counts are kept per credit path (eight), and each queue names
       its credit path in its configuration.
     - Planned: ``test=credits`` with all five queues on one path and a
       34-credit window, asserting that charged less returned never exceeds
       the window.
   * - R4
     - A core reset clears the charged counts while 34 credits of data sit in
       the router. The core then sees the whole window free and overruns it
       by 21 credits, and the packet in flight is cut short of its header's
       length. An ls reset during a queue read cuts a packet the same way.
     - high
     - Credits sent and returned are counted per path in tp_clk, and the core
       takes its charged counts from them after its reset. A packet whose
       header has left is always finished, read to its end or padded to its
       length.
     - Planned: ``test=reset_core`` with the reset swept over the beat
       positions of a packet in flight with credits outstanding, and
       ``test=reset_ls`` during a queue read. The router model checks each
       packet's length against its header and its buffer against the
       credits, and that returned plus available equals initial at the end.
   * - R5
     - After one COMMIT, an hclk reset alone clears the request toggle, and
       both receivers capture reset values in mid-traffic. After two COMMITs
       the same reset does nothing. Slot entries written on consecutive hclk
       cycles change the held data inside the receiver's capture window at
       low rate.
     - high
     - The handshake clears without a capture on a reset of either side. The
       values come from a committed copy that is frozen until acknowledged
       and sent again when a receiver leaves reset. A write that meets a
       transfer is held with wait states.
     - Planned: ``test=reset_hclk`` and ``test=reset_ls``, each after one and
       after two COMMITs, checking slot routing and header HopIDs against
       read-back. ``test=registers`` at low rate with a COMMIT followed by
       writes on each of the next four hclk cycles.
   * - R6
     - An ls reset alone in high mode returns the mux to UHBR10, and nothing
       selects UHBR20 again, so the ingress samples a 1.6 ns link every
       3.2 ns. A tp reset alone does the same to the transport lanes and
       misses half the credit returns.
     - high
     - The mux state and its rate select are reset only when the link
       domain's reset and ``hresetn`` are asserted together.
     - Planned: ``test=reset_ls`` and ``test=reset_tp`` in high mode and
       ``test=reset_hclk``, asserting that the muxed period is unchanged from
       the first cycle after release. Own script: the clock mux pulse
       simulation, extended to reset assertion and release.
   * - R7
     - The lanes drain 0.625 beats per ns at Gen4 and 0.3125 at Gen3 while
       the packetizer writes one. A 16-entry lane FIFO fills during the second
       of two back-to-back packets, so the throughput figure had almost no
       pairs to measure. At full allocation the ingress brings 76.4 Gb/s of
       payload, more than the tunnel's 75.3 Gb/s.
     - high
     - A 32-entry lane FIFO, ``packet_cycles`` measured over 20 two-packet
       bursts from an empty FIFO, an assertion that no lane idles in
       sustained traffic while a packet waits with credits and ready, the
       allocation rule for software, and a whole-packet drop with a count on
       a full queue.
     - Planned: ``test=workload`` (its figure and assertions), and a
       two-packet burst with the tp phase swept over one period at both rates
       in ``test=workload`` and ``test=low_rate``.
   * - R8
     - A stacked pair of 128x64 macros is 67.2 um tall (71 um with its halo),
       taller than the 59 um northwest quarter of a 189 x 118 um box. The
       columns ran into the band drawn for the read mux and scheduler, and the
       channels in the west arm held about 5 um each.
     - medium
     - The columns run from the north edge down to about y = 47 um, with the
       read pipeline below them. Channel widths, and the box if needed, are
       set after the first synthesis.
     - Planned: the floorplan check in CI, of each macro against its region
       and halo. The density map and global route overflow of the west arm,
       recorded in the run of the first placement.
   * - R9
     - With all AHB inputs registered, HREADYOUT for a read's data phase
       must be chosen from an address phase not yet registered, so either
       reads return stale data or every write takes a wait state.
     - medium
     - Writes have no wait state and reads one. ``ahb_hsel``,
       ``ahb_htrans``, ``ahb_hwrite`` and ``ahb_hready`` feed the HREADYOUT
       and access-enable flops directly.
     - Planned: ``test=registers`` with write, read and write back to back
       under AHB-Lite protocol assertions. Sign-off port budgets on those
       inputs.
   * - S1
     - A control word and a data word with the same bits reached the queue
       as the same bytes, because the control flag was lost before the
       queue.
     - high
     - A packet closes wherever the kind changes, the descriptor stores the
       kind, and the header's PDF carries it.
     - Planned: ``test=workload`` with stream control words whose bits equal
       neighbouring data words. The scoreboard checks PDF and length of each
       packet.
   * - S2
     - SDPs of different streams could not be told apart and could
       interleave in the single SDP queue.
     - high
     - Each stream assembles its SDP (16 words at most) in a buffer of its own and writes it
       whole. The descriptor holds the stream number, and HopID and credit
       path come from that stream's SDP registers.
     - Planned: ``test=workload`` with SDPs of several streams in one MTP,
       checking stream, HopID and credit path of each SDP and that none
       interleave. ``test=errors`` with an SDP over 16 words and an SS while
       the previous SDP waits.
   * - S3
     - A tp reset alone restored credits that were still in use and cut a
       packet that could not be finished.
     - high
     - At the interface, ``tp_rst_n`` also resets the transport layer's lane
       receiver and credit pool. Both sides restart from the initial credits,
       and the lane FIFO is flushed.
     - Planned: ``test=reset_tp`` in mid-packet with credits outstanding. The
       router model resets with ``tp_rst_n`` and checks the credits against
       CREDIT_INIT afterwards.
   * - S4
     - The neighbours had no copy of the muxed clocks that time their ports.
     - high
     - Forwarded clock outputs ``dp_ls_clk`` and ``tl_tp_clk``. The display
       engine and the transport layer clock those interfaces from them.
     - Planned: all bench runs clock their display engine and router models
       from the forwarded clocks, and ``test=rate_switch`` switches both
       rates under traffic. The advance of the forwarded clocks is set after
       clock tree synthesis and goes into the abstract.
   * - S5
     - AHB writes in the reset window were acknowledged and lost.
     - medium
     - HREADYOUT stays high while ``hresetn`` is low. An access accepted
       after ``hresetn`` rises but before the internal reset ends is held
       with wait states and performed after it.
     - Planned: ``test=reset_hclk`` with a write in the first cycle after
       ``hresetn`` rises and another in the first cycle after the internal
       reset ends, both read back.
   * - S6
     - Clearing a FIFO pointer in reset could send a phantom packet.
     - high
     - The resetting side sends its flag first and clears its pointers only
       after the other side acknowledges that it stopped using them. Short
       resets are stretched until then.
     - Planned: ``test=reset_core``, ``test=reset_ls`` and ``test=reset_tp``
       with resets of one cycle at random phase. The router model fails on
       any packet that the display model did not send.

Open points
===========

The point below was found by reasoning after the table was settled and has no
failing run yet.

- The second packet of a two-packet burst at Gen4 is granted in cycle 17 only
  if the lane FIFO's read pointer has come back by then. Our estimate leaves
  about two cycles of margin (the specification, section Core pipeline and
  latency). The workload run's ``packet_cycles`` figure will show it.
