==========================
Vryheid-DPIN specification
==========================

Vryheid-DPIN is the DisplayPort 2.x IN adapter of our USB4 host router. It
takes the display engine's 128b/132b main link (four 32-bit lanes on the link
clock), removes fill, packs the data of each stream into 128-bit beats and
queues them in two-clock SRAMs. On the core clock it puts a 32-bit tunnel
header in front of each packet and stripes the packets onto two bonded 64-bit
transport lanes. A client SoC carries two of these blocks, one per USB4 port.

The block is one flat ASAP7 level, ``dpin``, with a 1.0 GHz core clock and
three streams. One layout is signed off in three modes: high rate, low rate
and scan shift. A second cell, ``dpin4``, is the same RTL with four streams
and ten register files on its own layout (section Four-stream cell dpin4).

The ports, the register map and the outcome of each case where requests meet
are given in the interface specification. Integration is covered in the
integration notes.


Data flow
=========

::

   dp lanes -> ingress -> stream packers (x3) -> stream queues (x3) ----------+
                (ls)       (ls)        \-> SDP buffers (x3) -> SDP queue ----+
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
       per credit path, at most one grant every two cycles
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
     - Glitch-free mux of two PLL outputs
   * - Wrappers
     - ``dpin_clock_gate``, ``dpin_clock_scan_mux``, ``dpin_clock_buffer``,
       ``dpin_sync``, ``dpin_reset_sync``, ``dpin_sram_128x64``,
       ``dpin_sram_64x64``
     -
     - Each ICG, clock mux cell, forwarded clock buffer, synchronizer and
       SRAM sits behind one of these

The number of streams is the parameter ``NUM_STREAMS``, which may be 3 or 4.
It is 3, the value whose cell count came nearest 48,000 in the first synthesis
(47,971 cells against 55,719 at four streams, run 001). The block therefore
has eight register file macros, six for the stream queues and two for the SDP
queue, and the same throughput as with four streams. Queues 0 to 2 are stream
queues, queue 3 does not exist and queue 4 is the SDP queue. The registers of
stream 3 read 0 and ignore writes, and its interrupt bit is masked (interface
specification, section AHB-Lite registers).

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

The whole slot in which an error is found is lost on every lane, and the words
behind it stay in the FIFOs, so the lanes align again at the next MTPH that
is on all four lanes. Words are lost until then. An overflow empties all four
FIFOs, and the search starts again from there. An overflow while the lanes
are not aligned restarts the search in the same way and is not counted.

Slot table
----------

The slot table has 64 entries of 3 bits. Value 0 leaves the slot unallocated
and its words are dropped. Value s+1 gives the slot to stream s. Values above
NUM_STREAMS act as 0.

The ingress holds an active and a pending copy. Software writes the working
copy in the registers, and a COMMIT carries it to the ls configuration
receiver (section Configuration and counters). The copy that the receiver
holds from one transfer to the next is the pending copy. An MTPH with ACT set
arms a change, and the header of the next MTP copies the pending copy into the
active copy, which routes from slot 1 of that MTP on. An ACT while
``ingress_enable`` is 0 is ignored.

The first configuration that the receiver takes after an ls reset loads the
active copy at the same time, since no ACT will follow it. Power-on resets the
ls domain, so this also holds for the first COMMIT after power-on.

Words of a stream
-----------------

The words of each stream are taken in slot order, lane 0 to lane 3 within a
slot, and classified as follows.

- FILL is dropped.
- SS opens an SDP and SE closes it. Neither is stored.
- The words between SS and SE, whatever their control flag, are SDP payload.
- Any other word with the control flag set is a control word.
- A word with the control flag clear is a data word.

FILL inside an SDP is dropped like any other FILL. What happens to an SDP
that is cut short is given in section Secondary data packets.


Packets
=======

Stream packets
--------------

The stream packer packs the data and control words of its stream into beats,
0 to 4 words a cycle. A packet always starts in a new beat, and the rest of its
last beat is set to zero. A packet is closed when one of the following
happens:

- it reaches 64 words (256 bytes),
- the next word is of the other kind (data or control), and that word starts
  the next packet,
- an MTP starts and the stream received no data or control word since the
  previous MTP start,
- ``ingress_enable`` falls, in which case the packet closes two ls cycles
  later.

For the MTP rule, SDP payload, SS, SE and FILL do not count as words of the
stream, but the words of a packet that is being dropped do. The kind is kept
per packet because control words and data words can carry the same bits. Each
packet has a descriptor ``{kind, length_bytes}``, where kind is 0 for data and
1 for control, and the length is 4 to 256 bytes in steps of 4.

The packer holds the words in a 32-word ring until they form beats. A packet
is dropped whole, up to its close, in three cases:

- At its first word more than 3 beats already wait in the ring. This local
  admission limit keeps the ring from overflowing, since at most 8 beats are
  then ever held.
- The queue has no room when the packet's first beat is offered to it.
- The queue is not ready, because either of its sides is in reset or has not
  finished the reset handshake. This drop is not counted.

The first two cases increment the queue's drop counter and set its overflow
interrupt bit. A drop counter adds the number of packets dropped in one cycle,
which can be more than one. If the queue stops being ready while a packet is
partly written, the packer aborts it, and the queue takes its write pointer back
to the start of that packet.

The queue has room when it can take a packet of the largest size (16 beats in
a stream queue, 4 in the SDP queue) and one descriptor, beyond any packet that
is still open. It judges this from the write side's copy of the read pointer,
which trails the reads by its synchronizer, so a queue that is being emptied
shows its room a few ls cycles late. Beats are written to the macros as they
are completed, but the descriptor is published to the read side only when the
packet closes. The read side therefore sees only whole packets.

Secondary data packets
----------------------

Each stream has an SDP buffer of 16 words (64 bytes, 4 beats). The payload
between SS and SE is gathered there. At SE the whole SDP waits for the SDP
writer, which writes it to the SDP queue one beat per ls_clk cycle with the
descriptor ``{stream, length_bytes}`` (length 4 to 64). The streams take the
single write port of the SDP queue in round robin order, so SDPs never
interleave in the queue.

An SE that closes an SDP with no payload is ignored. An SDP is dropped in the
cases below, and each drop that is counted increments DROP_COUNT[4] and sets
the SDP drop interrupt bit.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Effect
   * - A 17th payload word arrives
     - The SDP is dropped and counted
   * - An SS arrives while an SDP holding payload is open
     - The partial SDP is dropped and counted, and a new one opens
   * - An SS arrives while the stream's previous SDP still waits for the
       writer
     - The new SDP is dropped, and counted at its first payload word
   * - Alignment is lost, or ``ingress_enable`` falls, while an SDP holding
       payload is open
     - The open SDP is dropped and counted
   * - The SDP queue has no room when the writer offers the first beat
     - The SDP is dropped and counted, and the overflow bit of queue 4 is set
       as well
   * - Alignment is lost, or ``ingress_enable`` falls, while an SDP without
       payload is open
     - The SDP is closed without a count
   * - The SDP queue is not ready (reset)
     - The SDP is dropped without a count

DROP_COUNT[4] and the SDP drop bit therefore count every SDP drop except
those of a queue that is not ready.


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
Its HopID and its credit path are taken together, from the configuration
that the core holds when the queue's head is registered, one cycle before
the decision, so a packet's header and its charge always come from one
committed copy. A committed STREAM_CFG or SDP_CFG applies to every packet
granted after the core loads it, packets already queued included.

The counts are kept as follows.

- In tp_clk, per path, ``returned[p]`` adds ``tl_credit_count`` on each
  credit return and ``sent[p]`` adds 1 for each beat that has left on both
  lanes. Both are 16 bits wide.
- The credit sync carries both counts to core_clk by a request and
  acknowledge handshake. The counts are binary and held stable from request
  to acknowledge.
- In core_clk, per path, the scheduler keeps the available credits
  ``avail[p]``, 16 bits wide, and the value of CREDIT_INIT[p] + returned[p]
  that it has already folded in.

A grant on path p takes B from avail[p]. In any cycle without a grant on p,
avail[p] gains the growth of CREDIT_INIT[p] + returned[p] since it was last
folded in, one cycle after the core received it. In effect avail[p] follows
CREDIT_INIT[p] + returned[p] - charged[p], where charged[p] is the sum of B
over the grants on p.

The head packet of a queue passes the credit check when avail[p] >= B,
compared as a 16-bit signed value. Every grant takes its credits in the cycle
that decides it, and the next decision reads the charged value, so two grants
never spend the same credits. A credit return can only delay a pick, never let
one through early.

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

The scheduler chooses among five queues: the stream queues 0 to 2 and the SDP
queue 4. Queue 3 does not exist with three streams and is never a candidate.
The head packet of queue q costs B = length_bytes[8:4] + 1 beats, which equals
the beat count of section Tunnel packets. Each queue has a deficit D[q] from 0
to 271 and a weight W[q] of 8 bits (reset value 17), both in credits.

The decision flags are formed from the current state in the cycle that
decides, and the same cycle writes the deficits, avail, ``reserved`` and the
pointer back. A queue is a candidate when all of these hold:

- its head descriptor is present, and the queue is not within the two cycles
  that follow its own grant (``DESC_LAG`` + 1, the time its next head needs
  to come through),
- ``sched_enable`` is set, W[q] is not 0 and the queue exists,
- the credit check passes on its path, avail[p] >= B.

A candidate with D[q] >= B is ready. A grant also needs the packetizer to be
free for a new packet and the lane FIFO to have room for the whole packet,
counting the beats already granted. The room check is
``wr_free > reserved + B - 1``, so the time from grant to lane FIFO does not
include a wait for room.

Pick order
----------

The round-robin pointer P names the queue visited first. In each cycle that
decides, the scheduler does one of the following:

- Grant. It grants the first ready queue at or after P, in ascending order
  with wrap from 4 to 0, that also has room in the lane FIFO. D[q] drops by
  B, avail[p] of its path drops by B, ``reserved`` grows by B, and P moves
  to the granted queue, so a queue is served again while its deficit covers
  its next packet.
- Replenish. When no queue is ready, at least one is a candidate and none is
  within its hold-off after a grant, every candidate gains its weight
  (D[q] + W[q]).
- Otherwise it waits.

A queue that shows no head descriptor outside its hold-off has its deficit set
to 0. Since a queue is replenished only while its deficit is below its head
packet's B (at most 17) and W is at most 255, D[q] stays between 0 and 271.

A decision is made in every cycle, also right after a replenish, a
re-baselining of the credits or a fall of CREDIT_INIT + returned. Only a grant
is never followed by a grant in the next cycle, because the packetizer holds
one tunnel header at a time and its ``pkt_ready`` does not yet count the grant
in the grant register. Grants are therefore at least max(B, 2) cycles apart,
and the grants of one queue at least three, because of its hold-off. Packets
of 3 beats or more run back to back, since the packetizer takes a new packet
only every B cycles. Two-beat packets run back to back while two or more
queues send them, but the two-beat packets of one queue alone enter the lane
FIFO every third core cycle, and one-beat packets leave at most every other
cycle.

The rule is work conserving. While a queue is a candidate, a replenish adds at
least the smallest weight to every candidate, so some queue is ready after at
most ceil(17 / min W) replenishes (one with the reset weights), and it is
granted as soon as the packetizer and the lane FIFO can take its packet. Over
long runs with all queues backlogged, the bandwidth is divided in proportion
to the weights.

Re-baselining
-------------

After a core reset, a lane FIFO that is not ready (a reset of either side and
its handshake) or a transport restart, the scheduler makes no grants. It waits
until the lane FIFO is ready and the second credit update after that shows the
lanes idle and no transport restart, so that the update was captured after the
FIFO came back. It then sets avail[p] = CREDIT_INIT[p] + returned[p] - sent[p]
for every path and starts deciding.


Core pipeline and latency
=========================

The scheduler decides in cycle 0, and its grant register holds the grant in
cycle 1. The packet then moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - Decision, with the deficit, credit and reserved updates
   * - 1
     - Grant register. The queue pops its head and the read address goes to
       the macro pair
   * - 2
     - The macro data goes into the read register beside the macros
   * - 3
     - 5:1 AND-OR read mux into the corner register of the packetizer, which
       carries the beat round the corner of the L
   * - 4
     - Header insertion and word shift into the lane FIFO write register
   * - 5
     - Lane FIFO write

The first beat is written into the lane FIFO 4 cycles after the grant
register, in the sixth cycle counted from the decision. The limit is 7 cycles
without contention. Two concurrent assertions in the packetizer check it in
simulation, ``grant_to_first_beat`` (a first beat follows every grant in time)
and ``first_beat_after_grant`` (every first beat has a grant before it).
Synthesis ignores them, and they are off while the lane FIFO is not ready,
because a packet granted then is dropped whole.

The read data leaves the macro 218 ps after the clock in the kit's
typical-only Liberty view, 240 ps with the 10% derate (an estimate). That
leaves about 700 ps of the 1.0 ns cycle, after 30 ps of uncertainty, for the
wire to the read register.

A 256-byte packet leaves the packetizer in 17 core cycles, and the next packet
follows at once. The lanes drain 17 beats in 27.2 ns at Gen4 and 54.4 ns at
Gen3, so the core keeps this rate only while the lane FIFO has room. The 32
entries hold one packet of the largest size with 15 entries to spare.

The second packet of a two-packet burst is granted in cycle 17 only if beats
of the first have left the lane FIFO and the read pointer has come back to the
core by then. To gain a cycle here, the transport side of the lane FIFO
decodes the synchronized write pointer without a further register. In the
sign-off bench check (Vryheid-DPIN verification, section Results) the workload
run measures 17 cycles at Gen4 (``FIGURE packet_cycles 17``), and the low_rate
run a largest reading of 22 cycles at Gen3, which no target restricts.

``PACKET_GAP`` holds the largest value of the gap count in the last snapshot
interval, 8 bits wide and saturating at 255 (Vryheid-DPIN interface
specification, section PACKET_GAP). The gap count is the number of core cycles
since the last first beat was written into the lane FIFO. The core keeps the
running largest value of the count, which each snapshot capture copies and
then restarts from the capture cycle's own count. Since the open gap before a
burst and the one after it count too, one snapshot cannot give the spacing of
an isolated burst. The testbench places the interval between two snapshots on
the burst instead (section Budgets) and prints ``FIGURE packet_cycles N``.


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
register write, COMMIT included, is held with wait states while a receiver
that is out of reset has a transfer open. A write within two hclk cycles
after a COMMIT is also held, for up to two wait states, while the transfer
starts, even when no receiver is out of reset. A receiving domain that is
held in reset keeps its transfer pending, so COMMIT reads 1, but it does not
hold the bus. When the domain leaves reset it receives the committed copy as
it is then, which is the latest COMMIT.

An hclk reset clears the handshake without a capture, and the receivers keep
what they had. A receiving domain that is reset itself returns to its reset
values (ingress and scheduler disabled) and, when it leaves reset, is sent the
committed copy again without a COMMIT. This is a transfer like a COMMIT's, so
COMMIT reads 1 and writes are held until that domain has acknowledged. The ls receiver's first copy after its
reset also loads the active slot table (section Slot table). The committed
copy toward a domain is kept through an hclk reset alone and through a reset
of that domain alone. It takes its reset values only when ``hresetn`` and that
domain's reset are asserted together, which is any time both are low at once.

The rate selects (CTRL bits 0 and 1) do not go through the transfer. They
drive the clock muxes directly and are reset only at block power-on (section
Clock mux power-on).

Counters are 32 bits wide and wrap. The packet counts and the gap count of
PACKET_GAP run in core_clk, and the drop counts and the alignment errors in
ls_clk. A counter clears on the reset of the domain that counts it, and so do
the gap count and its running largest value. A write of 1 to SNAPSHOT asks
both domains to copy their counters into held copies, and the readable copies
in hclk are updated from a domain when it answers. The core's capture also
restarts the running largest value of the gap count. A SNAPSHOT written
while one is in progress is ignored. A domain that is in reset answers once it
leaves reset, and SNAPSHOT reads 1 until then. A snapshot never holds a write.

Interrupt events arrive from the ls domain as pulses and set IRQ_STATUS bits
through a synchronizer. An event sets its bit even in the cycle in which a
write clears it. ``ahb_irq`` is the OR of the status bits that are enabled,
from a register.

The AHB front end (address phase, HREADYOUT, write and read data registers)
is reset by ``hresetn`` itself, as a synchronous reset. AHB-Lite releases
``hresetn`` just after a rising edge of hclk, and the constraints time it at
the front end like the other AHB inputs. While ``hresetn`` is low, HREADYOUT
is high and no address phase is taken, so every access completes OKAY at
once with no effect, and a read returns 0. The registers behind the front end
take the synchronized hclk reset, which ends two edges later. An access taken
in those two edges is held with wait states and performed when they are out
of reset (interface specification, section Resets). ``ahb_hsize`` is ignored, so every
access acts as a word access, and HRESP is tied to OKAY.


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
   * - 6, two per stream queue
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
ports, so the benches use behavioural models written for the project. For IR drop each
macro is taken to draw 4 mW (128x64) or 2.5 mW (64x64), 29 mW for the eight.

The layout uses a run-time copy of the 128x64 view whose M4 supply rails end
96 nm inside the west and east edges, as in the 64x64 view, because the kit's
rails beside the pins left 2,847 router faults (runs 005 and 006). Against the
kit's own view the routed layout of run 013 has 126 M4 spacing faults, so the
integrator's real view must keep its rails at least 96 nm inside both edges
(run 014).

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
  request for that input (``sel_low_sync*``, ``sel_high_sync*``). Its first
  flop is set only while both flops of the other input are clear. Feeding
  back the last flop alone would let a select that turns back during a
  switch open both gates.
- The last flop drives the enable of an ICG (``u_gate_low``, ``u_gate_high``,
  SE tied to 0). The ICG latch keeps the gated clock whole when the enable
  changes.
- An OR2 cell (``u_out_or``) joins the two gated clocks. The generated clocks
  ls_clk and tp_clk are defined on its output pin.

A rate change closes the old input's gate within three edges of the old clock
and then opens the new one within three edges of the new clock, about 15 ns
in all at either rate. The output stays low in between, and no output pulse
may be shorter than 720 ps. Both sources of a mux must run while it switches.
Software must hold each rate select for at least 30 ns after a change, so that
each switch completes before the next one begins.

The select flops have no reset. Power-on reset only turns the request toward
the low input and leaves the switch to the handshake, so a power-on reset at
the high rate still stops the high clock before the low clock starts. Both
sources must therefore run during power-on reset.

The select gates are ICGs of the active-high, latch-based kind. Their enable
must be stable before the rising edge of the source clock and through the high
phase (Clock gating timing checks, section 2). The library's gating checks
stay on and nothing disables them (same reference, section 3). The select is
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
The PDK has no 2:1 mux cell, so each is an AO22 (``u_mux``) with an inverter
on ``scan_mode`` (``u_select_inv``). Both clock arcs stay positive unate, and
the constraints name the pins of ``u_mux``.

Forwarded clocks
----------------

The display engine launches the dp lanes on ``dp_ls_clk``, and the transport
layer samples the tl lanes and launches the credit returns on ``tl_tp_clk``.
Each is driven by a ``dpin_clock_buffer`` (``u_ls_fwd_buf``, ``u_tp_fwd_buf``)
whose input lies behind the scan mux, on the same tree as the port
registers. In shift both ports therefore carry scan_clk.

The port budgets count from the mean clock arrival at the port registers, so
the neighbour sees them as stated here only if the forwarded edge leaves the
pin at that same mean. The layout taps each forwarded buffer from the net of
its tree whose arrival, with the buffer and the wire to the pin, best matches
the mean arrival of the interface's port registers, and picks the buffer cell
that brings the two closest. The port registers are the dp input registers
for ``dp_ls_clk``, and the tl output, ready and credit registers for
``tl_tp_clk``. A flow stage after the clock trees makes this choice at
nominal delay with the slow corner loaded, and fails when the pin lies more
than 10 ps from the mean. The difference must stay within the 30 ps window
that sign-off holds the port registers to, at SS, TT and FF in high and low.
The own clock check measures it on the routed layout with one corner loaded,
and on the layout of run 013 it is at most 2.5 ps (interface specification,
section Forwarded clocks).

The constraints define ``dp_ls_clk`` and ``tl_tp_clk`` as generated clocks on
their ports, from ls_clk and tp_clk in the functional modes and from scan_clk
in shift.

Case analysis
-------------

- In high and low, ``scan_mode`` and ``scan_en`` are 0. In shift both are 1.
- In each functional mode, the enable of the deselected mux gate is set to 0,
  which blocks the deselected source at that gate. The selected gate keeps
  its timed enable path.
- Each select gate gets its clock gating checks in the mode that selects it,
  at every corner.
- Pulse width must be clean on both mux outputs at both rates and every
  corner (Five techniques for OCC circuits at clock tree synthesis, sections
  4.2 and 5.3). Sign-off's timing reports give pulse width at register clock
  pins only, so this check is pending at the select gates and mux outputs,
  and the clock mux pulse simulation stands in for it.

In shift the paths that cross domains in the functional modes become paths of
one clock. The scan muxes follow the functional muxes, so scan_clk reaches the
ls and tp trees through one mux fewer than their functional sources. The flow
builds the four trees one at a time. It does not balance them from scan_clk
as one group (the practice of Five techniques for OCC circuits at clock tree
synthesis, section 3.2), so these paths rest on hold repair. The own clock
check reads the skew from scan_clk over all registers in shift.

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

The outline is derived from the cell and macro areas at 53% starting
utilization (cell and macro area over the L's area). The L is three quarters
of its bounding box, and the box is 1.6:1.

The plan started from about 48,000 cells at 0.13 um2 on average (6,200 um2)
and ten macros (2,715 um2), which gave an L of about 16,800 um2 in a box of
189 x 118 um. The synthesis netlist holds more cell area than that estimate,
and the floorplan script takes the areas from the three-stream netlist itself.
On the frozen RTL, the floorplan stage's size report (not quoted in the run
records) gives:

- standard cells 8,472.9 um2, and eight macros 6 x 8.36 x 33.6 +
  2 x 8.36 x 28.0 = 2,153.5 um2 by their LEF outlines,
- L area (8,472.9 + 2,153.5) / 0.53 = 20,049.9 um2,
- a box at 1.6:1 whose three quarters hold that area, rounded up to whole
  rows and sites, and with a 1.08 um margin on each side a die of
  209.952 x 131.220 um (27,549.9 um2),
- notch x > 104.976 um and y > 65.610 um, so each quarter is about
  105.0 x 65.6 um and the die's L covers 20,662.4 um2,
- starting utilization 0.528 of the L's core area (20,113.2 um2).

The RTL change of run 013 moves the cell area a little but gives the same
outline.

RTL freeze
----------

The RTL is frozen at the layout of run 010 (flow and RTL of commit bad168b):
an L-shaped die of 209.952 x 131.220 um, a bounding box of 27,549.9 um2, with
the northeast quarter beyond x = 104.976 um and y = 65.610 um left to the
transport layer. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and CI also holds the testbench to its
coverage bar. The one change since is the forwarded clock buffer wrapper
(run 013), for finding F1 (Vryheid-DPIN design review).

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
     - 131.2
     - ``dp_lane0`` to ``dp_lane3`` in lane order, ``dp_ls_clk``
     - 137
     - 0.96
   * - Notch, west face
     - 65.6
     - ``tl_lane0_*``
     - 66
     - 0.99
   * - Notch, south face
     - 105.0
     - ``tl_lane1_*``, ``tl_credit_*``, ``tl_tp_clk``
     - 76
     - 1.38
   * - South
     - 210.0
     - AHB, clocks, resets, scan
     - 116
     - 1.81

Pins on the west edge and the notch's west face use M4, and pins on the south
edge and the notch's south face use M5. Both layers have a 48 nm track pitch,
so all edges have ample room.

Macro columns
-------------

Each queue's two macros stand stacked in one column in the west arm, in
orientation R0 or MY only. Their pins face a channel that holds the queue's
packer, write registers, read registers and pointers.

A stream column is two macros with a small gap, 68.0 um tall, from
y = 128.79 um under the north edge down to y = 60.75 um. It is taller than the
northwest quarter, so its south end stands 4.9 um below the notch's south
face. The SDP column runs down to y = 72.09 um. The read mux and the corner
pipeline lie south of the columns. Each macro has a halo of 2.16 um on its
west side and 1.08 um elsewhere.

Each channel is sized by the logic of the unit that owns its queue, at 60%
fill over the column's height. The figures below are the floorplan stage's
report on the frozen outline. The channels need what they needed in run 008,
whose smaller box left 49.0 um in the arm.

.. list-table::
   :header-rows: 1

   * - Column
     - Logic (um2)
     - Channel needed (um)
     - Channel given (um)
   * - Each of the three stream queues
     - 660.2
     - 16.24
     - 14.53
   * - SDP queue and SDP writer
     - 157.7
     - 6.48
     - 5.80

The channels need 55.21 um, and the west arm leaves 49.40 um once the columns,
their halos and an 8.1 um channel along the notch's west face for transport
lane 0 are taken out. Each channel gets its share of what is left, and the
logic that does not fit spills south of the columns.

M5 to M7 pass over the macros. The read data leaves each column at its south
end and turns east to the packetizer.

Other units
-----------

- The lane FIFO and the lane distributor sit at the inner corner of the L,
  beside both notch faces.
- The credit sync sits near the credit pins on the notch's south face.
- The read mux, corner pipeline, packetizer and scheduler fill the south arm
  between the columns and the inner corner.
- The registers sit in the south arm by the south edge. The placer puts
  each clock mux and scan mux where the pull of its nets leaves it, in
  ``dpin`` up to 90 um from its pins (run 018). ``dpin4`` places its ls
  clock root (section Four-stream cell dpin4).

Power grid and layers
---------------------

- M1 and M2 rails along the standard cell rows.
- M5 and M6 straps over the whole L.
- Straps over each macro that land on its M4 rails: M5 every 2.7 um, and
  two M7 pairs that take the macro's current straight up to M8, since the
  thin M6 straps alone carried it sideways for up to 8 um (run 010).
- M8 straps every 8.1 um and M9 straps every 16.2 um over the whole L. The
  M9 straps form the block's supply pins.
- Every M5 strap in the south arm reaches the rail on the notch's south
  face. The grid tool cuts a strap back to its last via where it meets a
  signal pin, and the notch-face pins move clear of the straps only after
  the grid is built, so the grid is built again until no pin moves. Before
  release 1.2's final layouts, 15 of ``dpin``'s 16 VDD straps there stopped
  0.54 um short of the face, and the top row under the notch had its VDD
  rail fed from its west end only (run 026).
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
- Register banks with an enable (lane FIFO entries, packer rings, SDP
  buffers, counters, read registers) are clock gated by ``dpin_clock_gate``,
  an ICG whose SE input is driven by ``scan_en``.


Resets
======

Each domain has an active-low reset port: ``core_rst_n``, ``ls_rst_n``,
``tp_rst_n`` and ``hresetn``. A ``dpin_reset_sync`` in each domain asserts at
once and releases on the second clock edge. ``hresetn`` is released
synchronously to hclk and also resets the AHB front end directly (section
Configuration and counters). Every other control
register has a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset.

Storage without reset
---------------------

The storage arrays below have no reset. Their contents are used only where reset
pointers, counts or valid flags say that they were written since the reset.

- the word rings and closed-packet records of the stream packers,
- the SDP buffers,
- the deskew FIFO entries and the ingress slot and word registers,
- the lane FIFO entries, which a FIFO clear loads with zeros but a reset
  leaves alone,
- the held counter copies for the snapshot, which hclk reads only after a
  capture.

Each word or row of this storage is clock gated through ``dpin_clock_gate``,
and a word that can fill over two cycles has a gate of its own.

Clock mux power-on
------------------

Power-on reset turns each mux toward its low-rate input, so ls_clk and tp_clk
run while their domains are in reset. The mux request and its rate select bit
in CTRL are reset only at block power-on, which for the ls mux is ``ls_rst_n`` and
``hresetn`` asserted together, and for the tp mux ``tp_rst_n`` and ``hresetn``
together. Any time both resets of a pair are low at once counts as together.
The combined reset is synchronized in each source clock inside the
mux. A reset of one domain alone therefore keeps the running rate.

Two-clock FIFO reset handshake
------------------------------

This applies to the queues (written on ls_clk, read on core_clk) and to the
lane FIFO (written on core_clk, read on tp_clk). Each side of a FIFO has a
``dpin_fifo_reset_link``, which sends an in-reset flag to the other side and
returns an acknowledge, each through a ``dpin_sync``. A side is ready, and
its FIFO port in use, only when its own handshake and the other side's have
both ended.

#. The side that enters reset raises its flag. It keeps its pointers and its
   entries, and its port stays not ready until it sees the acknowledge or the
   other side's own flag, even when its domain reset has already ended.
#. The other side, on seeing the flag, waits three of its cycles, in which a
   queue read decided on an older view is still taken and the foreign
   pointer settles. It then finishes the packet that it has started (below),
   clears its own pointers and raises the acknowledge.
#. The resetting side then clears its pointers, drops its flag one cycle
   later, waits for the acknowledge to drop and two more cycles.
#. The other side drops the acknowledge when the flag has dropped and uses
   the foreign pointer again after two more cycles. Both sides are then
   empty.

A packet whose header has left on the lanes is always finished, with these
rules on the side that sees the flag:

- A queue's read side (core) reads the packet that it is reading to its end,
  and a start that is already waiting. The macros are not reset, so the data
  is still there.
- The lane FIFO's read side (tp) sends the entries of the current packet that
  are present and, when none is present, produces zero beats from its read
  port up to the beat count of the first beat. The padding beats leave on
  the lanes and are counted as sent credits, since the core charged the whole
  packet at its grant.
- A queue's write side (ls) aborts a packet that it is writing and takes no
  new packet. These drops are not counted.
- The lane FIFO's write side (core) discards the rest of the packet that it
  is writing, and every beat up to the next first beat.

When both sides are in reset together, each side sees the other's flag while it
is itself in reset. It then clears its pointer and acknowledges at once, since
neither side uses the FIFO, and the pair cannot wait on each other.

A reset of one domain alone
---------------------------

Core (``core_rst_n``)
   The queues and the lane FIFO run the handshake above. The packet in flight
   on the lanes is finished or padded, and packets not yet started in the
   queues are lost. The available credits are lost, but the tp domain keeps,
   per path, the credits sent and returned. The scheduler re-baselines from
   them (section Re-baselining), so the available credits are the initial
   credits less those outstanding. The committed configuration is sent to the
   core again, and grants start after both. The packet counts clear, and so
   do the gap count and its running largest value, which ends the open
   PACKET_GAP interval without a report.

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
   The credit sync flags the restart to the core, which stops granting. Once
   an update shows the cleared counts with the lanes idle, the scheduler
   re-baselines to the initial credits and grants again. The transport rate
   is kept.

hclk (``hresetn``)
   The registers return to their reset values, except the rate selects. The
   other domains keep their last committed configuration, and the committed
   copy is kept. A configuration transfer in progress is cleared without a
   capture. A snapshot in progress is cleared without a copy into hclk, and a
   snapshot request that has already left hclk is still captured in the
   core. The capture restarts the running largest value of the gap count, so
   that interval of PACKET_GAP is lost. While ``hresetn`` is low, AHB
   transfers complete at once with no effect. A transfer taken after
   ``hresetn`` rises but before the synchronized reset has ended is held
   with wait states and performed after it, two wait states for an address
   phase at the first edge and one at the second (section Configuration and
   counters).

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
     - about 48,000 (47,971 at NUM_STREAMS 3 in run 001, 48,761 on the
       frozen RTL in run 012)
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
     - at most 7 core cycles (6 as built)
     - assertions in the packetizer
   * - Clock mux output pulses
     - none under 720 ps, switching each way, also at reset assertion and
       release
     - own simulation
   * - Gating checks at both muxes
     - clean at both rates and every corner
     - sign-off
   * - Pulse width at both mux outputs and select gates
     - clean at both rates and every corner
     - pending, since sign-off's reports lack it. The own pulse simulation
       stands in

The workload run measures ``packet_cycles`` over at least 20 bursts at high
rate. The figure is the largest number of core cycles between the first beats
of the two packets of a burst entering the lane FIFO, and the testbench reads
it from PACKET_GAP at the ports.

- Each burst is k = 2 packets of 256 bytes, queued on one path with credits
  for both while the scheduler is off. The lanes have been idle for more than
  255 core cycles, so the gap count is saturated and the lane FIFO is empty.
- A commit enables the scheduler. From 0, 3 or 6 hclk cycles after the COMMIT
  write the testbench writes SNAPSHOT on twelve hclk cycles in a row. The
  transfer holds the first write until it ends, the writes that meet the
  first snapshot are ignored, and the first write after its end starts a
  second snapshot. The captures of the two lie R = 18 to 20 core cycles apart
  in the own simulation with probes (Vryheid-DPIN verification, section
  Throughput figure).
- The burst is sent once for each of the three delays, and its value is the
  smallest of the three readings.

When the first capture falls after the first first beat and the second
within one spacing g after the second first beat, the interval between them
reads exactly g. An earlier interval reads the saturated count, and a later
one the open count after the second first beat, which is larger. A misplaced
reading is therefore too high, never too low, and the smallest reading equals
the spacing when R is at most k x g (34 at Gen4). The first capture follows
the first first beat by 12 to 15 cycles at every delay, because the transfer
holds the SNAPSHOT write, so the second falls 13 to 18 cycles after the second
first beat. The run fails when a burst stalls, when a burst's value is not 17
or when fewer than 20 bursts are measured. The same run asserts that, in
sustained traffic, no tp cycle passes idle on a lane while a whole packet is
queued with credits and ready is high.


Four-stream cell dpin4
======================

``dpin4`` is the same RTL built with four streams, as a second hand-off cell
beside ``dpin``. The define ``DPIN4`` names the top ``dpin4`` and sets
NUM_STREAMS to 4, and nothing else in the RTL differs. Ports, clocks, modes,
the register map, port budgets and throughput are those of ``dpin``. The
register map already holds four STREAM_CFG and SDP_CFG entries, and in
``dpin4`` the fourth stream's entries, counters and IRQ bit are live.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``dpin``
     - ``dpin4``
   * - Streams, packers, stream queues
     - 3
     - 4
   * - Scheduler queues (streams and SDP)
     - 4
     - 5
   * - Register file macros
     - 6 x 128x64, 2 x 64x64
     - 8 x 128x64, 2 x 64x64
   * - Register file power for IR drop
     - 29 mW
     - 37 mW
   * - Cells after synthesis, macros included
     - 48,873 (run 019)
     - 55,205 (run 019)
   * - Die box and notch
     - 209.952 x 131.220 um, notch beyond (104.976, 65.610)
     - 226.476 x 141.480 um, notch beyond (113.238, 70.740)
   * - Limits
     - ``signoff/dpin.limits.toml``, die area at most 27,550 um2
     - ``signoff/dpin4.limits.toml``, cell ceiling 114,000, die area at
       most 32,042 um2

Outline
-------

The floorplan sizes the L from the four-stream netlist exactly as for
``dpin``:

- standard cells 9,654.4 um2 and ten macros 8 x 8.36 x 33.6 +
  2 x 8.36 x 28.0 = 2,715.3 um2 by their LEF outlines,
- L area (9,654.4 + 2,715.3) / 0.53 = 23,339.2 um2,
- a die of 226.476 x 141.480 um (32,041.8 um2 of box, 24,031.4 um2 of L),
  with the notch beyond x = 113.238 um and y = 70.740 um,
- starting utilization 0.528 of the L's core area (23,438.8 um2).

The plan's estimate from 57,000 cells at 0.13 um2 each would have given a
smaller L. The cells of this design average 0.17 um2, so the outline comes
from their measured area (design review, D1). The outline is frozen at the
layout of run 021.

Pins keep their sides and order. On the larger box the pitch grows:

.. list-table:: Pins by edge in dpin4
   :header-rows: 1
   :widths: 20 12 48 10 10

   * - Edge
     - Length (um)
     - Ports
     - Pins
     - um per pin
   * - West
     - 141.5
     - ``dp_lane0`` to ``dp_lane3`` in lane order, ``dp_ls_clk``
     - 137
     - 1.03
   * - Notch, west face
     - 70.7
     - ``tl_lane0_*``
     - 66
     - 1.07
   * - Notch, south face
     - 113.2
     - ``tl_lane1_*``, ``tl_credit_*``, ``tl_tp_clk``
     - 76
     - 1.49
   * - South
     - 226.5
     - AHB, clocks, resets, scan
     - 116
     - 1.95

Macro columns
-------------

Five columns stand in the west arm: the four stream queues by index from the
west, then the SDP queue. A stream column runs from y = 139.05 um down to
71.01 um, 0.27 um above the notch's south face, and the SDP column down to
82.35 um. The stream channels need 16.24 um each and the SDP channel 6.48 um,
71.46 um in all, against the 46.06 um that the arm leaves, so each stream
channel gets 10.47 um and the SDP channel 4.18 um. More of each queue's logic
spills south of its column than in ``dpin``.

Clock roots and trunks
----------------------

About 10,800 ls sinks fill the west arm, most of them below y = 75 um. The
placer would leave the ls clock mux and scan mux where the pull of their
nets puts them, which in ``dpin`` was 90 um east of the ls ports and cost
35 ps of ls insertion (run 018). In ``dpin4`` those cells are placed after
global placement on the south edge, halfway between the ls ports and the
middle of the west arm, and legalized there. After the first tree call,
which balances the gated branches of every tree, each domain's trunk is
built again from its scan mux output alone. The reasoning and the figures
are in run 020, where ls insertion at SS fell from 394.2 to 365.2 ps. Both
steps were first taken for ``dpin4`` alone. From release 1.2 they are the
flow's settings for both cells, because ``dpin`` as released in 1.1 had an ls
insertion of 401.5 ps at SS, 421.6 ps with the 5% derate, against 420 ps
through a mux (run 022).


Spare cells
===========

Both cells carry spare cells from release 1.2 on, so that a change of
function after hand-off can be made in the metal layers alone. They are not
part of the function: they are added to the placed layout by a flow stage,
never appear in the RTL or the synthesis netlist, and are counted apart from
the function's cells in every table.

Cluster
-------

Each cluster holds the cells that a small logic change needs most, taken at
regular threshold voltage (RVT). The flow finds each combinational master in
the kit by its truth table and drive, and the flop, clock gate and tie cell
by their pins and function, so no cell name is typed into the stage.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30

   * - Function
     - Count
     - Master (as found)
   * - Inverter
     - 2
     - INVx2
   * - Buffer
     - 1
     - BUFx4
   * - NAND2, NOR2
     - 2 each
     - NAND2x1, NOR2x1
   * - AOI22, OAI22, XOR2
     - 1 each
     - AOI22x1, OAI22x1, XOR2x1
   * - Scan flop
     - 2
     - SDFHx1
   * - Clock gate
     - 1 in every second cluster
     - ICGx1
   * - Tie low
     - 1
     - TIELOx1

Every input of a cluster is tied low by the cluster's own tie cell, so no
input floats and none is tied to a rail directly. No function in the cluster
needs a high input to rest in a defined state, so there is no tie-high cell.
The outputs are left open. A cluster takes two rows and about 3.4 to 3.9 um,
about 1.8 um2 (2.1 um2 with the clock gate).

Region and grid
---------------

The stage reads the floorplan from the database. Clusters may stand in the
rows of the L, less the notch, the macros with their halos (the placement
blockages) and a strip of 4.32 um in front of each macro column's pin edge.
That strip holds the macro pins' hold buffers (about five of 0.4 um per
input) and the write and read registers. Where a channel leaves less than a
cluster's width beside its strip, as ``dpin``'s SDP channel does, the whole
channel is left out.

- A coarse grid of 19 um covers the L. A square grid of pitch P leaves no
  point further than P / sqrt(2) from a grid point, 13.4 um here, and
  14.1 um to the far corner of a 1 um bin. The pitch must stay under
  19.5 um, because the reach is checked to each bin's far corner and aims
  0.5 um inside 15 um.
- A fine grid of 14 um (9.9 um reach) covers the control logic: the
  scheduler, the packetizer with the queue read mux, and the credit sync.
  Each area is found from its unit's registers after global placement, as
  the middle 80% of their spread in x and in y.
- Each grid point outside the notch takes one cluster, at the least crowded
  free spot within 4 um (further for points on a macro). Crowding is the
  function's cell area in 1 um bins after global placement, so the clusters
  displace as few of the scheduler loop's cells as the grid allows.
- Points that move off a macro leave gaps in the channels. The stage then adds
  a cluster beside the furthest occupied bin until the far corner of every
  occupied bin of the region lies within 14.5 um of a cluster, and fails if
  that cannot be reached. The
  0.5 um margin inside the 15 um reach covers the moves of legalization, the
  clock trees and repair, which took cells up to 0.31 um further out in the
  first layouts (run 023).
- Cells inside the pin strips are served from beside them. A channel that is
  strip throughout (between the last stream column and the SDP column in
  both cells) is served from across its neighbouring column, about 21 um
  away.

On the layouts of release 1.5 (run 033) this gives 86 clusters (1,161
cells, 166.8 um2) in ``dpin`` and 97 clusters (1,310 cells, 188.2 um2) in
``dpin4``, 1.53% and 1.52% of the function's standard-cell area, against
about 1% planned. The fine grid over the control logic and the clusters
added to close the gaps (15 and 18) account for the difference. Outside the
pin strips no cell lies further than 14.1 um from a cluster. The clusters
added to close the gaps follow the global placement, so their count moves
from one layout to the next.

Insertion and protection
------------------------

- The stage runs after the function's global placement and before scan
  stitching and clock tree synthesis. Clusters are placed fixed, and detailed
  placement legalizes the function around them.
- Each spare flop has D tied low and SE on ``scan_en``. Its clock pin is on
  the root clock of the domain whose registers are nearest to the cluster
  (the output of that domain's scan mux), so clock tree synthesis balances it
  as a sink of that domain, and chain stitching puts it in that domain's
  chain. The chain count stays eight.
- The clock gate has its clock, enable and test enable tied low.
- Every spare gate, the tie cells and their nets are marked do-not-touch when
  inserted, so timing repair, buffer removal and resizing leave them alone,
  and filler insertion goes round them. The spare flops are marked once the
  clock trees are built, because the tree builder stops at a flop that must
  not be touched.

A spare flop with a tied clock would be a register clock pin without a
clock, which the timing checks refuse, and a later use would have to add a
sink to a balanced leaf against hold margins of a few ps. Clocking each flop
from the start avoids both.

Metal-only changes
------------------

A change that uses spare cells connects their inputs and outputs on M2 to
M7 and changes nothing else. A spare flop is used through D and QN only: its
clock and its place in the chain stay as built. Sign-off judges such a
change with the cell's metal-only configuration (``signoff/dpin_metal.toml``
and ``signoff/dpin4_metal.toml``), which starts from the released route DEF
and keeps the base layers (every cell, tap and fill in its place), the pins,
the pin order and the outline. The steps of such a change, as the PACKET_GAP
change of release 1.3 took them on the layouts of release 1.2, are in the
integration notes, section Spare cells and metal-only changes.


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
