=====================================
Vryheid-DPIN interface specification
=====================================

The block talks to three neighbours: the display engine on the display lanes,
the router's transport layer on the transport lanes and the credit return, and
the fabric on AHB-Lite. Each interface runs in a clock domain of its own, and the
two link domains are clocked by muxed clocks that the block forwards to the
neighbour. Behaviour inside the block is described in the specification
(Vryheid-DPIN specification). This document gives what is seen at the ports
and in the registers.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 18 36

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 1.0 GHz from the SoC PLL
   * - ``hclk``
     - in
     - 1
     -
     -
     - Fabric clock, 400 MHz
   * - ``ls_clk_uhbr20``
     - in
     - 1
     -
     -
     - Display PLL output for UHBR20, 625 MHz
   * - ``ls_clk_uhbr10``
     - in
     - 1
     -
     -
     - Display PLL output for UHBR10, 312.5 MHz
   * - ``tp_clk_gen4``
     - in
     - 1
     -
     -
     - Router PLL output for Gen4, 625 MHz
   * - ``tp_clk_gen3``
     - in
     - 1
     -
     -
     - Router PLL output for Gen3, 312.5 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - Shift clock, 100 MHz
   * - ``dp_ls_clk``
     - out
     - 1
     -
     -
     - Forwarded ls_clk. The display engine clocks the ``dp_`` ports from it
   * - ``tl_tp_clk``
     - out
     - 1
     -
     -
     - Forwarded tp_clk. The transport layer clocks the ``tl_`` ports from it
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core domain reset, active low
   * - ``ls_rst_n``
     - in
     - 1
     - async
     -
     - Display lane domain reset, active low
   * - ``tp_rst_n``
     - in
     - 1
     - async
     -
     - Transport domain reset, active low. It also resets the transport
       layer's lane receiver and credit pool
   * - ``hresetn``
     - in
     - 1
     - hclk
     - in 1.25 ns
     - AHB domain reset, active low. Asserted at any time and released within
       its budget after a rising edge of hclk. Resets the AHB front end
       directly
   * - ``dp_lane0_data`` to ``dp_lane3_data``
     - in
     - 32
     - ls_clk
     - in 45%
     - Lane word
   * - ``dp_lane0_ctrl`` to ``dp_lane3_ctrl``
     - in
     - 1
     - ls_clk
     - in 45%
     - Control flag of the lane word
   * - ``dp_lane0_valid`` to ``dp_lane3_valid``
     - in
     - 1
     - ls_clk
     - in 45%
     - A word is present on the lane
   * - ``tl_lane0_data``, ``tl_lane1_data``
     - out
     - 64
     - tp_clk
     - out 40%
     - Low (lane 0) and high (lane 1) half of a beat
   * - ``tl_lane0_valid``, ``tl_lane1_valid``
     - out
     - 1
     - tp_clk
     - out 40%
     - The lane holds a beat half
   * - ``tl_lane0_ready``, ``tl_lane1_ready``
     - in
     - 1
     - tp_clk
     - in 40%
     - The transport layer takes the lane's beat half. Drives the lane's
       output register enable directly
   * - ``tl_credit_valid``
     - in
     - 1
     - tp_clk
     - in 40%
     - A credit return is present
   * - ``tl_credit_path``
     - in
     - 3
     - tp_clk
     - in 40%
     - Credit path of the return
   * - ``tl_credit_count``
     - in
     - 5
     - tp_clk
     - in 40%
     - Credits returned, 0 to 31
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - in 1.25 ns
     - Slave select. Feeds the HREADYOUT and access-enable flops directly
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - in 1.25 ns
     - Byte address in the 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - in 1.25 ns
     - Transfer type. Feeds the HREADYOUT and access-enable flops directly
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - in 1.25 ns
     - Write. Feeds the HREADYOUT and access-enable flops directly
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - in 1.25 ns
     - Transfer size, any size acts as a word
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - in 1.25 ns
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - in 1.25 ns
     - Bus ready. Feeds the HREADYOUT and access-enable flops directly
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - out 1.25 ns
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - out 1.25 ns
     - Transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - out 1.25 ns
     - Tied to OKAY (0)
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - out 1.25 ns
     - Interrupt, active high, level
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 1 selects scan_clk for all registers
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 1 shifts the chains
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - in 40%, shift
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - out 40%, shift
     - Chain outputs, 0 until the chains are stitched

Port timing
-----------

A budget in percent is a share of the period of the port's clock in the mode.
Thus 45% is 720 ps at UHBR20 and 1.44 ns at UHBR10, and 40% is 640 ps at Gen4
and 1.28 ns at Gen3. The scan budget is our choice, since no requirement gives
one.

Budgets count from the mean clock arrival at our port registers. An input may
take up to its budget from that edge to valid data at our pin, and must not
change before that edge (minimum input delay 0). An output is valid at our pin
within its budget after that edge. Inputs are timed with a BUFx2_ASAP7_75t_R
driver and outputs with a 5 fF load.

Each input drives one flip-flop close to its pin, and each output comes
straight from a flip-flop, with two exceptions. ``tl_lane0_ready`` and
``tl_lane1_ready`` drive their lane's output register enable directly, because
a sender on a valid and ready stream must know in the same cycle whether its
beat was taken. ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite`` and
``ahb_hready`` feed the HREADYOUT and access-enable flops directly, so that
writes need no wait state. ``hresetn`` is a reset and reaches many flops
(section Resets).

Forwarded clocks
----------------

``dp_ls_clk`` and ``tl_tp_clk`` are copies of ls_clk and tp_clk for the
display engine and the transport layer. Each is driven by its own buffer
(``u_ls_fwd_buf``, ``u_tp_fwd_buf``) that the layout taps from our clock tree,
so that the forwarded edge leaves the pin at the mean clock arrival of the
interface's port registers: the dp input registers for ``dp_ls_clk``, and the
tl output, ready and credit registers for ``tl_tp_clk``. The table gives the
measured difference, pin less register mean, on the layout of run 013 with
the 5 fF load of the constraints.

.. list-table:: Forwarded clock at the pin against its port registers (ps)
   :header-rows: 1

   * - Port
     - Registers
     - SS
     - TT
     - FF
   * - ``dp_ls_clk``
     - 136
     - +0.9
     - -1.1
     - -2.5
   * - ``tl_tp_clk``
     - 149
     - +1.7
     - +0.9
     - +0.2

The figures are the same at the high and the low rate to 0.1 ps. Sign-off
holds the port registers within 30 ps of their mean, and the budgets above
count from the register nearest the mean of the whole clock domain, which lies
2 to 4 ps from the port registers' mean on this layout (Vryheid-DPIN design
review, finding C4). A neighbour that times its side from the forwarded edge
at our pin must therefore keep 7 ps beyond each budget, the 2.5 ps of the
table and those 4 ps rounded up:

- Our inputs (dp lanes, tl ready and credit return) must not change sooner
  than 7 ps after the forwarded edge at our pin, and must settle no later than
  the budget less 7 ps (713 ps at 625 MHz, 1,433 ps at 312.5 MHz for the dp
  lanes, 633 ps and 1,273 ps for the tl inputs).
- For our tl outputs, the transport layer's setup requirement from our pin,
  counted from the forwarded edge, must be at most the 40% budget less 7 ps,
  and its hold requirement at most -7 ps.

The balance holds for a load of 5 fF on the forwarded pin. At SS the pin moves
1.2 ps later for each further femtofarad on ``dp_ls_clk`` and 0.5 ps on
``tl_tp_clk``, as read in the review of the change on the layout of run 013
(Vryheid-DPIN design review, finding C6). Run 013 judged the balance at 5 fF
alone. In shift both ports carry scan_clk, because their buffers lie
behind the scan muxes. A change of ``scan_mode`` can cut a short pulse at both
pins, so it must change only while the neighbours' logic on these clocks is in
reset or in test.

Display lanes
=============

In each ls_clk cycle a lane may present one 32-bit word, marked by
``dp_laneN_valid``, with a control flag ``dp_laneN_ctrl``. A word with the flag
clear is a data word. A word with the flag set is a control word, and its code
is in ``data[7:0]``.

.. list-table:: Control codes
   :header-rows: 1
   :widths: 12 12 76

   * - Code
     - Name
     - Handling
   * - 0x01
     - MTPH
     - MTP header. Slot 0 of each MTP on all four lanes. Lane 0's MTPH
       carries ACT in ``data[8]``
   * - 0x02
     - FILL
     - Dropped
   * - 0x05
     - SS
     - Opens a secondary data packet, not stored
   * - 0x06
     - SE
     - Closes a secondary data packet, not stored
   * - other
     - (for example BS 0x03, BE 0x04)
     - Stream control word, carried as control payload

The lanes may be skewed from each other by up to 7 words, and each lane may
drop valid for a cycle independently. At no time may one lane have delivered
more than 7 words beyond another, valid drops included. A slot is one word on each lane, and 64
slots form an MTP. How the ingress aligns the lanes, applies the slot table
and sorts the words into packets is given in the specification, sections
Display lane framing and Packets.


Transport lanes
===============

Each transport lane is a 64-bit valid and ready stream. A half beat moves on a
rising edge of tp_clk where the lane's valid and ready are both high. Lane 0
carries bits [63:0] of each beat and lane 1 bits [127:64], and both lanes carry
the beats in the same order.

- Once valid is high on a lane, it stays high and the data stays unchanged
  until ready takes the half beat.
- Ready may change in any cycle and may be high while valid is low.
- The lanes run independently. One lane can run ahead of the other by at most
  three half beats (its 2-entry buffer and its output register).
- There is no framing signal. The first beat of a packet holds the tunnel
  header in lane 0 ``data[31:0]``, and the length in the header gives the
  number of beats. The header and its HEC are given in the specification,
  section Tunnel packets.
- Packets are whole on the lanes, header first. Only ``tp_rst_n`` can cut
  a packet short.

The transport layer must take both lanes at the full rate of tp_clk for the
block to reach its throughput.

Credit return
-------------

The transport layer returns credits with ``tl_credit_valid``, the credit path
``tl_credit_path`` and the count ``tl_credit_count``. A return is taken on
each tp_clk edge where valid is high, at most one per cycle. A count of 0 is
legal and does nothing. One credit stands for one beat (16 bytes) that the
transport layer has passed on from its buffer for that path. Returns made while
the tp domain is in reset are ignored.


AHB-Lite registers
==================

The slave decodes a 4 KB window of 32-bit registers.

- An access acts on a whole word. ``ahb_haddr[1:0]`` and ``ahb_hsize`` are
  ignored, and a write stores all 32 bits of ``ahb_hwdata``.
- Writes complete with no wait state, except where a write is held (section
  Where requests meet). Reads take one wait state.
- ``ahb_hresp`` is always OKAY. IDLE and BUSY transfers complete with no
  wait state and no effect.
- Unmapped addresses read 0, and writes to them are ignored. Writes to
  read-only registers and to bits not listed are ignored, and bits not listed
  read 0.
- A read directly after a write to the same register returns the written
  value.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 8 22 10 30

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset and meaning
   * - 0x000
     - ID
     - [31:0]
     - id
     - RO
     - 0x4450_0100
   * - 0x004
     - CTRL
     - [0]
     - ls_rate_high
     - RW
     - 0. 1 selects UHBR20. Acts at once and must then be held for at
       least 30 ns. Reset only at block power-on
   * -
     -
     - [1]
     - tp_rate_high
     - RW
     - 0. 1 selects Gen4. Acts at once and must then be held for at least
       30 ns. Reset only at block power-on
   * -
     -
     - [8]
     - ingress_enable
     - RW
     - 0. Takes effect at the next COMMIT
   * -
     -
     - [9]
     - sched_enable
     - RW
     - 0. Takes effect at the next COMMIT
   * - 0x008
     - COMMIT
     - [0]
     - commit
     - W, R
     - 0. Writing 1 starts a configuration transfer. Reads 1 while a
       transfer is in progress or waits for a domain in reset
   * - 0x00C
     - IRQ_STATUS
     - [4:0]
     - overflow
     - W1C
     - 0. Bit q is set when queue q dropped a packet for want of room
       (section Where requests meet). Bit 3 reads 0
   * -
     -
     - [5]
     - sdp_drop
     - W1C
     - 0. A counted SDP drop: any cause except an SDP queue that is not
       ready
   * -
     -
     - [6]
     - align_error
     - W1C
     - 0. The ingress lost alignment
   * - 0x010
     - IRQ_ENABLE
     - [6:0]
     - enable
     - RW
     - 0. ``ahb_irq`` is the OR of the status bits whose enable is set.
       Bit 3 reads 0
   * - 0x014
     - SNAPSHOT
     - [0]
     - snapshot
     - W, R
     - 0. Writing 1 copies all counters into the readable copies. Reads 1
       while a snapshot is in progress or waits for a domain in reset
   * - 0x020 + 4s
     - STREAM_CFG[s], s = 0 to 3
     - [6:0]
     - hop_id
     - RW
     - s + 8. HopID of the stream's packets
   * -
     -
     - [10:8]
     - credit_path
     - RW
     - s. Credit path of the stream queue
   * -
     -
     - [23:16]
     - weight
     - RW
     - 17. Scheduler weight in credits, 0 disables the queue
   * - 0x030 + 4s
     - SDP_CFG[s], s = 0 to 3
     - [6:0]
     - sdp_hop_id
     - RW
     - s + 16. HopID of the stream's SDPs
   * -
     -
     - [10:8]
     - sdp_credit_path
     - RW
     - 4 + s. Credit path of the stream's SDPs
   * - 0x040
     - SDP_QUEUE_CFG
     - [23:16]
     - weight
     - RW
     - 17. Scheduler weight of the SDP queue, 0 disables it
   * - 0x060 + 4p
     - CREDIT_INIT[p], p = 0 to 7
     - [9:0]
     - credits
     - RW
     - 34. Initial credits of credit path p
   * - 0x100 + 4i
     - SLOT_TABLE[i], i = 0 to 7
     - [4j+2:4j], j = 0 to 7
     - slot 8i + j
     - RW
     - 0. 0 leaves the slot unallocated, s + 1 gives it to stream s, and
       values above the stream count act as 0 (4 to 7 in ``dpin``, 5 to 7
       in ``dpin4``)
   * - 0x200 + 4q
     - PKT_COUNT[q], q = 0 to 4
     - [31:0]
     - packets
     - RO
     - 0. Packets granted from queue q, as of the last snapshot
   * - 0x220 + 4q
     - DROP_COUNT[q], q = 0 to 4
     - [31:0]
     - drops
     - RO
     - 0. For q = 0 to 2, packets of stream q dropped for want of room in
       the queue or in the packer. For q = 4, counted SDP drops (every cause
       except an SDP queue that is not ready). As of
       the last snapshot
   * - 0x240
     - ALIGN_ERRORS
     - [31:0]
     - errors
     - RO
     - 0. Alignment errors, as of the last snapshot
   * - 0x244
     - PACKET_GAP
     - [7:0]
     - cycles
     - RO
     - 0. Largest value of the gap count in the last snapshot interval,
       saturating at 255 (section PACKET_GAP)

With the reset values, STREAM_CFG[s] reads 0x0011_0008 + 0x0101 x s,
SDP_CFG[s] reads 0x0000_0410 + 0x0101 x s (s = 0 to 2), SDP_QUEUE_CFG reads
0x0011_0000 and CREDIT_INIT[p] reads 0x0000_0022.

Registers read back the working copy in hclk. STREAM_CFG, SDP_CFG,
SDP_QUEUE_CFG, CREDIT_INIT, SLOT_TABLE and CTRL bits 8 and 9 take effect only
at the next COMMIT. The slot table then goes to the pending copy and becomes
active from slot 1 of the MTP after the one whose header carries the next ACT.
The first configuration that the ls domain receives after its reset, and so
the first COMMIT after power-on, makes the slot table active at once. The
other registers act at once.

``dpin`` is built with three streams (``NUM_STREAMS`` = 3). The registers of
stream 3 (STREAM_CFG[3], SDP_CFG[3], PKT_COUNT[3] and DROP_COUNT[3]) read 0
and ignore writes. Bit 3 of IRQ_STATUS and IRQ_ENABLE is masked and reads 0.
Slot value 4 leaves a slot unallocated. ``dpin4`` is built with four streams,
so these registers and bit 3 are live there, slot value 4 allocates a slot to
stream 3, and values 5 to 7 leave it unallocated. The map and every other
register are the same in both cells.

The counters PKT_COUNT, DROP_COUNT and ALIGN_ERRORS are 32 bits wide and wrap.
Each clears on the reset of the domain that counts it (core for PKT_COUNT, ls
for DROP_COUNT and ALIGN_ERRORS), and the cleared value shows at the next
snapshot.

PACKET_GAP
----------

The gap count is the number of core cycles since the last first beat of a
packet was written into the lane FIFO, or since the end of the last core reset
when no first beat has followed it. It saturates at 255. In the cycle in which
a first beat is written the count still holds the gap that this beat ends, and
it is 1 in the next cycle. After a core reset it is 0 in the first cycle out
of reset. Two 256-byte packets back to back leave a gap of 17.

PACKET_GAP reads the largest value that the gap count reached during the
snapshot interval. The core keeps the running largest value of the count.
The snapshot copy takes the running value as it stands in the capture cycle,
which is the largest count of the cycles from the previous capture cycle up to
the cycle before this capture. The capture cycle's own count is the first of
the next interval. A gap that ended in the interval counts with its full
length, and a gap still open at the capture counts with its elapsed part. A
stall in progress therefore reads 255 once it has lasted 255 cycles, and an
idle link reads 255. PACKET_GAP cannot give the spacing of an isolated
burst, because the open gap before the burst and the one after its last
first beat count too.

A gap of 100 cycles among gaps of 17 reads as follows, by where it ends
against the capture cycle. The next interval is read at the following
snapshot.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - First beat that ends the gap
     - Interval up to the capture
     - Next interval
   * - One cycle before the capture cycle
     - 100
     - the largest count after the gap
   * - In the capture cycle
     - 99
     - 100
   * - One cycle after the capture cycle
     - 98
     - 100

The table gives the outcome of a reset that meets the gap count or a snapshot.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Core reset alone
     - The gap count and the running value clear, which ends the open
       interval without a report. The next snapshot reads the largest count
       from the end of the reset to the cycle before its capture, and the
       count from the end of the reset to the next first beat is part of it.
   * - Core reset between the SNAPSHOT request leaving hclk and the core
       capture
     - The request is withdrawn and sent again once the core is out of
       reset, and SNAPSHOT reads 1 until then. PACKET_GAP then reads the
       largest count from the end of the reset to the cycle before the new
       capture. The interval before the reset is lost.
   * - Core reset between the capture and the copy into hclk
     - Either of two outcomes, and the order is free. When hclk has seen the
       core's acknowledge before the reset clears it, the copy takes the
       captured value, and the running value that restarted at the capture is
       lost in the reset. Otherwise the request is withdrawn and sent again
       after the reset, PACKET_GAP reads the largest count from the end of the
       reset to the cycle before the new capture, and the captured value is
       lost. A reset that reaches the core in the capture cycle itself always
       gives the second outcome.
   * - hclk reset after a capture
     - PACKET_GAP reads 0 until the next snapshot, which reads the interval
       from that capture to its own. When the reset comes before the copy
       into hclk, the value of the interval that ended at the capture is
       lost, because the core restarted its running value at the capture.
   * - hclk reset after the SNAPSHOT request has left hclk
     - The core still captures, since the request stays high for at least
       one hclk cycle, and the outcome is that of an hclk reset after a
       capture.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, a testbench must accept either
order.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A register write while a configuration transfer is in progress
     - The write is held with wait states until each receiver that is out of
       reset has acknowledged, then performed. Reads are not held.
   * - COMMIT while a configuration transfer is in progress
     - Held like any other write. When performed it starts a new transfer
       from the working registers as they are then.
   * - COMMIT or SNAPSHOT while a receiving domain (core or ls) is in reset
     - The part for that domain waits until it leaves reset, and COMMIT or
       SNAPSHOT reads 1 until then. Writes are not held by it, except that
       a write within two hclk cycles after a COMMIT is held for up to two
       wait states while the transfer starts. That domain
       then gets the latest committed copy, and its counters as they are
       after its reset.
   * - SNAPSHOT while a snapshot is in progress
     - The write is ignored, and the running snapshot completes. A snapshot
       holds no write.
   * - A counter read while a snapshot is in progress
     - The core counters and the ls counters each change when their domain
       answers. A counter read while SNAPSHOT reads 1 returns the previous
       or the new value.
   * - A W1C write to an IRQ_STATUS bit in the cycle in which a new event
       sets that bit
     - The event wins. The bit stays 1, and ``ahb_irq`` stays high if the
       bit is enabled.
   * - A COMMIT of a new slot table and an ACT from the display engine
     - The table made active is the pending copy that the ingress holds at
       the header of the MTP after the one that carries the ACT. Whether a COMMIT close to the ACT is in it
       is free. Software sees COMMIT read 0 before the ACT is sent.
   * - A credit return on path p and a grant charged to p in the same core
       cycle
     - The grant is decided on the available credits held before the
       return. The return is added in a later cycle without a grant on p and
       counts from the decision after that. Two grants never spend the same
       credits.
   * - A credit return and a beat leaving on the same path in the same tp
       cycle
     - Both are counted.
   * - Two queues on one credit path
     - Both charge the same path, and grants are at least two cycles apart.
       The second is eligible only when the credits left after the first
       grant cover its packet. Which goes first follows the pick order.
   * - SDPs of two streams in the same MTP
     - Each stream assembles its SDP in a buffer of its own and writes it
       whole, so SDPs do not interleave. The order between SDPs of different streams is free. The
       SDPs of one stream keep their order. Each carries its stream number
       and its stream's SDP HopID, and is charged to its stream's SDP credit
       path.
   * - Packets of different queues
     - The order between queues on the lanes is free, including between a
       stream's packets and its SDPs. The packets of one queue keep their
       order.
   * - A packet that starts while its queue is nearly full
     - The queue must have room for a packet of the largest size (16 beats,
       4 for the SDP queue) and a descriptor, beyond any packet still open,
       when the first beat is offered. Because the write side sees the read
       pointer a few ls cycles late, whether a packet is dropped is free
       within the last 16 beats of room. Each packet is either sent whole or
       dropped whole and counted.
   * - Words of a stream arrive faster than its packer drains them
     - A packet whose first word finds more than 3 beats waiting in the
       packer is dropped whole and counted in its DROP_COUNT, with its
       overflow bit. This happens only when beats start faster than the
       packer writes them, one per ls cycle, as in a run of one-word packets
       of alternating kind.
   * - A rate change while traffic flows
     - The rate switches at the mux, and the neighbours switch with the
       forwarded clock. The clock pauses low between the last edge of the
       old rate and the first of the new one, with no pulse under 720 ps. No
       domain is reset, and no word, beat or credit return at the ports is
       lost or repeated.
   * - A CREDIT_INIT change committed while path p carries traffic
     - The core uses the new value at once, and a smaller value can hold the
       path's grants until returns cover them. Software changes it only
       while path p is idle and the transport layer's pool for p changes to
       match.
   * - Both sides of a two-clock FIFO reset together
     - Both sides end empty. Neither waits on the other.


Resets
======

The transport layer must reset its lane receiver and its credit pool with
``tp_rst_n``, so that after a tp reset both sides restart from the initial
credits and neither expects the rest of a packet that was cut.

A domain's reset ends at the second rising edge of its clock after its reset
port rises. A low pulse of any width on ``core_rst_n``, ``ls_rst_n`` or
``tp_rst_n`` resets its domain in full, because the domain's reset
synchronizers clear at once and hold the domain in reset up to that edge.
A domain's two-clock FIFO ports take traffic again only when their reset
handshake has completed, which can take longer after a short reset. A reset
held low for at least 1 us, with both lane readies high, lets every handshake
complete while the reset is still asserted.

``hresetn`` is released synchronously to hclk, as AHB-Lite requires (AMBA 3
AHB-Lite Protocol Specification, Reset): it rises within the AHB input budget
after a rising edge of hclk, here called E0, and the next rising edges are E1,
E2 and E3. It may fall at any time. A low pulse must hold over at least one
rising edge of hclk, where the AHB front end takes it. The registers behind
the front end are reset through a synchronizer and stay in reset up to E2.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During
     - After
   * - ``core_rst_n``
     - Lane words are handled as usual, but no packet enters a queue. These
       drops are not counted. On the transport lanes, the beats of the packet
       in the lane FIFO are sent and the packet is padded with zero beats to
       the length its header gave. Then valid stays low. Credit returns are
       counted. AHB works, and COMMIT and SNAPSHOT wait for the core.
     - The queues are empty. Grants start once the committed configuration
       has been sent again and the credits have been taken from the tp
       counts (initial credits less those outstanding). The next beat on the
       lanes is a header.
   * - ``ls_rst_n``
     - Lane words are ignored. ``dp_ls_clk`` runs at the selected rate. The
       packet being read from each queue is finished on the lanes, and the
       other queued packets and SDPs are lost. Credit returns are counted.
       AHB works, and COMMIT and SNAPSHOT wait for ls.
     - Lane words are dropped until the committed configuration has been
       sent again, which brings ``ingress_enable`` and loads the committed
       slot table into both copies. The lanes then align at the next MTPH on
       all four lanes.
   * - ``tp_rst_n``
     - ``tl_lane0_valid`` and ``tl_lane1_valid`` are low, ready is ignored
       and credit returns are ignored. ``tl_tp_clk`` runs at the selected
       rate. The lane FIFO is flushed, including a packet cut part way. Lane
       words are taken, and packets that meet a full queue are dropped and
       counted. AHB works.
     - Both sides start from CREDIT_INIT. The first beat sent is the header
       of a whole packet.
   * - ``hresetn``
     - From the first rising edge of hclk at which ``hresetn`` is low, and
       while it stays low, ``ahb_hreadyout`` is high, each transfer completes
       OKAY with no wait state and no effect, ``ahb_hrdata`` is 0 and
       ``ahb_irq`` is low. A read or a held write that is in a wait state at
       that edge completes at the next edge in the same way. Traffic goes on
       with the last committed configuration and the selected rates.
     - Registers read their reset values, except CTRL bits 0 and 1, which
       keep the running rates. Events during the reset are not recorded, and
       the counters read 0 until the next snapshot.

An access in the first cycle after a reset ends:

- Core. The core domain has no ports. No grant happens in that cycle,
  because the configuration and the credits are not yet back.
- ls. A lane word is taken by its pin register and dropped, because the
  ingress is disabled until the configuration arrives.
- tp. A credit return is counted. Valid is low on both lanes, and ready has
  no effect.
- hclk. An access whose address phase is sampled at E1 or E2 is held with
  wait states until the registers are out of reset, and is then performed as
  usual. From E3 on, accesses take their usual wait states.

  ==============  ==============  ===============
  Address phase   Write waits     Read waits
  ==============  ==============  ===============
  E1              2               2
  E2              1               1
  E3 and later    0               1
  ==============  ==============  ===============
