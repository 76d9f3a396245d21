==========================
Vryheid-DPIN specification
==========================

Vryheid-DPIN is the DisplayPort 2.x IN adapter of our USB4 host router. It
takes the display engine's 128b/132b main link (four 32-bit lanes on the link
clock), removes fill, packs the data of each stream into 128-bit beats and
queues them in two-clock SRAMs. On the core clock it puts a 32-bit tunnel
header in front of each packet and stripes the packets onto two bonded 64-bit
transport lanes. A client SoC carries two of these blocks, one per USB4 port.

The block is one flat ASAP7 level, ``dpin``, with a 1.0 GHz core clock. One
layout is signed off in three modes: high rate, low rate and scan shift.

The ports, the register map and the outcome of each case where requests meet
are given in the interface specification. Integration is covered in the
integration notes.


Data flow
=========

::

   dp lanes -> ingress -> stream packers (x4) -> stream queues (x4) ----------+
                (ls)       (ls)        \-> SDP buffers (x4) -> SDP queue ----+
                                                                             |
   tl lanes <- lane distributor <- lane FIFO <- packetizer <- scheduler <----+
                (tp)              (core/tp)     (core)        (core)
                                                                ^
                       credit return (tp) -> credit sync -------+

   AHB-Lite (hclk): path IDs, weights, credits, slot table, rates, counters

Words enter on the link clock (``ls_clk``), are sorted by stream and packed
into beats. Each stream has a queue. Secondary data packets (SDPs) of all
streams share one queue. The queues are read on the core clock, where the
scheduler picks a whole packet, the packetizer adds the header and writes the
beats into the lane FIFO. The lane distributor sends them on the transport
clock (``tp_clk``).

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 12 48

   * - Unit
     - Module
     - Clock
     - Contents
   * - Ingress
     - ``dpin_ingress``
     - ls_clk
     - Deskew FIFO of 8 words per lane, lane alignment on the MTP header,
       slot table (active and pending copy), fill drop, word classification
       per stream
   * - Stream packer
     - ``dpin_stream_packer`` (one per stream)
     - ls_clk
     - Packs 0 to 4 words a cycle into beats, closes packets, writes beats
       and descriptors, assembles the stream's SDP in a 16-word buffer
   * - Stream queue
     - ``dpin_queue`` (one per stream)
     - ls_clk, core_clk
     - Two ``fakeregfile_128x64`` (low and high 64 bits), 128 beats, an
       8-entry descriptor FIFO
   * - SDP queue
     - ``dpin_queue``
     - ls_clk, core_clk
     - Two ``fakeregfile_64x64``, 64 beats, an 8-entry descriptor FIFO
   * - Scheduler
     - ``dpin_scheduler``
     - core_clk
     - Deficit weighted round robin over five queues with a credit check
       per credit path, closed in one cycle
   * - Packetizer
     - ``dpin_packetizer``
     - core_clk
     - Starts the queue read, 5:1 read mux, corner pipeline, header
       insertion and 32-bit realignment, lane FIFO write
   * - Credit sync
     - ``dpin_credit_sync``
     - tp_clk, core_clk
     - Returned and sent counts per credit path, carried to the core by a
       request and acknowledge handshake
   * - Lane FIFO
     - ``dpin_lane_fifo``
     - core_clk, tp_clk
     - 32 entries of 128 bits with a sideband (credit path, first beat,
       beats of the packet)
   * - Lane distributor
     - ``dpin_lane_dist``
     - tp_clk
     - Splits each beat over the two lanes, a 2-entry buffer and an output
       register per lane
   * - Registers
     - ``dpin_regs``
     - hclk
     - AHB-Lite slave, working registers, configuration transfer, counter
       snapshot, interrupt
   * - Clock muxes
     - ``dpin_clock_mux`` (two)
     - both sources
     - Glitch-free mux of two PLL outputs, forwarded clock output
   * - Wrappers
     - ``dpin_clock_gate``, ``dpin_clock_scan_mux``, ``dpin_sync``,
       ``dpin_reset_sync``, ``dpin_sram_128x64``, ``dpin_sram_64x64``
     -
     - Each ICG, clock mux cell, synchronizer and SRAM sits behind one of
       these

The number of streams is the parameter ``NUM_STREAMS`` (planned 4, legal 3 or
4). The first synthesis sets it to the value whose cell count comes nearest
48,000. With three streams the block keeps eight macros and the same
throughput. Queues 0 to NUM_STREAMS-1 are stream queues and queue 4 is always
the SDP queue.

A 128-bit beat holds word i (i = 0 to 3) in bits [32i+31:32i], and word 0 is
the earliest.


Display lane framing
====================

The word format of a lane and the control codes are given in the interface
specification, section Display lanes. On top of that format the ingress sees
the multi-stream transport structure below.

- A time slot is one word on each of the four lanes, lane 0 first.
- 64 slots form a multi-stream transport packet (MTP).
- Slot 0 of each MTP is the MTP header (MTPH) on all four lanes. Lane 0's
  MTPH word carries the allocation change trigger (ACT).
- Slots 1 to 63 carry the streams as the slot table assigns them.

Alignment
---------

Each lane writes its valid words into an 8-word deskew FIFO, so lanes
skewed by up to 7 words can be aligned. While the ingress is not aligned, a
lane discards its head word unless that word is an MTPH. When all four heads
are MTPH words the lanes are aligned, and from then on all four lanes pop
together whenever all four FIFOs hold a word.

Alignment is dropped, and the alignment error counter and interrupt bit
updated, in three cases:

- slot 0 of an aligned MTP is not an MTPH on all four lanes,
- an MTPH appears in slots 1 to 63,
- a deskew FIFO overflows.

Words are lost until the lanes are aligned again.

Slot table
----------

The slot table has 64 entries of 3 bits. Value 0 leaves the slot unallocated
and its words are dropped. Value s+1 gives the slot to stream s. Values above
NUM_STREAMS act as 0.

The ingress holds an active and a pending copy. Software writes the working
copy in the registers, and a COMMIT carries it to the pending copy (section
Configuration and counters). An MTPH with ACT set makes the pending copy
active from slot 1 of the next MTP, that is the MTP after the one whose header
carried the ACT.

Words of a stream
-----------------

The words of each stream are taken in slot order, lane 0 to lane 3 within a
slot, and classified as follows.

- FILL is dropped.
- SS opens an SDP and SE closes it. Neither is stored.
- The words between SS and SE, whatever their control flag, are SDP payload.
- Any other word with the control flag set is a control word.
- A word with the control flag clear is a data word.

An SS inside an open SDP restarts it. The partial SDP is dropped and counted
as an SDP drop.


Packets
=======

Stream packets
--------------

The stream packer packs the data and control words of its stream into beats,
0 to 4 words a cycle. A packet is closed, with the rest of its last beat set to
zero, when one of the following happens:

- it reaches 64 words (256 bytes),
- the next word is of the other kind (data or control),
- an MTPH arrives and the stream received no data or control word during the
  MTP that just ended.

The next word after a close starts a new packet. The kind is kept per packet
because control words and data words can carry the same bits. Each packet has
a descriptor ``{kind, length_bytes}``, where kind is 0 for data and 1 for
control, and the length is 4 to 256 bytes in steps of 4.

When the first word of a packet arrives, the packer checks that its queue has
room for a packet of the largest size (16 beats) and for a descriptor. If not,
the whole packet is dropped up to its close, the queue's drop counter is
incremented and the queue's overflow interrupt bit is set. Beats are written to
the macros as they are completed, but the write pointer and the descriptor are
published to the read side only when the packet closes. The read side therefore
sees only whole packets.

Secondary data packets
----------------------

Each stream has an SDP buffer of 16 words (64 bytes, 4 beats). The
payload between SS and SE is gathered there. At SE the whole SDP is written
to the SDP queue, one beat per ls_clk cycle, with the descriptor
``{stream, length_bytes}`` (length 4 to 64). The streams take the single write
port of the SDP queue in round robin order, so SDPs never interleave in the
queue.

An SDP is dropped, counted in the SDP drop counter and flagged in the SDP
interrupt bit when:

- it is longer than 16 words,
- an SS arrives while the stream's previous SDP still waits to be written,
- the SDP queue has no room for 4 beats and a descriptor when it completes
  (this also sets the overflow bit of queue 4).

An SE without payload is ignored.


Tunnel packets
==============

The packetizer puts a 32-bit header in word 0 of the first beat. Payload word
k moves to word k+1, and the unused words of the last beat are zero. A packet
of L bytes takes B = ceil((L/4 + 1) / 4) beats, so 256 bytes take 17 beats
and a 64-byte SDP takes 5.

.. list-table:: Tunnel header
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Value
   * - [31:28]
     - PDF
     - 1 stream data, 2 stream control, 3 SDP
   * - [27:21]
     - HopID
     - Path ID of the queue, or for an SDP the SDP HopID of its stream
   * - [20:12]
     - Length
     - Payload length in bytes, 4 to 256
   * - [11:10]
     - Stream
     - Stream index, for stream packets and SDPs alike
   * - [9:8]
     - Reserved
     - 0
   * - [7:0]
     - HEC
     - CRC-8 of bits [31:8]

The HEC is a CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0,
no final XOR, taken over header bits [31:8] with bit 31 first. Three headers
serve as test values:

.. list-table::
   :header-rows: 1

   * - PDF
     - HopID
     - Length
     - Stream
     - Header
   * - 1
     - 8
     - 256
     - 0
     - 0x1110_009E
   * - 3
     - 16
     - 64
     - 0
     - 0x3204_0063
   * - 2
     - 9
     - 4
     - 1
     - 0x2120_445D


Credits
=======

A credit covers one beat on the transport lanes (16 bytes, header included),
so a packet costs B credits. Credits are counted per credit path. There are
eight paths, numbered as ``tl_credit_path``. Each stream queue names its credit
path in its configuration, and each stream names the path of its SDPs. Several
queues may share one path. A granted packet is charged to the path of its queue.

The counts are kept as follows.

- In tp_clk, per path, ``returned[p]`` adds ``tl_credit_count`` on each
  credit return and ``sent[p]`` adds 1 for each beat that has left on both
  lanes. Both are 16 bits wide.
- The credit sync carries both counts to core_clk by a request and
  acknowledge handshake. The counts are binary and held stable from request
  to acknowledge.
- In core_clk, per path, ``charged[p]`` adds B at each grant.

The head packet of a queue passes the credit check when
CREDIT_INIT[p] + returned[p] - charged[p] >= B, computed as a 16-bit signed
difference. The check, the pick and the charge close in one core cycle, so
two grants never spend the same credits. A credit return that arrives later
can only make a packet eligible on a later decision.

CREDIT_INIT[p] is the size of the transport layer's buffer for path p. It must
be at least the largest B that the path carries (17 for a stream path, 5 for a
path that carries only SDPs), or the path's packets are never eligible. The
reset value of 34 covers two packets of the largest size.

Allocation rule
---------------

The two transport lanes carry 2 x 64 bits at 625 MHz, 80 Gb/s at Gen4. A
256-byte packet takes 17 beats (272 bytes). Software must keep the bandwidth
that it allocates to the streams within the payload capacity of the tunnel,
80 Gb/s x 256/272 = 75.3 Gb/s at Gen4 and half that at Gen3. The limit is
needed because UHBR20 at full allocation brings
4 x 20 Gb/s x 128/132 x 63/64 = 76.4 Gb/s of payload.

The capacity holds for packets of the largest size. Shorter packets (kind
changes, idle MTPs, SDPs) cost a whole header and a partly filled last beat,
and software keeps margin for them. A
queue that is full when a packet must be written drops the whole packet,
counts it and raises the overflow interrupt.


Scheduler
=========

The scheduler chooses among five queues: the stream queues 0 to 3 and the SDP
queue 4. With three streams, queue 3 is not a candidate. A queue is a
candidate when all three of these hold:

- it holds a whole packet (its head descriptor is visible),
- it is enabled (weight W[q] above 0),
- its head packet passes the credit check of its credit path.

The scheduler also grants only when the lane FIFO has room for the whole
packet, counting entries already reserved. The room check is part of the grant
condition, so the time from grant to lane FIFO does not include a wait for
room.

Each queue has a deficit D[q] and a weight W[q] in credits (8 bits, reset
value 17). Only one grant is outstanding. The scheduler picks the next packet
while the packetizer streams the current one, so packets leave back to back.
The deficits, the eight charged counts and the round-robin pointer are read and
written in the same cycle.

The rule must be work conserving. When a queue is a candidate, a grant follows
within 5 + ceil(max B / min W) decisions (6 with the reset weights). Over long
runs with all queues backlogged, the bandwidth is divided in proportion to the
weights.

Pick order
----------

The round-robin pointer P names the queue that is visited first. A candidate
whose deficit covers its head packet (D[q] >= B) is granted, D[q] drops by B,
the charge is added to its credit path and P stays at q. A candidate whose
deficit does not cover its head packet gains its weight (D[q] + W[q]) and P
moves to the next queue. A queue that is not a candidate is passed over. A
queue that holds no whole packet has its deficit cleared. Under this rule the
deficit stays between 0 and 271.


Core pipeline and latency
=========================

The scheduler grants a queue in cycle 0. The packet then moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - Grant, charge and deficit update
   * - 1
     - Read address at the macro pair
   * - 2
     - Read data through the 5:1 AND-OR mux into the read register beside
       the macros
   * - 3
     - Corner pipeline register, which carries the beat round the corner of
       the L
   * - 4
     - Packetizer forms the first output beat (header and word shift)
   * - 5
     - Lane FIFO write

The first beat is in the lane FIFO 6 cycles after the grant. The limit is 7
cycles without contention. It is checked by an assertion in the packetizer,
which synthesis ignores.

The read data leaves the macro 218 ps after the clock in the typical-only
model, 240 ps with the 10% derate (an estimate). That leaves about 700 ps of
the 1.0 ns cycle, after 30 ps of uncertainty, for the mux and the wire to the
read register.

A 256-byte packet leaves the packetizer in 17 core cycles, and the next packet
follows at once. The lanes drain 17 beats in 27.2 ns at Gen4 and 54.4 ns at
Gen3, so the core keeps this rate only while the lane FIFO has room. The 32
entries hold one packet of the largest size with 15 entries to spare.

We note a small margin here. The second packet of a two-packet burst can be
granted in cycle 17 only if two beats of the first have left the lane FIFO and
the read pointer has come back to the core by then. At Gen4 the first beat is
written in cycle 5, reaches the tp side after two tp edges, and the second
beat leaves one tp cycle later. With two core cycles for the pointer to return,
the room is seen around cycle 15. This estimate rests on the planned pipeline
and leaves about two cycles. The workload run's ``packet_cycles`` figure is the
check. At Gen3 the second grant comes later, which no target restricts.

``PACKET_GAP`` holds the number of core cycles between the first beats of the
last two packets written into the lane FIFO. The testbench reads it after each
two-packet burst and prints ``FIGURE packet_cycles N``.


Configuration and counters
==========================

Software writes working registers in the hclk domain. A write of 1 to COMMIT
copies the working registers into a committed copy and starts a four-phase
request and acknowledge transfer to the receivers.

- The ls receiver takes the slot table (into its pending copy) and
  ``ingress_enable``.
- The core receiver takes the stream and SDP configuration, the weights, the
  initial credits and ``sched_enable``.

The committed copy stays frozen until the receivers have acknowledged. A
register write that arrives while a request is outstanding is held with wait
states until it is acknowledged. When a receiving domain is in reset, the
request to it is withdrawn and the transfer to that domain waits until it
leaves reset. Writes are not held meanwhile, and a later COMMIT replaces the
committed copy that the domain will get.

A reset of either side clears the handshake without a capture, and the
receiver keeps what it had. When a receiving domain leaves reset, the
committed copy is sent to it again without a COMMIT. The ls receiver then loads
the slot table into both its pending and its active copy, because no ACT will
follow. The committed copy of each receiver is kept through an hclk reset
alone. It takes its reset values only when ``hresetn`` and that receiver's
domain reset are asserted together.

The rate selects (CTRL bits 0 and 1) do not go through the transfer. They
drive the clock muxes directly.

Counters are 32 bits wide. The packet counts and PACKET_GAP count in core_clk,
and the drop counts and the alignment errors in ls_clk. A counter clears on the
reset of the domain that counts it. A write of 1 to SNAPSHOT asks both
domains to copy their counters, and the readable copies of each domain are
updated in hclk when that domain answers.

Interrupt events arrive from the ls domain as pulses and set IRQ_STATUS bits
through a synchronizer. ``ahb_irq`` is the OR of the status bits that are
enabled, from a register.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 10 10 20

   * - Instances
     - Macro
     - Size (um)
     - Write clock
     - Read clock
     - Pins
   * - 8, two per stream queue
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - ls_clk
     - core_clk
     - west edge, M4
   * - 2, SDP queue
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - ls_clk
     - core_clk
     - west edge, M4

Each queue stores the low 64 bits of a beat in one macro and the high 64 bits
in the other, both at the same address. The macros are not reset.

The kit gives these macros one typical Liberty view and no GDS. Timing through
them carries a 10% derate on the typical view, and the figures that rest on
this model are marked as estimates. The kit's Verilog models have the wrong
ports, so we use behavioural models written for the project. For IR drop each macro is taken
to draw 4 mW (128x64) or 2.5 mW (64x64), 37 mW for the ten.


Clocks and modes
================

.. list-table:: Clocks (period in ns)
   :header-rows: 1
   :widths: 26 26 16 16 16

   * - Clock
     - Source
     - high
     - low
     - shift
   * - core_clk
     - port ``core_clk``, SoC PLL
     - 1.0
     - 1.0
     - not used
   * - hclk
     - port ``hclk``, fabric
     - 2.5
     - 2.5
     - not used
   * - ls_clk_uhbr20, ls_clk_uhbr10
     - ports, display PLL
     - 1.6, 3.2
     - 1.6, 3.2
     - not used
   * - ls_clk
     - ls mux output
     - 1.6 (uhbr20)
     - 3.2 (uhbr10)
     - not used
   * - tp_clk_gen4, tp_clk_gen3
     - ports, router PLL
     - 1.6, 3.2
     - 1.6, 3.2
     - not used
   * - tp_clk
     - tp mux output
     - 1.6 (gen4)
     - 3.2 (gen3)
     - not used
   * - scan_clk
     - port ``scan_clk``
     - not used
     - not used
     - 10

The modes are ``high``, ``low`` and ``shift``, and ``high`` is the main mode.
The functional modes hold ``scan_mode`` and ``scan_en`` at 0, and shift holds
both at 1. All clocks are asynchronous to each other.

Clock muxes
-----------

``u_ls_mux`` selects between ls_clk_uhbr10 (low) and ls_clk_uhbr20 (high), and
``u_tp_mux`` between tp_clk_gen3 and tp_clk_gen4. Both are ``dpin_clock_mux``
with the usual cross-coupled glitch-free structure:

- The select ``sel_high`` comes from the CTRL register in hclk.
- For each source, a two-flop synchronizer on that source clock takes the
  request for that input and the inverse of the other input's enable
  (``sel_low_sync*``, ``sel_high_sync*``).
- The last flop drives the enable of an ICG (``u_gate_low``, ``u_gate_high``,
  SE tied to 0). The ICG latch keeps the gated clock whole when the enable
  changes.
- An OR2 cell (``u_out_or``) joins the two gated clocks. The generated clocks
  ls_clk and tp_clk are defined on its output pin.
- A buffer (``u_fwd_buf``) drives the forwarded clock output (``dp_ls_clk``,
  ``tl_tp_clk``) from the mux output, ahead of the scan mux.

A rate change closes the old input's gate after two edges of the old clock and
opens the new one after two edges of the new clock. The output stays low in
between, and no output pulse may be shorter than 720 ps. Both sources of a mux
must run while it switches.

The select gates are ICGs of the active-high, latch-based kind. Their enable
must be stable before the rising edge of the source clock and through the high
phase (Clock gating timing checks, section 2). We keep the library's gating
checks on and do not disable them (same reference, section 3). The select is
synchronized in the source clock before it reaches the enable, since an
enable that comes from another domain unsynchronized cannot be mended in the
layout (Timing problems of ICG cells, section 3.4). The select flops are
placed next to their gate and clocked from the same source net, so the launch
clock and the gate clock arrive together, which keeps the gating hold check
easy (Timing problems of ICG cells, section 3.3). The tree builder must not
buffer or resize inside the muxes (Five techniques for OCC circuits at clock
tree synthesis, section 2).

Scan muxes
----------

A ``dpin_clock_scan_mux`` follows each functional clock root: core_clk
(``u_core_scan_mux``), hclk (``u_hclk_scan_mux``), the ls mux output
(``u_ls_scan_mux``) and the tp mux output (``u_tp_scan_mux``). It selects
scan_clk when ``scan_mode`` is 1, so in shift all registers run on scan_clk.
Each holds one kit cell (``u_mux``) whose pins the constraints name.

Case analysis
-------------

- In high and low, ``scan_mode`` and ``scan_en`` are 0. In shift both are 1.
- In each functional mode, the enable of the deselected mux gate is set to 0,
  which blocks the deselected source at that gate. The selected gate keeps
  its timed enable path.
- Each select gate gets its clock gating checks in the mode that selects it,
  at both corners. Pulse width is checked on both mux outputs at both rates
  and both corners (Five techniques for OCC circuits at clock tree synthesis,
  sections 4.2 and 5.3).

In shift the paths that cross domains in the functional modes become paths of
one clock. The scan muxes follow the functional muxes, so scan_clk reaches the
ls and tp trees through one mux fewer than their functional sources. The four
trees are balanced from scan_clk as one group so that these paths need little
hold repair (Five techniques for OCC circuits at clock tree synthesis,
section 3.2).

Crossings
---------

A crossing between two clocks goes through a ``dpin_sync`` or a held
handshake bus. Each is bounded by a maximum delay of one period of the faster
clock of the pair, taken without clock latency, with the hold check cut. A
Gray pointer or a held bus then settles within one sample. No crossing is
covered by a bare false path or a clock group.

Uncertainty, insertion and skew
-------------------------------

- Setup uncertainty is 3% of each period, which is 30 ps on core_clk, 48 ps
  at 625 MHz, 96 ps at 312.5 MHz, 75 ps on hclk and 300 ps on scan_clk. Hold
  uncertainty is 10 ps.
- Derates are 5% early and late on cells and nets.
- Insertion delay is at most 350 ps from core_clk and hclk, and at most
  420 ps from each ls and tp source port through both muxes.
- Skew is at most 80 ps within each domain. The macro clock pins (wclk on
  ls_clk, rclk on core_clk) are balanced with the register trees.


Floorplan
=========

Size
----

The outline is derived from the cell and macro areas.

- About 48,000 cells at 0.13 um2 on average take 48,000 x 0.13 = 6,240 um2,
  about 6,200 um2.
- The macros take 8 x 8.36 x 33.6 = 2,247 um2 and 2 x 8.36 x 28.0 = 468 um2,
  2,715 um2 in total.
- At 53% starting utilization (cell and macro area over the L's area), the L
  needs (6,200 + 2,715) / 0.53 = 16,820, about 16,800 um2.
- The L is three quarters of its bounding box, so the box is
  16,800 / 0.75 = 22,400 um2. At 1.6:1 it is sqrt(22,400 x 1.6) = 189 um wide
  and 22,400 / 189 = 118 um tall.
- Each quarter is then about 94.7 x 59.2 um.

The final size is set after the first synthesis, from its cell count and the
same arithmetic.

Outline and pins
----------------

The outline is an L. Its northeast quarter belongs to the router's transport
layer and is blocked for placement and routing on all layers. The lane
streams leave on the two inner edges of this notch.

.. list-table:: Pins by edge (pitch for the box above)
   :header-rows: 1
   :widths: 20 12 48 10 10

   * - Edge
     - Length (um)
     - Ports
     - Pins
     - um per pin
   * - West
     - 118
     - ``dp_lane0`` to ``dp_lane3`` in lane order, ``dp_ls_clk``
     - 137
     - 0.86
   * - Notch, west face
     - 59
     - ``tl_lane0_*``
     - 66
     - 0.90
   * - Notch, south face
     - 95
     - ``tl_lane1_*``, ``tl_credit_*``, ``tl_tp_clk``
     - 76
     - 1.25
   * - South
     - 189
     - AHB, clocks, resets, scan
     - 116
     - 1.63

Pins on the west edge and the notch's west face use M4, and pins on the south
edge and the notch's south face use M5. Both layers have a 48 nm track pitch,
so all edges have ample room.

Macro columns
-------------

Each queue's two macros stand stacked in one column in the west arm, in
orientation R0 or MY only. Their pins face a channel that holds the queue's
packer, write registers, read registers and pointers.

A stream column is 2 x 33.6 = 67.2 um tall, or 71.2 um with its 2 um halo above
and below. That is taller than the 59.2 um northwest quarter, so the columns run
from the north edge down to about y = 118.4 - 71.2 = 47 um. The read mux and
the corner pipeline lie below them. The SDP column is 56.0 um tall, 60.0 um
with its halo.

A column with its halo is 8.36 + 4 = 12.4 um wide, and five of them take 62 um
of the quarter's 94.7 um. About 33 um are left for the ingress along the west
edge and the five channels. A channel 5 um wide beside a 71 um column holds
about 190 um2 of cells at 53% (about 1,450 cells). Whether that holds a packer
is known only after the first synthesis, which sets the channel widths and,
if needed, a wider box.

M5 to M7 pass over the macros. The read data leaves each column at its south
end and turns east to the packetizer.

Other units
-----------

- The lane FIFO and the lane distributor sit at the inner corner of the L,
  beside both notch faces.
- The credit sync sits near the credit pins on the notch's south face.
- The read mux, corner pipeline, packetizer and scheduler fill the south arm
  between the columns and the inner corner.
- The registers and the clock muxes sit near their pins on the south edge.

Power grid and layers
---------------------

- M1 and M2 rails along the standard cell rows.
- M5 and M6 straps over the whole L.
- Straps over each macro that land on its M4 rails.
- M8 and M9 straps over the whole L. These form the block's supply pins.
- Nothing of ours in the notch, on any layer.
- Signals are routed on M1 to M7.

The static IR drop must stay within 2% per rail for the whole block, with the
macro powers above. Strap pitches are set by the grid script from that limit.


Scan and clock gating
=====================

- Eight chains, each inside one clock domain. The first split is core 4,
  ls 2, tp 1 and hclk 1, rebalanced by flop count.
- Flip-flops are swapped for scan flops by a database script after the
  floorplan, and stitched by placement after the first global placement.
- The ASAP7 scan flop has only a QN output, so the chains invert.
- No chain ends on the first stage of a synchronizer.
- The reset synchronizers and the mux select flops are not on chains. In scan
  mode the synchronized resets are held released.
- Register banks with an enable (lane FIFO entries, packer buffers, register
  file, counters, read registers) are clock gated by ``dpin_clock_gate``, an
  ICG whose SE input is driven by ``scan_en``.


Resets
======

Each domain has an asynchronous active-low reset port: ``core_rst_n``,
``ls_rst_n``, ``tp_rst_n`` and ``hresetn``. A ``dpin_reset_sync`` in each
domain asserts at once and releases on the second clock edge. All other
registers have a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset.

Clock mux power-on
------------------

The mux state resets to the low-rate input, so ls_clk and tp_clk run while
their domains are in reset. The mux state and its rate select bit in CTRL are
reset only at block power-on, which for the ls mux is ``ls_rst_n`` and
``hresetn`` asserted together, and for the tp mux ``tp_rst_n`` and ``hresetn``
together. The combined reset is synchronized in each source clock inside the
mux. A reset of one domain alone therefore keeps the running rate.

Two-clock FIFO reset handshake
------------------------------

This applies to the queues (written on ls_clk, read on core_clk) and to the
lane FIFO (written on core_clk, read on tp_clk). Each side sends an in-reset
flag to the other through a ``dpin_sync`` and gets an acknowledge back.

#. The side that enters reset raises its flag first. It keeps its pointers
   and its published state unchanged, and stays in reset, stretched if its
   reset port is released earlier, until the other side acknowledges.
#. The other side, on seeing the flag, stops taking new work from the FIFO,
   finishes a packet that it has started (below), sets its pointer to 0
   and acknowledges.
#. The resetting side then clears its pointers, and only after that drops its
   flag and leaves reset.
#. The other side ignores the synchronized foreign pointer until the flag has
   dropped and two more of its cycles have passed. Both sides are then
   empty.

A packet whose header has left on the lanes is always finished, with these
rules on the side that sees the flag:

- A queue's read side (core) reads the packet that it is reading to its end.
  The macros are not reset, so the data is still there.
- The lane FIFO's read side (tp) sends the entries of the current packet that
  are present and pads the rest with zero beats, up to the beat count of the
  first beat.
- A queue's write side (ls) abandons a packet that it is writing and takes no
  new packet. These drops are not counted.
- The lane FIFO's write side (core) discards the rest of the packet that it is
  writing.

When both sides are in reset together, each side sees the other's flag while it
is itself in reset. It then clears its pointer and acknowledges at once, since
neither side uses the FIFO, and the pair cannot wait on each other.

A reset of one domain alone
---------------------------

Core (``core_rst_n``)
   The queues and the lane FIFO run the handshake above. The packet in flight
   on the lanes is finished or padded, and packets not yet started in the
   queues are lost. The charged counts are lost, but the tp domain keeps, per
   path, the credits sent and returned. After its reset the core waits for a
   credit sync transfer that was requested after the lane FIFO handshake
   completed, then sets charged[p] = sent[p], so the available credits are the
   initial credits less those outstanding. The committed configuration is sent
   to the core again. Grants start after both. The packet counts and
   PACKET_GAP clear.

ls (``ls_rst_n``)
   The queues run the handshake. The core finishes the packet it is reading
   from each queue, and the rest of the queued packets and the SDP buffers are
   lost. The ingress is unaligned and disabled until the committed
   configuration has been sent again, and it aligns at the next MTPH on all
   lanes after that. The drop counts and the alignment error count clear. The
   link rate is kept.

tp (``tp_rst_n``)
   The same reset must also reset the transport layer's lane receiver and its
   credit pool, so both sides restart from the initial credits. The returned
   and sent counts clear. The lane FIFO is flushed, including a packet cut
   part way, and the core discards the rest of a packet that it is writing.
   Once the tp domain is out of reset and the handshake has brought the
   cleared counts, the core sets charged[p] = sent[p] = 0 and grants again.
   The transport rate is kept.

hclk (``hresetn``)
   The registers return to their reset values, except the rate selects. The
   other domains keep their last committed configuration, and the committed
   copy is kept. A configuration transfer or a snapshot in progress is
   cleared without a capture. While ``hresetn`` is low, AHB transfers
   complete at once with no effect. A transfer accepted after ``hresetn``
   rises but before the internal reset has ended is held with wait states and
   performed after it. The flops that capture such a transfer are not cleared
   by the internal reset.

No port accepts a transfer while the logic behind it is in reset. What each
port does during and after each reset is given in the interface
specification, section Resets.


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Item
     - Target
     - Measured by
   * - Cells
     - about 48,000 (NUM_STREAMS 3 to 4), set after the first synthesis
     - synthesis count
   * - Setup at SS (0.63 V, 100 C), OCV 5%
     - 0 ps or better in every mode
     - sign-off
   * - Hold at SS and FF
     - 0 ps or better in every mode
     - sign-off
   * - Port budgets, uncertainty
     - as in the interface specification and above
     - sign-off
   * - Skew, insertion delay
     - 80 ps per domain, 350 ps (420 ps through a mux)
     - own script
   * - Starting utilization
     - 53% of the L
     - own script
   * - SLVT cells
     - at most 35% of cells
     - own script
   * - Static IR drop
     - 2% per rail, 4 mW per 128x64 and 2.5 mW per 64x64 macro
     - sign-off
   * - Throughput
     - a 256-byte packet every 17 core cycles, back to back
     - bench figure ``packet_cycles``
   * - Grant to first beat in the lane FIFO
     - at most 7 core cycles (6 planned)
     - assertion in the packetizer
   * - Clock mux output pulses
     - none under 720 ps, switching each way, also at reset assertion and
       release
     - own simulation
   * - Gating and pulse width checks at both muxes
     - clean at both rates and both corners
     - sign-off

The workload run measures ``packet_cycles`` over at least 20 bursts at high
rate. Each burst is two 256-byte packets queued on one path with credits,
starting from an empty lane FIFO. The figure is the largest number of core
cycles between the first beats of the two packets of a burst entering the
lane FIFO. The run fails when a burst stalls or fewer than 20 are measured. The
same run asserts that, in sustained traffic, no tp cycle passes idle on a lane
while a whole packet is queued with credits and ready is high.


References
==========

The three references are written in Chinese. Their titles are given here in
English.

- Clock gating timing checks: ICG setup and hold windows, active-high and
  active-low semantics and EN signal timing in practice.
- Timing problems of ICG cells. The document has no title line and is named
  here by its subject. Its first section asks what problem the ICG cell
  solves.
- Five techniques for OCC circuits at clock tree synthesis: from ICG boundary
  constraints to hold repair.
