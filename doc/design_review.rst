==========================
Vryheid-DPIN design review
==========================

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. Each fault below was shown with a
failing case, and the plan was fixed. Findings R1 to R9 come from the review
of the plan, and S1 to S6 from a second review of the interfaces that those
fixes settled.

The last column names what covers each finding now: a run of the testbench
(``test=NAME``), one of our scripts, or a sign-off check. The runs are
described in the verification notes.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 29 29

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A return of 17 credits changes three bits of a Gray count at once. A
       core sample mid-change reads 31 and grants 17 credits against 5.
     - high
     - Binary counts, held stable while a handshake carries them to the
       core, compared as a signed difference.
     - ``test=credits`` (returns of 9, 17 and 31 at random tp cycles, router
       pool check). The planned assertion that the held counts stay stable
       is not written.
   * - R2
     - With ready in a pin flop, the lane output register must move before
       it knows whether its beat was taken, so a one-cycle drop of ready
       loses or repeats a beat.
     - high
     - Each lane's ready drives its output register enable directly.
     - ``test=lanes`` (random ready per lane at Gen4 and Gen3). Sign-off
       port budget on ``tl_lane*_ready``.
   * - R3
     - Five queues on one path each see 34 free credits and charge 85.
     - high
     - Credits are counted per credit path, and each queue names its path.
     - ``test=credits`` (five queues on one path with a 34-credit window).
   * - R4
     - A core reset forgets 34 credits held in the router and cuts the packet
       in flight. An ls reset during a queue read cuts a packet too.
     - high
     - Sent and returned credits are kept in tp_clk and the core
       re-baselines from them. A started packet is always finished or
       padded.
     - ``test=reset_core`` (reset swept over a packet in flight, credit
       probe) and ``test=reset_ls`` (resets during queue reads).
   * - R5
     - An hclk reset after one COMMIT makes the receivers capture reset
       values, and slot writes on consecutive cycles change data that a
       receiver is capturing.
     - high
     - Frozen committed copy, handshake cleared without a capture, copy sent
       again after a receiver's reset, writes held during a transfer.
     - ``test=reset_hclk`` and ``test=reset_ls`` (after one and after two
       COMMITs), ``test=registers`` (writes on the four cycles after a
       COMMIT, at low rate).
   * - R6
     - An ls or tp reset alone returns its mux to the low rate, and nothing
       selects the high rate again.
     - high
     - Mux and rate select are reset only by the domain's reset and
       ``hresetn`` together.
     - ``test=reset_ls``, ``test=reset_tp`` and ``test=reset_hclk`` (clock
       periods after each reset). ``tests/clock_mux`` (pulses at reset
       assertion and release).
   * - R7
     - A 16-entry lane FIFO fills during the second packet of a burst, so
       the throughput figure has almost nothing to measure, and full UHBR20
       allocation exceeds the tunnel's payload.
     - high
     - 32-entry lane FIFO, burst measurement from an empty FIFO, idle lane
       check, allocation rule and whole-packet drops with a count.
     - ``test=workload`` (``packet_cycles`` 17, idle lane check) and
       ``test=low_rate``.
   * - R8
     - A stacked pair of 128x64 macros is taller than the northwest quarter
       of the planned box.
     - medium
     - Columns run from the north edge below the notch's south face, with
       the read pipeline south of them. Channels are sized from synthesis.
     - ``scripts/fpcheck`` (each macro against its region and halo, in CI).
   * - R9
     - With all AHB inputs registered, either reads return stale data or
       every write takes a wait state.
     - medium
     - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite`` and ``ahb_hready`` feed
       the HREADYOUT and access-enable flops directly.
     - ``test=registers`` (write, read, write back to back under protocol
       assertions). Sign-off port budgets.
   * - S1
     - Control and data words with the same bits reach the queue as the
       same bytes.
     - high
     - A packet closes at a change of kind, and the PDF carries the kind.
     - ``test=workload`` (control words that repeat the data word before
       them).
   * - S2
     - SDPs of different streams cannot be told apart and can interleave.
     - high
     - A 16-word buffer per stream, whole SDPs written in turn, the stream
       in the descriptor.
     - ``test=workload`` (SDPs on every stream) and ``test=errors`` (long,
       cut and back-to-back SDPs, full SDP queue).
   * - S3
     - A tp reset restores credits still in use and cuts a packet that
       cannot be finished.
     - high
     - ``tp_rst_n`` also resets the transport layer's receiver and pool,
       and the lane FIFO is flushed.
     - ``test=reset_tp``.
   * - S4
     - The neighbours have no copy of the muxed clocks.
     - high
     - Forwarded clocks ``dp_ls_clk`` and ``tl_tp_clk``.
     - Every run clocks its neighbour models from them, and
       ``test=rate_switch`` switches both under traffic. The advance for
       the abstract is planned, after clock tree synthesis.
   * - S5
     - AHB writes in the reset window are acknowledged and lost.
     - medium
     - HREADYOUT high while ``hresetn`` is low, and a write in the window is
       held, then performed.
     - ``test=reset_hclk`` (writes in the first cycle after ``hresetn``
       rises and after the internal reset ends).
   * - S6
     - Clearing a FIFO pointer in reset can send a phantom packet.
     - high
     - The resetting side clears its pointers only after the other side has
       let go of them.
     - ``test=reset_core``, ``test=reset_ls`` and ``test=reset_tp`` (short
       resets at random phase).

The review's one open point, the margin for the second packet of a Gen4 burst,
is closed. The workload run measures 17 cycles between the two packets.
