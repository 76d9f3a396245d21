================================
Vryheid-DPIN integration notes
================================

The block is one flat hard macro, ``dpin``, with an L-shaped outline whose
northeast quarter is left to the router's transport layer. It connects to the
display engine on its west side, to the transport layer on the two faces of
the notch, and to the fabric, clocks, resets and scan on its south side. These
notes collect what the SoC must provide and observe. The ports and their
behaviour are given in the interface specification, and the design in the
specification.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 16 24 38

   * - Port
     - Frequency
     - Source
     - Must run
   * - ``core_clk``
     - 1.0 GHz
     - SoC PLL
     - whenever the block is in use
   * - ``hclk``
     - 400 MHz
     - fabric
     - whenever the block is in use
   * - ``ls_clk_uhbr20``, ``ls_clk_uhbr10``
     - 625, 312.5 MHz
     - display PLL
     - both, during power-on reset and while the ls rate changes, and the
       selected one in use
   * - ``tp_clk_gen4``, ``tp_clk_gen3``
     - 625, 312.5 MHz
     - router PLL
     - both, during power-on reset and while the tp rate changes, and the
       selected one in use
   * - ``scan_clk``
     - 100 MHz
     - tester
     - in shift only

No phase relation between the clocks is assumed. Each pair of link clocks is
switched inside the block by a glitch-free mux. The mux needs edges of both of
its sources to complete a switch, and power-on reset is completed by such a
switch, so a stopped source leaves the muxed clock low until it runs again.
Software must hold each rate select for at least 30 ns after a change, so that
a switch completes before the next one begins.

Forwarded clocks
----------------

The block forwards the muxed link clocks as ``dp_ls_clk`` to the display
engine and ``tl_tp_clk`` to the transport layer. Each neighbour must clock its
side of the interface from the forwarded clock, so that it follows each rate
change with the block. The forwarded edge leaves our pin at the mean clock
arrival of the interface's port registers, within 2.5 ps for ``dp_ls_clk``
and 1.7 ps for ``tl_tp_clk`` at SS, TT and FF and at both rates (run 013).
The neighbour keeps 7 ps beyond each budget, as the interface specification
(section Forwarded clocks) derives, and loads each pin with about 5 fF.

In shift both pins carry scan_clk. ``scan_mode`` must change only while the
neighbours' logic on these clocks is in reset or in test, because the scan mux
can cut a pulse. The mux select flops have no reset, so during the first
switch of power-on reset the forwarded clocks can carry low phases down to
about 50 ps for some 5 ns. The neighbours must hold their interface logic in
reset until the block's power-on reset has ended.

Resets
======

There are four asynchronous active-low resets, one per domain: ``core_rst_n``,
``ls_rst_n``, ``tp_rst_n`` and ``hresetn``.

- At power-on, assert all four together while the clocks run, for at least
  1 us. This also resets both clock muxes to the low rate and clears the rate
  selects and the committed configuration.
- They can be released in any order. Each domain catches up with the others
  through the handshakes.
- Any one reset may be asserted alone at any time, also in mid-traffic. What
  each port does during and after is given in the interface specification,
  section Resets.
- Asserting ``ls_rst_n`` together with ``hresetn`` counts as power-on for the
  ls mux and returns it to UHBR10. The same holds for ``tp_rst_n`` with
  ``hresetn`` and Gen3. Assert these pairs together only when the rate is
  meant to be reset.
- ``tp_rst_n`` must also reset the transport layer's lane receiver and its
  credit pool. Both sides then restart from the initial credits.
- In scan mode the internal resets are held released, so that the chains can
  shift.


Software
========

A bring-up after power-on runs as follows.

#. Set the rate selects in CTRL (bits 0 and 1). They act at once, and the
   neighbours follow through the forwarded clocks.
#. Write STREAM_CFG, SDP_CFG, SDP_QUEUE_CFG, CREDIT_INIT, SLOT_TABLE and the
   enables in CTRL (bits 8 and 9).
#. Write 1 to COMMIT and poll COMMIT until it reads 0. The first COMMIT after
   power-on makes the slot table active at once.
#. Set IRQ_ENABLE.

A later change of the slot table takes a COMMIT and then an ACT from the
display engine, which makes the table active in the MTP after the one whose
header carries it. After an ls reset alone the block reloads the committed
table into both copies by itself.

The block is built with three streams. The registers of stream 3 read 0 and
ignore writes, and slot value 4 leaves a slot unallocated.

Software must keep two rules, both derived in the specification, section
Credits.

- The bandwidth allocated to the streams stays within the payload capacity of
  the tunnel at the selected transport rate, with margin for packets shorter
  than 256 bytes.
- CREDIT_INIT of each path equals the transport layer's buffer for that path
  and is at least 17 on a path that carries stream packets (5 on a path that
  carries only SDPs). It is changed only while the path is idle.

A COMMIT toward a domain that is held in reset completes for that domain
when it leaves reset, and COMMIT reads 1 until then. Writes are not held by a
domain in reset, so software can go on programming the registers.


Transport layer
===============

The transport layer must:

- clock the ``tl_`` ports from ``tl_tp_clk``,
- reset its lane receiver and credit pool with ``tp_rst_n``,
- size its buffer per credit path to match CREDIT_INIT, and return one credit
  per beat that it passes on,
- take a packet's length from its header, since the lanes carry no framing
  signal,
- accept that one lane can run up to three half beats ahead of the other.

It gets the block's full throughput only when it takes both lanes at the full
tp_clk rate.


Abstract and pins
=================

The abstract describes the L, with the notch free on all layers. How the
abstract expresses the L outline is settled when it is first written from the
layout. The pin order below is planned. The pin placement script fixes it,
and the abstract is written from the layout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins, in order
   * - West, north to south
     - ``dp_lane0_data[0]`` to ``[31]``, ``dp_lane0_ctrl``,
       ``dp_lane0_valid``, then lanes 1, 2 and 3 the same way, then
       ``dp_ls_clk``
   * - Notch west face, north to south
     - ``tl_lane0_data[0]`` to ``[63]``, ``tl_lane0_valid``,
       ``tl_lane0_ready``
   * - Notch south face, west to east
     - ``tl_tp_clk``, ``tl_lane1_data[0]`` to ``[63]``, ``tl_lane1_valid``,
       ``tl_lane1_ready``, ``tl_credit_valid``, ``tl_credit_path``,
       ``tl_credit_count``
   * - South, west to east
     - ``ls_clk_uhbr20``, ``ls_clk_uhbr10``, ``ls_rst_n``, ``scan_mode``,
       ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``, ``core_clk``,
       ``core_rst_n``, ``hclk``, ``hresetn``, the AHB inputs, the AHB
       outputs, ``tp_rst_n``, ``tp_clk_gen3``, ``tp_clk_gen4``

Signal pins are on M4 on the west edge and the notch's west face, and on M5
on the south edge and the notch's south face. The block routes its signals on
M1 to M7 and leaves M8 and M9 for supply.


Power
=====

The supply pins are the block's M8 and M9 straps, which cover the whole L and
nothing over the notch. The SoC grid connects to them from above.

The block holds its static IR drop within 2% per rail, measured from its
M8 and M9 pins, with the macros taken at 4 mW per 128x64 and 2.5 mW per 64x64
(29 mW for the eight). The drop of the SoC grid down to those pins adds to it,
so the SoC must keep its own share within the chip's limit less the block's
2%.


Size and open figures
=====================

The first synthesis gave 47,971 cells at three streams (run 001), and the
RTL as laid out in run 008 gives 48,069. Its floorplan gives a bounding box of
209.196 x 130.680 um, with the notch at x > 104.598 um and y > 65.340 um, and
eight macros. The power is not yet taken into this note.
