=========================
Vryheid-DPIN verification
=========================

The testbench ``dpin_tb`` drives ``dpin`` at its ports only, as the display
engine, the transport layer and the AHB master would, and checks every packet
against a reference model. It was written from the Vryheid-DPIN specification
and the Vryheid-DPIN interface specification, not from the RTL. The gap count
of PACKET_GAP follows events that no port shows. The bench holds it to what
the ports allow, and the cases that need its exact cycles run in an own
simulation of the same bench built with probes (section PACKET_GAP).

The released cell ``dpin`` is built with three streams. The cell ``dpin4``
is built from the same RTL with four, and the define ``DPIN4`` selects it. The
bench cannot override the parameter, so the model package takes the same value
in ``NUM_STREAMS`` from that define, the bench instantiates the top of the
cell, and every stream count, array and loop of the bench is derived from it.
The register map keeps four STREAM_CFG and SDP_CFG entries (``MAX_STREAMS``),
and the model reads the entries of streams that are not built as 0.

Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``model/dpin_model_pkg.sv``
     - Reference model: register image, tunnel header and HEC, slot table
       with active and pending copy, word classification, packet close
       rules, an upper bound of each packer's word ring, SDP assembly and the
       rule-based SDP drops, a credit pool per credit path, and the gap
       count of PACKET_GAP with its running largest value and copies, also
       in closed form over given cycles
   * - ``tb/dpin_tb_pkg.sv``
     - Traffic knobs, the display source of each stream, the scoreboard and
       the environment that the bench modules share
   * - ``tb/dpin_dp_driver.sv``
     - Display engine: MTPs on the four display lanes from ``dp_ls_clk``,
       random valid drops and lane skew, ACT, error injection
   * - ``tb/dpin_router.sv``
     - Transport layer: random ready per lane from ``tl_tp_clk``, beat
       pairing, header checks, credit pool per path, credit returns at
       random and on the bench's request, and the idle tp cycles before
       each header
   * - ``tb/dpin_ahb_master.sv``
     - Pipelined AHB-Lite master with the protocol assertions
   * - ``tb/dpin_clock_monitor.sv``
     - Phase and period checks on ``dp_ls_clk`` and ``tl_tp_clk``
   * - ``tb/dpin_tb.sv``
     - Clocks, resets, the design and the twelve runs

The driver feeds each slot it generates to the model at the same time as it
queues the slot's words for the lanes, so the model sees exactly the symbol
stream on the ports. The model closes packets by the rules of the
specification, section Packets, and hands them to the scoreboard with the
HopID and credit path of the committed configuration. The scoreboard keeps
one queue of expected packets per flow (each stream queue, and the SDPs of
each stream). Packets of different flows may arrive in any order, and the
packets of one flow must arrive in order, whole and once. A COMMIT can land
between a packet's close and its grant, so a packet may carry the HopID of
the configuration committed at its close or of any configuration committed
since, and a flow never goes back to an older one. The router model routes a
HopID by the newest configuration that names it.

The packer drops a packet whose first word finds more than 3 beats waiting in
its word ring (the specification, section Stream packets). The ring is not
visible at the ports, so the model keeps an upper bound of it per stream. It
counts each slot as one ls cycle and takes one beat a cycle, never the partial
last beat of the open packet, and it gives a packet that closes after its last
full beat has left a cycle of its own. The ingress hands over at most one slot
a cycle, so the real ring never holds more. A packet whose first word meets a
bound above 3 may be dropped, and its queue may raise its overflow bit.

Inputs change on the falling edge of the forwarded clock of their interface,
and outputs are read there too. This keeps the bench free of delta races
against the clock muxes, and it models the neighbours that clock the lanes from
``dp_ls_clk`` and ``tl_tp_clk``. The AHB master works the same way on
``hclk``. The bus HREADY is the design's own HREADYOUT, as with a single slave.

Checks
======

Every run makes these checks all the time:

- every packet's header has a correct HEC, a known PDF, reserved bits at 0,
  a length of 4 to 256 bytes (64 for an SDP) and a HopID that the committed
  configuration owns,
- every packet has the number of beats its length gives, and the words after
  its payload are zero,
- header and payload equal the model's next packet of that flow (no loss,
  duplication or reordering per flow), and every expected packet arrives by
  the end of the run,
- a packet never arrives unless the router's pool for its credit path holds
  its beats, so charged minus returned never exceeds CREDIT_INIT,
- the two lanes never differ by more than three beats taken (a lane's output
  register and its 2-entry buffer), and beats are paired by index,
- ``tl_lane0_valid`` and ``tl_lane1_valid`` are low from the second tp edge
  of a tp reset,
- the AHB-Lite rules hold (HRESP always OKAY, HREADYOUT high in reset, wait
  states only in a data phase, no unknown HREADYOUT, HRESP or read data,
  master signals held in wait states), and a read takes exactly one wait
  state,
- no phase of ``dp_ls_clk`` or ``tl_tp_clk`` is shorter than 720 ps, and the
  period equals the selected rate outside a rate switch (1.6 ns or 3.2 ns,
  within 10 ps),
- ``ahb_irq`` stays low in every run but the error run, unless a packet met a
  full packer ring bound, and then IRQ_STATUS may hold only the overflow bits
  of those queues at the end of the run,
- at the end of most runs, PKT_COUNT equals the packets received per queue,
  DROP_COUNT equals the model's drops and ALIGN_ERRORS is 0. At three streams
  PKT_COUNT[3] and DROP_COUNT[3] must read 0. The counters are read through 16 snapshots, one
  started at each phase of hclk modulo 16 cycles, which is one whole period of
  hclk against core_clk and the UHBR20 ls_clk, so the held copies are taken at
  every phase of their crossing,
- PACKET_GAP lies in the range that the ports allow at each of those 16
  snapshots (section PACKET_GAP).

The grant to first beat bound of 7 core cycles is an assertion inside the
packetizer. The bench fails when it fires, because the simulator is built with
assertions on.

A packet is taken as queued with credits, for the idle lane check of the
workload run, when all of these hold at the ports:

- its last slot left every display lane at least 200 ns ago,
- it is not marked as one that a reset or a drop may lose,
- its credit path still has room for it when every packet of that path that
  has closed and not arrived is charged, and credits returned in the last
  100 ns are not counted.

When such a packet exists, both readies have been high for four tp cycles and
a lane is idle, the run fails.

Resets and drops
----------------

At a core, ls or tp reset every packet still expected is marked as losable,
and after a core reset so are the packets that close from the assertion until
600 ns after the release. A losable packet may be missing, and after a core reset it may
arrive with a correct header and a payload that is a prefix of the expected
one followed by zeros (padding). A packet that is not losable must arrive
exactly. An hclk reset marks nothing, and traffic must go on untouched.

In the error run the queues under test are marked losable while they
overflow. The packets found missing must then equal their DROP_COUNT. For queue 4, DROP_COUNT must equal the SDPs missing plus the SDPs
that the model drops by rule (too long, cut by a second SS).

Runs
====

Each run is one plusargs entry, ``+test=NAME``. ``+seed=N`` changes the random
choices (default 1), ``+watchdog_ns=T`` the watchdog (default 200 us of
simulated time), ``+period_ns=P`` sets the core_clk period and ``+trace``
prints every packet that the model closes and the router takes. The run prints
``BENCH PASS`` as its last line or raises ``$error`` with the number of
failures.

Source clocks are core_clk 1.0 ns, hclk 2.5 ns, ls_clk_uhbr20 and tp_clk_gen4
1.6 ns, ls_clk_uhbr10 and tp_clk_gen3 3.2 ns. The registers run toggles
scan_clk at 10 ns. scan_en is held at 0 in every run, and scan_mode is 0
except for a short shift inside the power-on reset of the registers run.

Every run starts with all four resets asserted together for 40 ns, selects
the rates, writes the configuration, commits it and sends an ACT. Unallocated
slots carry FILL until that ACT and random words (including SS, SE and control
codes, never MTPH) after it, which must all be dropped. The default slot table
gives slot i to stream i mod 3 and leaves every ninth slot out, four of them
with 0 and three with codes 4, 5 and 6 above NUM_STREAMS. Streams 1 and 2
have 21 slots each and stream 0 has 14. At four streams slot i goes to stream
i mod 4, the three codes are 5, 6 and 7, and every stream has 14 slots.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - What it does
     - Review findings
   * - workload
     - Gen4 and UHBR20. Sustained traffic on every stream (8 us) under
       the idle lane check, with an SDP on each stream about every other MTP
       and control words, half of which repeat the bits of the data word
       before them. The packets and SDPs that each stream delivered are then
       printed, and every stream must have delivered at least 10 of each.
       Then 20 bursts of two 256-byte packets on stream 0, each sent three
       times, with the snapshots placed 0, 3 and 6 hclk cycles after the
       enabling commit (section Throughput figure). A burst fails if it does
       not finish within 2 us, if it sends other than two packets or if the
       smallest of its three readings is not 17. Prints ``FIGURE
       packet_cycles N``, the largest of the smallest readings.
     - R7, S1, S2, S4
   * - low_rate
     - Gen3 and UHBR10. Sustained traffic (6 us), then 20 bursts on stream 1
       sent as in workload. The largest reading is printed but not limited,
       since the specification sets no target at Gen3.
     - R7
   * - rate_switch
     - Switches the ls mux, then the tp mux, to low and back, then both
       together, with traffic running through every switch. The load is cut
       to 35% while the ls side is faster than the tp side.
     - R6 (periods)
   * - reset_core
     - Two core resets at random times in traffic with slow credit returns
       and lane readies of 70% and 55%, so that the sent counts which the
       scheduler re-baselines from are built from lanes out of step. Two of
       0.6 ns at random phase, then nine resets swept in steps of two tp
       cycles after the header of a lone 256-byte packet leaves. Then one
       reset of 300 ns per stream, started when half of a lone 256-byte packet
       has been sent, so that the packet is cut while it is written into its
       queue and closes while the queue is not ready. The next packet of that
       stream starts after the loss window and must arrive. A SNAPSHOT is
       written in the first hclk cycle after each release. Then the PACKET_GAP
       core resets: one 240 cycles into a gap, one before the capture of a
       SNAPSHOT write, and eight swept from 6.5 to 13.5 ns after the hclk
       edge that takes such a write (section PACKET_GAP). A last core reset
       with nothing in flight must clear PKT_COUNT, and PKT_COUNT must then
       count every packet. Ends with the credit probe on every stream and SDP
       path.
     - R4, S6
   * - reset_ls
     - ls resets after one commit and after two (with a second slot table),
       one of 1.0 ns at random phase, and three more while the core reads
       queues. A SNAPSHOT is written in
       the first hclk cycle after each release. Traffic pauses from the reset
       until three MTPs after the release and then resumes on the committed
       table, which the first configuration after the reset must make active
       without an ACT. An ACT follows. After the second reset,
       stream 2, whose slots 30 to 43 follow each other, sends eight one-word
       packets of alternating kind in two slots with no valid drops. The
       packets of the second slot meet four waiting beats, at least one must
       be dropped, and DROP_COUNT[2] and IRQ bit 2 must show exactly the
       packets lost. Last, four ls resets of 10 ns, each started 0 to 3 ns
       after a SNAPSHOT write has completed, so that the reset meets the
       snapshot on its way. SNAPSHOT must read 0 again within 2000 polls.
     - R4, R5, R6, S6
   * - reset_tp
     - Stream paths 7, 6 and 5 and SDP paths 3, 2 and 1, so that the probes
       reach the paths that the reset values leave unused. Three tp resets in
       traffic, each starting after a header has left, and one of 1.0 ns at
       random phase.
       The router resets its receiver and pool with ``tp_rst_n`` and returns
       zero credits in the first cycle after the release. After them,
       PKT_COUNT may exceed the packets received by no more than the packets
       lost, since a flushed packet was counted at its grant. A last tp reset
       with nothing in flight must keep PKT_COUNT, which must then count every
       packet. Ends with the credit probe on every stream and SDP path.
     - R6, S3, S6
   * - reset_hclk
     - hclk resets in traffic after two commits and after one, with HopIDs
       and a slot table that differ from the reset values. Every release of
       hresetn falls 0.1 to 1.24 ns after an hclk edge, inside the AHB input
       budget. A write to CREDIT_INIT[7] and a read of ID sampled while
       hresetn is low must complete with no wait state and no effect (the
       read returns 0), and a write sampled at the first edge after the
       release must take two wait states and be performed. Registers
       must read their reset values except the rate selects, traffic must go on without loss, and
       an ACT after the reset must keep the committed table. The first reset
       falls after the core capture of a SNAPSHOT write and the second as its
       request leaves hclk, and PACKET_GAP must read 0 after each. Then eight
       hresetn pulses of 100 to 300 ns in traffic, released early (0.10 to
       0.20 ns) or late (1.24 ns) after an edge, place a write of a new HopID
       to STREAM_CFG[0], or a read of it with the write behind, at the first
       or the second edge after the release (the bus idle at the first). The
       access must take two or one wait states, the read must return the
       reset value, the write must read back, and after a COMMIT of the rest
       of the configuration stream 0 must send four packets on the new HopID.
       Then one more hresetn after a capture with the lanes idle but for one
       packet (section PACKET_GAP). Last, an alignment error and an SDP drop
       while hresetn is low, and an alignment error whose event is still on
       its way when hresetn falls: IRQ_STATUS must read 0 after each
       release.
     - R5, R6, S5
   * - credits
     - All four queues on credit path 0 with a 34-credit window, returns of
       9, 17 or 31 credits at random tp cycles, two starvations of 800 ns
       (without control words, whose short packets could rightly fill eight
       descriptors), the first of them stretched with the sources quiet and
       six snapshots 280 ns apart (section PACKET_GAP), the credit probe on
       path 0. Then eight holds of path 0 of six MTPs each with traffic at
       25%, in which stream 1 queues seven packets of 36 beats and starts a
       256-byte packet 0 to 175 ns after the release.
       No queue may overflow. Then the paths are restored and only the SDP
       paths starve while the streams must keep flowing. Last, 60 COMMITs
       move stream 1 round stream paths 1, 2 and 3 and the SDPs of stream 2
       round SDP paths 6, 7 and 5 while short packets flow, each COMMIT 0 to
       27.3 ns after a header reaches the router. Each moved path is then
       probed with its returns held and must take exactly its CREDIT_INIT.
     - R1, R3, S2
   * - slot_table
     - A new table waits in the pending copy for 1 us before its ACT, two
       ACTs in a row, one stream on every slot at 40% load (one credit path
       of 34 credits carries less than the tunnel), and back.
     - S1
   * - registers
     - A shift inside the power-on reset, where both forwarded clocks carry
       scan_clk (the specification, section Forwarded clocks). scan_mode is
       raised for four scan_clk periods while every reset is asserted, and
       ``dp_ls_clk`` and ``tl_tp_clk`` must equal scan_clk at 400 points
       (every 100 ps, 50 ps clear of its edges). The phase checks restart at
       each change of scan_mode, which may cut a short pulse at both pins.
       The resets are held for 40 ns more, because the reset synchronizers
       are bypassed in shift. Then reset values, read back of every field, unmapped addresses and the
       read-only ID. Write, read, write, read back to back on each
       STREAM_CFG (zero, one, zero and one wait states). Byte and halfword
       sizes. At low rate with traffic: a write just after COMMIT must take
       wait states and the transfer must carry the old table; then twice a
       COMMIT followed by writes on the next four hclk cycles, where the ACT
       must bring the committed table and not the later writes. Then the
       PACKET_GAP cases at Gen4 (section PACKET_GAP).
     - R5, R9
   * - lanes
     - Random ready on each lane independently (70% and 55% at Gen4, then
       50% and 80% at Gen3), lane skew up to 7 words, 10% valid drops.
     - R2
   * - errors
     - Directed queue capacity with the path of stream 0 held: eight
       one-word packets, then seven packets of 36 beats and a 256-byte
       packet, then the same eighth packet started 0 to 175 ns after the
       hold ends. None may overflow. Then overflow of queue 0 with its path
       held (DROP_COUNT, IRQ bit 0,
       ``ahb_irq``, write-one-to-clear), an SDP too long and an SDP cut by a
       second SS, SDPs that follow each other without a gap, a full SDP queue with the SDP
       paths held (IRQ bits 4 and 5), a
       spoilt MTP header on lane 2 (ALIGN_ERRORS up by exactly one) and lane
       1 stalled for 20 cycles (deskew overflow, at least one more), then
       traffic again. Last, with stream 0 on slots 1 to 63 and fixed lane
       leads of up to 7 words (0 1 6 5, 3 2 1 1, 0 0 0 7, 7 0 0 0), an MTPH on
       some lanes in slot 1, 32, 55, 57, 60, 62 or 63 of one MTP: every
       packet of the MTP after it must arrive, and ALIGN_ERRORS must rise by
       exactly one.
     - S2

The credit probe drains all traffic and takes the paths under test one at a
time. It waits until every credit is home, holds the returns of one stream's
path and sends three 256-byte packets on it. Exactly two (34 credits) must
arrive within 2 us. Fewer shows lost credits, and a third would fail the pool
check. The other paths keep their credits meanwhile, so a grant that is
checked against the credits of a wrong path shows as well. The held credits
are then released and the third packet must arrive. The SDP paths follow in
the same way. Each gets seven SDPs of 16 words (5 beats), and exactly six (30
of 34 credits) must arrive within 1.5 us.

PACKET_GAP
==========

PACKET_GAP reads the largest gap count of the snapshot
interval (Vryheid-DPIN interface specification, section PACKET_GAP). The count
follows the first beats written into the lane FIFO, and each interval ends at
a capture in the core. Neither shows at a port. The bench therefore holds each
reading to the range that the ports allow, and the cases that need the exact
cycles run in an own simulation of the same bench with probes (section Own
simulation). The bench that sign-off builds never refers to anything inside
the design.

Spans at the ports
------------------

The bench counts core cycles on its own core_clk and places each event that
PACKET_GAP depends on in a span of cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Span
   * - End of a core reset
     - The second core_clk edge after ``core_rst_n`` rises (interface
       specification, section Resets)
   * - First beat of a packet whose header the router takes after at least
       one tp cycle with both lanes idle
     - 4 or 5 cycles before the cycle in which the router takes the header
       at Gen4, 8 to 12 at Gen3
   * - First beat of a packet behind other beats, or of any packet within
       1 us of a rate change
     - After the first beat before it, and at least 4 cycles (8 at Gen3)
       before its header
   * - Capture of a SNAPSHOT write that starts a snapshot
     - 7 to 9 cycles after the hclk edge that takes the write
   * - Capture of a snapshot that a core reset met
     - After the end of the reset, and before the read that sees SNAPSHOT
       at 0

Behind idle lanes the lane FIFO is empty, so a first beat reaches the lanes
after the pointer synchronizer alone. The SNAPSHOT request leaves hclk on the
second edge after the write and crosses two core_clk flops. A tp_clk edge can
fall on a core_clk edge at Gen3, which widens that span by a cycle. Around a
rate change the lanes can stand idle with beats in the FIFO, which is why such
headers get the wide span. A SNAPSHOT written again before the bench has read
SNAPSHOT at 0 may have started another snapshot, so the last capture is then
only known to lie up to that write's capture, and the bench does not hold the
reading of such an interval to a range. The own simulation checks every span
against the probes in each of its runs.

The reference model gives the rule of the interface specification in closed
form as well (``dpin_gap_model::interval_largest``). For a reading the bench
places every first beat and both captures at each cycle of their spans, keeps
the placements that leave the events in order, and takes the smallest and the
largest result as the allowed range. Where a stretch of 255 cycles without a
first beat lies inside the interval in every placement, the range is 255. The
check fails when a span is missing or when it would need more than 65,536
placements, so it is never skipped.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Case at the ports
     - Run
     - Held to
   * - Idle link, second of two snapshots 300 ns apart
     - registers
     - 255
   * - Each of the 16 snapshots of the final counter check
     - all but credits
     - The range
   * - Three packets of stream 0 with the credits of one packet on path 0,
       which the router returns when the bench asks, so that their first
       beats are about 80 and 50 cycles apart, each into an empty lane
       FIFO. One snapshot follows the first header and one the third
     - registers
     - The range, inside the span of the first gap and outside the span of
       the last
   * - The closing snapshot of that case, with SNAPSHOT and PACKET_GAP read
       in turn until SNAPSHOT reads 0
     - registers
     - Each read gives the old or the new copy, the read right behind the
       SNAPSHOT read that gave 0 gives the new one, and the two differ
   * - Credit stall of every queue with the sources quiet, six snapshots
       280 ns apart
     - credits
     - 255 once the capture lies 255 or more cycles after the last first
       beat. At least three whole intervals after the first 255 cycles, and
       a capture 1,000 or more cycles into the stall
   * - Lone packet, a core reset once 240 cycles have passed since its first
       beat, then a packet on each of streams 1 and 2
     - reset_core
     - The range from the end of the reset, which must not hold 240
   * - Core reset 2.5 ns after the hclk edge that takes a SNAPSHOT write, so
       before the capture
     - reset_core
     - The count from the end of the reset, 0 up to the cycle of the read
       that sees SNAPSHOT at 0
   * - Core resets 6.5 to 13.5 ns after that edge in steps of 1 ns
     - reset_core
     - The range of the interval that the capture closed, or the count from
       the end of the reset, and both in the sweep
   * - Core reset with nothing in flight, SNAPSHOT in the first hclk cycle
       after the release
     - reset_core
     - The count from the end of the reset
   * - hresetn 9.5 ns after the hclk edge that takes a SNAPSHOT write, with
       one packet ahead and idle lanes
     - reset_hclk
     - 0 after the reset, then the range of the interval from that capture,
       which must not overlap the range from the capture before
   * - hresetn in traffic 9.5 ns after that edge and 5.2 ns after it, as the
       request rises
     - reset_hclk
     - 0 after the reset

A capture comes at most 9 cycles after the edge that takes the write, and so
at most 9 ns after it, so a reset 9.5 ns after that edge falls after the
capture. The core resets of the sweep are asserted for 10 ns, and SNAPSHOT is
polled at once, so that the read that sees it at 0 follows a capture that was
sent again closely.

Throughput figure
-----------------

A single snapshot cannot give the spacing of an isolated burst, because the
idle time before it counts too. The bench places the interval between two
captures on the burst instead.

- Each burst is k = 2 packets of 256 bytes on one stream, queued while the
  scheduler is off, after more than 255 idle cycles, so that the gap count is
  saturated and the lane FIFO is empty. CREDIT_INIT of the stream's path is
  set to the burst's 34 beats.
- A COMMIT lets the burst go. From 0, 3 or 6 hclk cycles after it the bench
  writes SNAPSHOT on twelve hclk cycles in a row. The transfer holds
  the first write with wait states until the scheduler is enabled, the
  writes that meet the first snapshot are ignored, and the first write after
  its end starts the second, which the last writes still meet.
- PACKET_GAP is read once SNAPSHOT reads 0.

The two captures lie R = 18 to 20 core cycles apart (own simulation, workload
and low_rate of both cells). If the first capture falls after the first first
beat and the second within one spacing g after the second first beat, the
interval reads exactly g. A first capture before the burst reads the
saturated count, and a later interval reads the open count after the second
first beat, which is larger, so a misplaced reading is only ever too high.
The burst is sent once for each delay, the smallest of the three readings is
its value, and ``packet_cycles`` is the largest of the 20. This holds when R
is at most k x g, here 34 at Gen4, and the first capture follows the first
first beat by 12 to 15 cycles at every delay.

Earlier versions of the bench showed, with the probes, why the method takes
this form. Polling SNAPSHOT between the two writes gave R = 27 or 28. Since
the transfer holds the first write, the first capture cannot come earlier than
12 cycles after the first first beat, so the interval then ended 21 or 22
cycles after the second first beat and read that. Bursts of three did not
help, because at Gen4 the third packet waits for room for a whole packet in
the lane FIFO and follows the second by 25 or 26 cycles. A credit return in
place of the COMMIT moved the first beat by up to 13 cycles with the phase of
the credit handshake, and a sweep of nine delays then missed the spacing in
one burst of 20.

At Gen3 the spacing changes from burst to burst with the grant's phase
against tp_clk (19 to 22 cycles in the own simulation), so the smallest
reading of a sweep can come from another burst than the largest spacing. The
low_rate run prints the largest reading over all its bursts, which is an
upper bound of the largest spacing and equals it when every burst is placed,
as in the own simulation, and the smallest reading of a sweep next to it.
No target limits the figure at Gen3.

Own simulation
--------------

The bench built with ``+define+GAP_PROBES`` reads these signals inside the
design. No line that reads one is compiled without the define, so sign-off's
design check and its netlist runs never see them.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Signal
     - Use
   * - ``u_packetizer.lf_wr_valid`` and ``lf_wr_first``
     - First beats, for the exact model
   * - ``u_regs.u_core_counters.capture``
     - Capture cycles, for the exact model and to place stimulus against
       them
   * - ``u_regs.core_snapshot_req``
     - Places an hresetn as a SNAPSHOT request rises
   * - ``u_regs.core_snapshot_done`` and ``u_regs.ls_snapshot_done``
     - The hclk edges at which the core and ls answer, to confirm where a
       read or a reset fell

In every core cycle the exact model takes whether the cycle is in reset,
whether a first beat was written and whether the core captured. It keeps the
gap count and its running largest value and takes the held copy at each
capture. A SNAPSHOT write opens a request. When SNAPSHOT reads 0 again, the
readable copy takes the held value if a capture answered the request, and
``hresetn`` clears the readable copy. With the probes the bench also

- compares every PACKET_GAP read after a snapshot with the exact model, in
  every case at the ports as well,
- checks at every capture that the closed form gives the model's held value,
- checks at the end of the run that every span at the ports held its probed
  first beat or capture,
- checks that each burst interval that the probes show placed on the burst
  reads the burst's largest spacing,
- runs the placed cases below.

``make gap-sim`` builds this bench on the RTL of each cell and runs registers, reset_core, reset_hclk,
credits, workload and low_rate in the four-state simulator. A run passes when
the simulator exits 0, the bench printed ``BENCH PASS`` and no line reports a
failure, and the target fails for a missing log or exit status.
``make gap-sim-bad`` runs the same on a copy of the RTL whose held
copy also takes the capture cycle's own count, so that the interval that a
capture closes takes in that cycle. The target passes only when the runs fail
and the registers run of each cell reports a placed snapshot that reads one
more than the model.

Placing gaps and captures
~~~~~~~~~~~~~~~~~~~~~~~~~

The gaps are made on stream 0 at Gen4 with CREDIT_INIT[0] at 102, so that
four 256-byte packets fit in the credits. The packets are queued while the
scheduler is off, and a commit lets them go. The first two leave back to back
from an empty lane FIFO. From the second first beat the bench holds both lane
readies low for a number of tp cycles, which holds the third packet back
until the lane FIFO has room again. Each tp cycle of the hold adds 1.6 core
cycles to the gap, and the bench takes the rest of the gap from the trial
before.

A SNAPSHOT is posted on the hclk edge whose capture is predicted nearest to
the wanted cycle. The bench learns the lag from that edge to the capture for
each of the two phases of hclk against core_clk, which alternate and lie 2
and 3 core cycles apart. A first beat that the enabling commit lets go keeps
the same phases, so it lies 0, 2 or 3 cycles from any capture modulo 5. For
the gap of 256 the readies are therefore also held low from the start, one
more packet leads, and the gap starts at a first beat that follows tp_clk.

Each placement is tried again until it is hit, up to 16 trials for the three
placements of the gap of about 100, 10 for the gap of 256 and 6 for the gap
of 1,000. The run fails at the limit. Every trial checks every reading
against the model, so a trial that misses its placement still tests.

The placed resets follow the probes too. In reset_core a core reset falls as
the request rises, and six more 0.4 to 4.4 ns after a capture in steps of
0.8 ns, where both outcomes must occur. In reset_hclk the traffic resets fall
0.5 ns after a capture and as the request rises, and hclk must not have
copied the captured value before either.

Cases
-----

The readings at the ports are those of the sign-off bench check of each
cell's ECO configuration (``build/signoff/h12_dpin`` and
``build/signoff/h12_dpin4``). A range in parentheses is the one the ports
allowed.

.. list-table:: Cases at the ports
   :header-rows: 1
   :widths: 40 12 24 24

   * - Case
     - Run
     - ``dpin``
     - ``dpin4``
   * - Idle link, second of two snapshots 300 ns apart
     - registers
     - 255
     - 255
   * - Gaps of about 80 and 50 cycles between three first beats,
       snapshots after the first and the third header. The spans of both
       gaps, the reading and its range
     - registers
     - gaps 76 to 78 and 50 to 52, reading 77 (76 to 78)
     - gaps 81 to 83 and 50 to 52, reading 81 (81 to 83)
   * - PACKET_GAP read in turn with SNAPSHOT through that closing
       snapshot, the last read right behind the SNAPSHOT read that gave 0
     - registers
     - 2 reads, 255 then 77
     - 2 reads, 255 then 81
   * - Credit stall of every queue, snapshots 280 ns apart
     - credits
     - captures 661 to 2,091 cycles into the stall, each 255, 5 whole
       intervals after the first 255 cycles
     - captures 342 to 1,772 cycles into the stall, each 255, 4 whole
       intervals after the first 255 cycles
   * - Core reset 240 to 241 cycles after the first beat of a lone
       packet, then a packet on streams 1 and 2
     - reset_core
     - next first beat 102 to 103 cycles after the reset, reading 102
       (101 to 102)
     - next first beat 143 to 144 cycles after the reset, reading 142
       (142 to 143)
   * - Core reset 2.5 ns after the hclk edge that takes a SNAPSHOT write
     - reset_core
     - 9 (0 to 23)
     - 9 (0 to 23)
   * - Core resets 6.5 to 13.5 ns after that edge, in steps of 1 ns
     - reset_core
     - sent again at 6.5 and 8.5 ns, 8 and 8. Captured value at the 6
       others, 255
     - sent again at 6.5 and 8.5 ns, 8 and 8. Captured value at the 6
       others, 255
   * - Core reset with nothing in flight, SNAPSHOT in the first hclk
       cycle after the release
     - reset_core
     - 8 (0 to 9)
     - 8 (0 to 9)
   * - hresetn 9.5 ns after the hclk edge that takes a SNAPSHOT write,
       one packet ahead, then a snapshot
     - reset_hclk
     - 0, then 78 (76 to 79)
     - 0, then 75 (74 to 77)
   * - hresetn in traffic 9.5 ns and 5.2 ns after that edge, then a
       snapshot
     - reset_hclk
     - 0, then 77, and 0, then 84
     - 0, then 75, and 0, then 82
   * - Bursts of workload, three sends each
     - workload
     - 60 sends, each 17, packet_cycles 17
     - 60 sends, each 17, packet_cycles 17
   * - Bursts of low_rate, three sends each
     - low_rate
     - 60 sends, readings 19 to 22, smallest of each sweep 19 to 22
     - 60 sends, readings 19 to 22, smallest of each sweep 19 to 22
   * - Each of the 16 snapshots of the final counter check
     - all but credits
     - within the range in every run
     - within the range in every run

The readings of the own simulation are those of ``make gap-sim``
(``build/checks/gap_sim``). Each also equals the exact model.

.. list-table:: Cases of the own simulation
   :header-rows: 1
   :widths: 40 12 24 24

   * - Case
     - Run
     - ``dpin``
     - ``dpin4``
   * - Gap after a gap of 17, its last first beat one cycle before the
       capture cycle, then the next interval
     - registers
     - gap 101: 101, then 45
     - gap 99: 99, then 45
   * - The same, last first beat in the capture cycle
     - registers
     - gap 98: 97, then 98
     - gap 102: 101, then 102
   * - The same, last first beat one cycle after the capture cycle
     - registers
     - gap 101: 99, then 101
     - gap 101: 99, then 101
   * - PACKET_GAP read back to back through those snapshots, the read
       sampled in the first hclk cycle after the snapshot completed
     - registers
     - 5 reads, each the new value
     - 4 reads, each the new value
   * - Several gaps in one interval, the largest not the last
     - registers
     - gaps 70 and 27, 34 open: 70
     - gaps 69 and 28, 32 open: 69
   * - Gap of 256 whose last first beat falls in the capture cycle
     - registers
     - 255, then 255
     - 255, then 255
   * - Gap of 1,000 with captures in its cycles 100, 370, 640 and 910 and 20
       cycles after its end
     - registers
     - 99, 255, 255, 255, 255
     - 99, 255, 255, 255, 255
   * - Core reset 240 cycles into a gap, then a packet on streams 1 and 2
     - reset_core
     - count 101 at the next first beat, then a gap of 17: 101
     - count 139 at the next first beat, then a gap of 17: 139
   * - Core reset as a SNAPSHOT request rises, before its capture
     - reset_core
     - sent again: 7
     - sent again: 9
   * - Core resets 0.4 to 4.4 ns after a capture, in steps of 0.8 ns
     - reset_core
     - sent again at 0.4, 1.2 and 2.8 ns: 7, 8 and 7. Captured value copied
       at 2.0, 3.6 and 4.4 ns: 255
     - sent again at 0.4 and 2.0 ns: 7 and 8. Captured value copied at 1.2,
       2.8, 3.6 and 4.4 ns: 255
   * - hresetn in traffic 0.5 ns after a capture, then a snapshot
     - reset_hclk
     - 0, then 94
     - 0, then 79
   * - hresetn in traffic as a SNAPSHOT request rises, then a snapshot
     - reset_hclk
     - 0, then 109
     - 0, then 100
   * - Bursts of workload, three sends each, with the spacing and the
       captures taken from the probes
     - workload
     - 60 sends, spacing 17, R 18 or 20, first capture 12 to 15 cycles after
       the first first beat: each reading 17
     - the same
   * - Bursts of low_rate, taken the same way
     - low_rate
     - 60 sends, spacing 19 to 22, R 18 or 20: each reading its spacing
     - 60 sends, spacing 19 to 22, R 18 or 20: each reading its spacing
   * - Spans at the ports against the probes, the first beats after idle
       lanes and the snapshots that the ports place
     - all six
     - 857 first beats and 166 of 305 snapshots, none outside
     - 880 first beats and 161 of 300 snapshots, none outside

Results
=======

Release 1.5
-----------

The bench ran in sign-off's checks of each cell in run 033 (``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit 8a61d18, both cells side
by side at ``-j 8``). Every check passed in both cells.

.. list-table:: Sign-off checks of release 1.5
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - ``dpin``
     - ``dpin4``
   * - bench
     - 12 of 12 runs pass in 11.6 s of simulation against the 40 s allowed.
       ``packet_cycles`` 17
     - 12 of 12 runs pass in 14.1 s. ``packet_cycles`` 17
   * - coverage
     - lines 99.2% (1,396 of 1,407), branches 98.6% (493 of 500)
     - lines 99.2% (1,397 of 1,408), branches 98.6% (493 of 500)
   * - mutants
     - 30 of 30 over all modules (1 more proved equivalent, 1 set aside),
       18 of 20 in control logic (2 more proved equivalent). Survivors 91
       and 95
     - 29 of 30 over all modules (1 more proved equivalent, 1 set aside),
       17 of 20 in control logic (1 more proved equivalent). Survivors 17,
       91, 94 and 107
   * - gatesim
     - 24 of 24
     - 24 of 24

The new reset_hclk cases fail on the RTL of release 1.4 in both cells, in
every one of their eight pulses (no wait state, the write lost, a read
giving 0, stream 0 on HopID 8), and pass on release 1.5. The survivors are
those of release 1.4 below, but for ``dpin4``'s 95, which did not survive
this draw. ``make gap-sim`` passed all six runs in both cells. Run 032, on
the same RTL and bench, gave the same results but for the simulation times
(19.3 and 22.8 s) and one control mutant of ``dpin`` set aside there.

Release 1.4
-----------

The bench ran in sign-off's checks of each cell in run 031 (``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit 78a2582, both cells side
by side at ``-j 8``). Every check passed in both cells.

.. list-table:: Sign-off checks of release 1.4
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - ``dpin``
     - ``dpin4``
   * - bench
     - 12 of 12 runs pass in 30.9 s of simulation against the 40 s allowed.
       ``packet_cycles`` 17
     - 12 of 12 runs pass in 28.9 s. ``packet_cycles`` 17
   * - coverage
     - lines 99.2% (1,396 of 1,407), branches 98.6% (491 of 498)
     - lines 99.2% (1,397 of 1,408), branches 98.6% (491 of 498)
   * - mutants
     - 30 of 30 over all modules (1 more proved equivalent, 1 set aside),
       18 of 20 in control logic (2 more proved equivalent). Survivors 91
       and 95
     - 29 of 30 over all modules (1 more proved equivalent, 1 set aside),
       16 of 20 in control logic. Survivors 17, 91, 94, 95 and 107
   * - gatesim
     - 24 of 24
     - 24 of 24

Mutants 91 (both cells) and 17 (``dpin4``) survive as before (section
Mutants, section Coverage and mutants). ``dpin``'s 95 and ``dpin4``'s 94 hold
the deskew FIFOs' flush off on a disable or an overflow. After an overflow
the search discards heads until it meets an MTPH, so the packets at the
ports are the same unless a leading lane holds the next MTPH when the
overflow comes, which no run places. ``dpin4``'s 95 (a queue's discard of an
open packet on a clear held off, on a line that coverage finds unreached in
both cells) and 107 (the scheduler's credit update made
while it is not running) are new draws of the changed RTL. None of the three
has a better test yet, and they stay listed. The simulation times depend on
the load of the machine. ``make gap-sim`` passed all six runs in both cells.

Release 1.3
-----------

The patched bench ran on the patched RTL in sign-off's checks of each cell's
ECO configuration, one cell after the other on a machine shared with layout
runs: ``signoff run signoff/dpin_eco.toml --only
lock,design,bench,coverage,mutants,gatesim --out build/signoff/h12_dpin -j 4``
and the same for ``dpin4`` in ``build/signoff/h12_dpin4``. Every check passed
in both cells. The simulation times depend on the load of the machine, which
was lower during the ``dpin`` run.

.. list-table:: Sign-off checks of release 1.3
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - ``dpin``
     - ``dpin4``
   * - design
     - 14 of 14 items, no place where the bench reaches inside the design
     - the same
   * - bench
     - 12 of 12 runs pass in 10.6 s of simulation against the 40 s allowed,
       the longest reset_core at 2.1 s. ``packet_cycles`` 17
     - 12 of 12 runs pass in 18.6 s, the longest reset_core at 3.7 s.
       ``packet_cycles`` 17
   * - coverage
     - lines 99.2% (1,393 of 1,404), branches 98.6% (493 of 500)
     - lines 99.2% (1,394 of 1,405), branches 98.6% (493 of 500)
   * - mutants
     - 30 of 30 over all modules (1 more proved equivalent, 1 set aside),
       18 of 20 in control logic (2 more proved equivalent). Survivors 91
       and 111
     - 29 of 30 over all modules (1 more proved equivalent, 1 set aside),
       18 of 20 in control logic (1 more proved equivalent). Survivors 17,
       91 and 106
   * - gatesim
     - 24 of 24, every run from three random starts and from all ones on
       the synthesis and the final netlist
     - the same

Mutants 91 and 111 of the three-stream draw survive as in release 1.2, and
no test at the ports can catch them (section Mutants). Mutants 17, 91 and
106 of the four-stream draw survive as on the layouts of release 1.2, for the
reasons of section Coverage and mutants, and the proof again did not decide
106, which is equivalent. No mutant in the PACKET_GAP logic survived in
either cell. The seven branches that coverage leaves are those of release
1.2, and every line and branch of the PACKET_GAP logic is reached.

``make gap-sim`` passed all six runs in both cells, and ``make gap-sim-bad``
failed as it must, first with ``PACKET_GAP is 47 after a placed snapshot,
expected 46`` at three streams and ``PACKET_GAP is 46 after a placed
snapshot, expected 45`` at four. With the bad copy, registers, reset_core,
reset_hclk and workload fail in both cells, while credits and low_rate pass.

Release 1.2
-----------

The runs below were made on the RTL at three streams in the sign-off bench
check (``signoff run signoff/dpin.toml --only design,bench --out
build/signoff/mut_bench``), which builds the bench with the sign-off
simulator's timing support and the ASAP7 cell models. Concurrent assertions are
on in that build. The check took 130 s on a machine shared with layout runs, of
which the bench build is most, and reports 17.7 s of simulation for the twelve
runs (13.5 s in the first run of the same check, before the shift, snapshot
phase, uneven lane and reset steps were added). The wall time of each run is in
the table. All twelve also pass with seeds 2 to 5 and random initial values in
a separate build with the sign-off simulator's options, and with seeds 1 to 3
in the four-state simulator of the team.

.. list-table:: Runs on the RTL at three streams (seed 1, sign-off bench check)
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - workload
     - pass, ``FIGURE packet_cycles 17``
     - 1.8 s
   * - low_rate
     - pass
     - 1.4 s
   * - rate_switch
     - pass
     - 1.0 s
   * - reset_core
     - pass
     - 3.2 s
   * - reset_ls
     - pass, 4 of the 8 directed packets dropped by the packer
     - 1.2 s
   * - reset_tp
     - pass
     - 1.7 s
   * - reset_hclk
     - pass
     - 0.6 s
   * - credits
     - pass
     - 2.5 s
   * - slot_table
     - pass
     - 0.9 s
   * - registers
     - pass, 0 of 400 points off scan_clk on either forwarded clock
     - 0.9 s
   * - lanes
     - pass
     - 1.0 s
   * - errors
     - pass
     - 2.0 s

The low_rate bursts had a largest PACKET_GAP of 22 core cycles at Gen3.

Together the runs reach 99.2% of the RTL's lines (1,392 of 1,403) and 98.6% of
its branches (492 of 499) in the sign-off coverage check
(``build/signoff/mut_2``), as before the new steps. Of the seven
branches left, three are reset paths (a reset link that sees its peer in
reset, a queue that discards after a reset, an SDP writer abort), two are a
queue start that waits behind a packet still streaming, one is a lane FIFO
pop that is neither a first beat nor inside a packet, and one is an SDP
holding payload when alignment is lost. The last shows that no run loses
alignment while an SDP is open, so that SDP drop rule of the specification
(section Secondary data packets) is not checked.

Mutants
-------

The sign-off mutant check (``signoff run signoff/dpin.toml --only
coverage,mutants``) uses the default draw. On the first run the bench caught
25 of the 30 mutants over all modules, one short of the bar of 26, and 14 of
the 20 in control logic. Three tests were added for survivors and the second
run passed both bars.

After the forwarded clocks were moved behind the scan muxes, a fresh check
with ``-j 4`` (``build/signoff/mut_1``) left seven survivors: 15 and 25 over
all modules, 90, 91, 104, 106 and 111 in control logic. Mutant 31 of the
earlier draw, a rank bit of the SDP assembler of stream 1, is no longer drawn,
and 31 is now an inverted admission check in a packer, which the bench
catches. A copy of the RTL outside the repository with either reading of the
old one (bit 1 of the lane rank or of the word rank at lane 1 held at 1, in
the assembler of stream 1 only) fails workload, errors and credits on the SDP
payload of HopID 17. Five tests were added, and the next check
(``build/signoff/mut_2``) caught all but 91 and 111. It took 782 s for mutants
and 258 s for coverage, which overlap.

.. list-table:: Mutant check
   :header-rows: 1

   * - Draw
     - First run
     - Second run
     - ``mut_1``
     - ``mut_2``
     - Bar
   * - All modules
     - 25 of 30
     - 27 of 30
     - 28 of 30
     - 30 of 30
     - 26
   * - Control logic
     - 14 of 20
     - 15 of 20
     - 15 of 20
     - 18 of 20
     - 14

.. list-table:: Survivors of the first run that the new tests catch
   :header-rows: 1

   * - Mutant
     - Why it survived
     - Test that now catches it
   * - 1, bit 9 of the returned count of credit path 7 inverted
     - No run used credit path 7
     - reset_tp, whose streams and SDPs use paths 7 to 5 and 3 to 1 under
       the credit probe
   * - 10, the credit check of queue 1 also passes on the credits of path 0
     - The probe held all stream paths at once, so path 0 was empty too
     - The credit probe, which now holds one path at a time (reset_tp)
   * - 97, the first configuration after an ls reset does not load the
       active slot table
     - Traffic resumed only after an ACT
     - reset_ls, where traffic resumes before the ACT

.. list-table:: Survivors of ``mut_1`` that the new tests catch
   :header-rows: 1

   * - Mutant
     - Why it survived
     - Test that now catches it
   * - 15, output of ``u_ls_counters.held[70]`` inverted, bit 6 of the held
       DROP_COUNT[2]
     - The held copy has no reset and keeps its value through a hold path
       fed from the flop's output, so the mutant bit toggles on every ls
       edge after a capture. hclk takes the copy a fixed number of hclk
       edges after the capture, which spans three or four UHBR20 edges by
       the phase of the request against ls_clk. An odd count cancels the
       inversion. Each run read DROP_COUNT through one snapshot, and in every
       run that snapshot fell on an odd count. A build of the mutated
       netlist with a print at the capture and at the hclk sample showed the
       burst snapshots of the workload run reading 64 and 0 in turn, and its
       last snapshot reading 0.
     - The 16-phase snapshot of the final counter check. reset_hclk fails
       first in the check's order, with ``DROP_COUNT[2] is 64, expected 0,
       snapshot at hclk phase 2``
   * - 25, ``scan_mode`` stuck at 0 at the inverter of ``u_tp_scan_mux``
     - Every run held ``scan_mode`` at 0
     - registers, shift inside the power-on reset. The tl_tp_clk monitor
       fails first on a phase of 0.23 ns, where the tp mux clock and
       scan_clk are ORed, then 116 of 400 points are off scan_clk
   * - 90, ``~lane0_lead[2]`` inverted in ``lane0_ahead`` of the lane
       distributor
     - With lane 0 ahead, a beat that lane 1 completes alone is not counted,
       and with lane 1 ahead the count follows the wrong lane, so sent[p]
       falls behind whenever the lanes are out of step. sent[p] is used
       only to re-baseline, and the runs with resets kept both readies high
     - reset_core, whose first core resets come with readies of 70% and
       55%. The credit probe at its end gets a third 256-byte packet on path
       0 (``arrived with 0 credits free``)
   * - 104, the abort of a partly written packet lost in the packer of
       stream 2 (``packet_written`` stuck at 0 in ``wr_abort``)
     - Without the abort the queue still holds the cut packet open when the
       write side clears, which sets its discard flag. If the packet's commit
       also falls while the queue is not ready, nothing clears the flag, and
       the next packet of the stream is thrown away whole. The resets in
       traffic were short, so the cut packets committed after the queue was
       back, and the packets behind them closed inside the 600 ns loss window
     - reset_core, 300 ns reset per stream in the middle of a 256-byte
       packet (``never arrived`` for the next packet of queue 2)
   * - 106, the abort of the ls snapshot sender lost (``req & ~ack_sync``
       stuck at 0)
     - The request is withdrawn only when the ls counters' receiver loses
       its armed flag in reset before it captures. No run reset the ls
       domain while a snapshot was on its way, since SNAPSHOT was written
       after the release. Without the abort the request stays high through
       the reset, the receiver never arms again and SNAPSHOT stays 1
     - reset_ls, ls resets started 0 to 3 ns after a SNAPSHOT write
       (``snapshot that met an ls reset still in progress after 2000 polls``,
       at the first of them)

Mutants 91 and 111 remain. No test at the ports was found that can see them:

- 91, ``tp_rst`` stuck at 0 where it sets ``restarted`` in the credit sync.
  The restart flag of the first update after a tp reset is then 0. The
  scheduler stops granting anyway, because every tp reset raises the lane
  FIFO's in-reset flag on the first tp edge and so drops ``lf_ready`` in the
  core. It grants again only on the second credit update after ``lf_ready``
  has risen. That update was captured after the tp side had left reset and
  its counts were cleared, so it carries the same counts with or without the
  flag. The mutant can only let the grants resume one update earlier, which
  the specification does not bound. The flag would matter only if an update
  captured before or during the tp reset could reach the re-baselining, and
  the second-update rule already excludes that.
- 111, ``peer_count_next == 2'd3`` inverted in ``finishing`` of the write
  side reset link of queue 2. The write side then clears and acknowledges in
  the first cycle after it sees the read side's in-reset flag, instead of
  after three cycles. On the write side of a queue ``finished`` is always 1,
  ``grace`` and ``finishing`` are not used, and the port is not ready
  through all of it. The read pointer that the three cycles let settle is
  loaded only while the port is ready, and it is cleared at the same time.
  What remains is that the write side is ready about three ls cycles earlier
  after a core reset. A packet offered in those cycles is dropped without a
  count in the design and kept by the mutant. Both are allowed around a
  core reset (the specification, section Stream packets), and telling them
  apart would take the packer's latency from the lanes to the queue port,
  which the specification does not give.

Both were run in reset_core, reset_tp, reset_ls and errors with the new tests
and passed, as the analysis expects.

The credits run found one design fault at four streams. With credit path 0 held and every
stream running, queue 2 held seven packets of 18 beats in all (7 of its 8
descriptors) when a one-word control packet began, and the queue dropped it
with its overflow bit set, although the specification (section Stream
packets) leaves room for it. With random starvations alone the same drop had
shown with seeds 6, 8 and 11 of 12. The queue then kept a beat and a
descriptor of margin even with no packet open. It now keeps that margin only
for a packet still open, and the credits run passes with seeds 1 to 12. A
later drop with seed 6 came from nine short packets in one starvation, which
the specification allows, so the starvations now run without control words. The
directed capacity steps of the errors run, where stream 0 alone sends its
eight packets in consecutive slots, had not shown the fault.
At three streams the credits run passed with seeds 1 to 12 in the sign-off
simulator, on the bench as it was before the shift, snapshot phase, uneven
lane and reset steps were added. The present bench has been run with seeds
1 to 5 (section Results).

At four streams, ``+test=reset_ls +seed=4`` had queue 2 drop two packets at
7.45 us (IRQ_STATUS 0x4) while the queue held six short packets and had room.
The run was repeated on a copy of the RTL with four streams and the bench as it
was then, outside the repository, and the packer of stream 2 was traced there. One slot brought the 16th
and 17th words of a data packet, a one-word control packet and the first word
of a data packet. That started three beats on top of the fourth beat of the
open packet, which the packer had held because a packet's partial last beat is
not taken while the packet is open. The next slot, one ls cycle later, brought
a control word and a data word, and their packets met four waiting beats and
were dropped whole and counted. This is the packer's admission limit, which
the specification (section Stream packets) now states. The design follows it,
and the fault lay in the bench, whose model and interrupt watch did not know
the limit. The model now bounds the ring as described above, and the reset_ls
run repeats the case on purpose. At three streams the random case shows in the
four-state simulator with seed 1 at 5.7 us, where the bound marks the packet
and the run passes. reset_ls passed with seeds 1 to 40 in the sign-off
simulator, and the directed slots dropped exactly four of their eight packets
with every one of these seeds. That sweep, too, was made on the bench before
the last steps were added.

Checks seen to fail
-------------------

Each check of the list below was run once against a deliberately wrong input
and failed as it should. The first seven faults were made in a copy of the
bench outside the repository, and the last four of them were run in the
four-state simulator at three streams. The scan mux fault was made in a copy of the RTL
outside the repository and run in the sign-off simulator. The mutants are
those of the mutant check in ``build/signoff/mut_2``, and each failure is the
first line of its log there. The last fault was made at four streams in a copy
of the bench outside the repository, built with the sign-off simulator's
options.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure reported
   * - Model HEC polynomial 0x05 instead of 0x07
     - slot_table
     - ``header 1101c092 has HEC 92, expected ca``
   * - Router credit pool one credit smaller than CREDIT_INIT
     - credits
     - ``packet ... on credit path 0 arrived with 0 credits free``
   * - Router takes lane 1 beats on the ready of the cycle before
     - lanes
     - ``word 66 after the payload is 49d155a0, not zero padding``
   * - Router pools of the SDP paths 5 credits larger than CREDIT_INIT
     - reset_core
     - ``SDP credit path 4 granted 30 of its 39 credits, expected 35``
   * - PKT_COUNT taken as kept through the quiet core reset
     - reset_core
     - ``PKT_COUNT[0] is 13, expected 60 (60 packets arrived)``
   * - PKT_COUNT offset after the tp resets one packet too small
     - reset_tp
     - ``PKT_COUNT[0] is 40 after tp resets, with 41 packets received and 0 lost``
   * - Ring bound with an admission limit of 4 beats instead of 3
     - reset_ls
     - ``ahb_irq is 1 in a run without error events``, then ``a full packer
       ring dropped no packet``
   * - ``u_ls_scan_mux`` select tied to 0
     - registers
     - ``dp_ls_clk differs from scan_clk at 200 of 400 points in shift``
   * - Mutant 15
     - reset_hclk
     - ``DROP_COUNT[2] is 64, expected 0, snapshot at hclk phase 2``
   * - Mutant 25
     - registers
     - ``tl_tp_clk phase of 0.230 ns ending at 70230``
   * - Mutant 90
     - reset_core
     - ``packet 1110009e of 17 beats on credit path 0 arrived with 0 credits
       free``
   * - Mutant 104
     - reset_core
     - ``never arrived: #182 q2 s2 pdf 1 hop 10 path 2 256 bytes``
   * - Mutant 106
     - reset_ls
     - ``snapshot that met an ls reset still in progress after 2000 polls``
   * - Stream 3 left without traffic in the workload run
     - workload
     - ``stream 3 delivered 0 packets in sustained traffic``, then the same
       for its SDPs

For release 1.3 we made six wrong versions of the PACKET_GAP logic in
copies of the patched RTL outside the repository, and ran the bench on each
in the four-state simulator at three streams, in workload, low_rate,
reset_core, reset_hclk, credits and registers, once as sign-off builds it and
once with the probes. The first failure of the registers run is given, or of
the first run that failed. Two of the six pass every run at the ports and fail
only in the own simulation, because they move the reading by one cycle at the
edge of an interval.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Wrong version
     - At the ports
     - With the probes
   * - Release 1.2 logic, the last gap
     - registers, ``PACKET_GAP is 7 on an idle link, the ports allow 255 to
       255``, and every other run
     - registers, ``PACKET_GAP is 7 on an idle link, expected 255``
   * - Gap count wraps instead of saturating
     - registers, ``PACKET_GAP is 247 at hclk phase 1, the ports allow 255
       to 255``, and all but credits
     - registers, ``PACKET_GAP is 43 after a placed snapshot, expected 255``
   * - A capture restarts the running value at 0, not at the capture
       cycle's count
     - passes every run
     - registers, ``PACKET_GAP is 44 after a placed snapshot, expected 98``
   * - A capture does not restart the running value
     - registers, ``PACKET_GAP read 255 before and after a snapshot with
       reads``, and workload and reset_hclk
     - registers, ``PACKET_GAP is 255 after a snapshot with reads, expected
       83``
   * - A core reset does not clear the running value
     - reset_core, ``PACKET_GAP is 241 after a core reset inside a gap, the
       ports allow 99 to 100``
     - reset_core, ``PACKET_GAP is 241 after a core reset inside a gap,
       expected 105``
   * - The held copy also takes the capture cycle's own count
     - passes every run
     - registers, ``PACKET_GAP is 47 after a placed snapshot, expected 46``
       (``make gap-sim-bad``)

Before the RTL existed, a behavioural stand-in of the design (not kept) made
the idle lane check, the interrupt watch and the packet order checks fire.

Four-stream cell
================

``dpin4`` runs the same bench and reference model. The define ``DPIN4`` sets
``NUM_STREAMS`` to 4 in the model package and makes the bench instantiate
``dpin4``, and no parameter is overridden. The twelve runs are those of the
three-stream cell. Queue 3 is then a stream queue, so PKT_COUNT[3],
DROP_COUNT[3] and IRQ bit 3 are checked as the others are, and the STREAM_CFG
and SDP_CFG entries of stream 3 must read back what was written. The runs that
set a path per stream give stream 3 its own: path 4 and SDP path 0 in
reset_tp, path 3 and SDP path 7 in the last part of credits. The 300 ns core
resets of reset_core cut a packet on stream 3 too, and the credit probes of
reset_core and reset_tp hold each of its paths in turn.

The workload run prints what each stream delivered in its sustained part,
before the bursts, and fails when a stream or its SDPs delivered fewer than 10
packets. With stream 3 left without traffic in a copy of the bench, the run
failed on both counts (section Checks seen to fail). The counts of the sign-off
bench checks are below. Every SDP is counted by the stream that sent it.

.. list-table:: Sustained part of the workload run (seed 1)
   :header-rows: 1

   * - Cell, run folder
     - Stream 0
     - Stream 1
     - Stream 2
     - Stream 3
   * - ``dpin4``, ``build/signoff/dpin4.tb``
     - 69 packets, 36 SDPs
     - 65 packets, 35 SDPs
     - 69 packets, 33 SDPs
     - 60 packets, 32 SDPs
   * - ``dpin``, ``build/signoff/dpin.tb``
     - 69 packets, 33 SDPs
     - 106 packets, 37 SDPs
     - 107 packets, 38 SDPs
     - not built

All twelve runs pass in both cells. The sign-off bench check reports 18.5 s of
simulation for the twelve runs of ``dpin4`` and 17.6 s for those of
``dpin``, against the 40 s that the bench may take. reset_core is the longest
run in both (3.5 s and 3.6 s of wall time).

Coverage and mutants
--------------------

Both cells were checked on commit ``a053a93`` of the bench with ``signoff run
signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4``. The
mutant numbers below are those of each cell's own draw, so a number names a
different mutant in each cell.

.. list-table::
   :header-rows: 1

   * - Cell
     - Run folder
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ``dpin4``
     - ``build/signoff/dpin4.tb``
     - 99.2% (1,393 of 1,404)
     - 98.6% (492 of 499)
     - 29 of 30
     - 18 of 20
   * - ``dpin``
     - ``build/signoff/dpin.tb``
     - 99.2% (1,392 of 1,403)
     - 98.6% (492 of 499)
     - 30 of 30
     - 18 of 20
   * - Bar
     -
     - 90%
     - 90%
     - 26
     - 14

The seven branches that ``dpin4`` leaves are those listed for three streams
in section Results. ``dpin`` keeps the figures of release 1.0, and its
survivors are again 91 and 111 (section Mutants).

Three mutants of the four-stream draw survived on the layout of release
1.1. On the layouts of release 1.2 (runs 024 and 026) sign-off proved mutant 106
equivalent and 17 and 91 survived. No test at the ports can catch them, for
the reasons below. Each of them also passed reset_ls, reset_core,
reset_tp and errors with seeds 2 to 4 on the mutant build of an earlier check
(``build/signoff/dpin4.tb0``), whose bench differs from ``a053a93`` only in the
format of the printed counts.

.. list-table:: Survivors at four streams
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test at the ports can catch it
   * - 17, the acknowledge synchronizer of the write side reset link of
       queue 3 (``u_wr_link.u_ack_sync``) reads its first flop instead of its
       last
     - The simulator has no metastability, so the mutant only shortens the
       path of the read side's acknowledge by one ls cycle. The write side
       resets only with the ls domain. After an ls reset it sees the
       acknowledge rise one cycle sooner and fall one cycle sooner, so queue
       3 is ready for writes about two ls cycles earlier. A packet of
       stream 3 that starts in those cycles is dropped without a count by the
       design and kept by the mutant. The specification (section Stream
       packets) allows that drop while the reset handshake has not finished,
       and it gives no latency for the handshake at the ports.
   * - 91, the tp reset stuck at 0 where it sets ``restarted`` in the credit
       sync (the net is named after ``u_lane_dist.u_lane0.rst``, which
       shares it)
     - The same mutant as 91 of the three-stream draw, with the same reason
       (section Mutants). The scheduler waits for the second credit update
       after the lane FIFO is ready again, and that update carries the same
       counts with or without the flag.
   * - 106, ``run`` stuck at 1 in the condition of the credit update of
       ``avail`` in the scheduler
     - ``avail`` and ``seen`` then follow the credit returns while ``run``
       is low too. Nothing reads ``avail`` while ``run`` is low, because a
       grant and a deficit refill both need ``run``. ``run`` rises only in
       the cycle after a re-baselining, which writes ``avail`` and ``seen``
       of every path, so the mutant has the same state as the design from
       then on. The mutant is equivalent, and the mutant check's proof did
       not decide it within its time. The same change is mutant 105 of the
       three-stream draw in ``build/signoff/dpin.tb``, where the proof showed
       it equivalent.

Limits and open points
======================

- The credits run's path moves catch a HopID taken from another
  configuration than the charge only where the errors do not cancel before
  the probe. On the RTL before the mend, stream moves failed in every one of
  12 seeds per cell, and SDP moves passed once (``dpin4``, seed 2), where
  three SDPs of equal size went round the three paths and cancelled out.
- To accept HopIDs of any configuration committed since a packet closed, the
  scoreboard lets a flow that has gone back to an older HopID (A to B to A)
  take an older configuration out of order, and the router model routes a
  stale HopID of any earlier configuration (the scoreboard still fails a
  packet that is not the flow's next). The idle lane check still takes the
  path that the model gave a packet at its close.
- The credits run fails with seed 3 in ``dpin`` at 5.49 us (``PACKET_GAP as
  a credit stall begins: no range at the ports``), on this RTL and on the
  RTL before the mends alike. Sign-off runs seed 1, and the cause was not
  found.
- The alignment cases of the errors run use fixed lane leads without valid
  drops, at UHBR20 and seed 1, with stream 0 idle in the MTPs around the
  error, so a packet or SDP cut by the error is not checked there. Two
  errors in neighbouring MTPs, a stray MTPH while the lanes search, and
  stray MTPHs on one lane in consecutive slots are not run. An overflow
  still empties the FIFOs, so a leading lane's next MTPH can be lost and
  the lanes align one MTP later, which the specification allows and no run
  checks.
- The reset_hclk cases check that an event during ``hresetn`` is not
  recorded. An event within about two ls and two hclk cycles before the
  reset ends can still be recorded, and no run places one there. The
  event's acknowledge flop has no reset and is unknown in simulation until
  the source's reset has cleared the request and two hclk edges have
  passed. The four-state reset simulation passes with it. The open-request case places the fall of
  ``hresetn`` five ls edges after the spoilt header, and only the probe
  build shows that the request is then open.
- Simulation cannot show metastability. The asynchronous release cases
  check the behaviour once the synchronizer has taken an edge.
- The hresetn release cases place the release 0.10 to 0.20 ns, 0.3 ns,
  0.9 ns and 1.24 ns after an hclk edge, not at the budget's end of
  1.25 ns, which meets the falling edge on which the bench's AHB master
  drives the bus, where the sign-off simulator was seen to skip the
  master's process once. No run places a COMMIT or SNAPSHOT write at the
  first or second edge after the release, an hresetn that falls while a
  transfer is held, or a second access straight behind a held write, and
  none checks ``ahb_irq`` during the reset. HRESP is tied to OKAY, so the
  bench's check of it at the end of every transfer has not been seen to
  fail.
- At the ports PACKET_GAP is held to a range, so a fault that moves a
  reading by a cycle at the edge of an interval passes the sign-off bench.
  Two of the six wrong versions of section Checks seen to fail do so, and
  only the own simulation catches them. The own simulation runs on the RTL
  alone, and neither the mutant check nor the gate-level check runs its
  cases.
- The spans at the ports rest on the latencies of the lane FIFO and of the
  snapshot request. The own simulation checks them against the probes, and
  the sign-off bench cannot. A design change that moves them fails the own
  simulation and can fail the sign-off bench on a correct design.
- With the probes the exact model takes the first beats and the captures
  from the design, so a first beat written a cycle early or late, or a
  capture in the wrong cycle, moves the model with the design. The spans at
  the ports bound such a move to their width.
- The interval that the twelve SNAPSHOT writes after a burst leave open is
  read without a range, because the ports do not show which write started
  the last snapshot. Only the burst's own check holds it.
- At Gen3 the burst readings bound the largest spacing from above, and they
  equal it only where the probes show the placement (section Throughput
  figure).
- The placements of the own simulation are found by trial, within a limit of
  trials per case. A change of timing elsewhere can use up the limit, which
  fails the run without a fault in PACKET_GAP.
- The held count of the credit sync (R1) is not visible at the ports. The
  bench covers R1 only through returns of 9, 17 and 31 credits at random
  phase and the router's pool check.
- The 16-bit returned and sent counters do not wrap in any run (a wrap needs
  about 65,000 credits, some 100 us at Gen4).
- The rate switch runs are checked for clean phases and for periods once the
  switch has settled. The pulse simulation of the mux itself is not part of
  this bench.
- The idle lane check runs only in the sustained part of the workload run,
  where both readies are always high.
- PKT_COUNT is checked exactly only from a core or tp reset made with nothing
  in flight. After resets in traffic the reset_tp run checks only that the
  count exceeds the packets received by no more than those lost.
- The packer ring bound is an upper bound. A packet that it marks may arrive or
  be dropped, so the bench does not check that the admission limit drops every
  packet it should, except in the directed slots of the reset_ls run.
- A drop for want of queue room is expected only in the errors run, where the
  queue under test is marked. In every other run such a drop of a packet that
  the ring bound does not mark fails the run.
- The simulator used for sign-off loses pushes and pops made through a
  variable index into a fixed array of queues, in module scope and, for
  arrays whose size is not a power of two, also inside classes. Such arrays
  are kept in classes and sized dynamically, and a queue inside an element of
  an array of handles is reached through a local handle.
- The model counts an SS that meets an open SDP without payload as an SDP
  drop, where the specification (section Secondary data packets) counts only
  an SDP that holds payload. No run sends that sequence in an allocated slot.
- Interpretations of the specification taken by the bench: FILL inside an SDP
  is dropped and not stored, a word of an unallocated slot is never an MTPH,
  unlisted register bits are not compared, and an alignment error is counted
  once for a spoilt MTP header.
- The specification (section Slot table) lets the first COMMIT after power-on
  load the active copy. The bench still sends FILL in unallocated slots until
  the first ACT after power-on, so that load is checked only after ls resets.
