================================
Vryheid-DPIN integration notes
================================

The block is one flat hard macro with an L-shaped outline whose northeast
quarter is left to the router's transport layer. It comes as two cells from
the same RTL: ``dpin`` (three streams, eight register files) and ``dpin4``
(four streams, ten register files, on a larger L), both in release 1.5.
Both have the same ports, pin order, clocks, modes, register map and budgets, so these
notes hold for both except where a cell is named. It connects to the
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

Port budgets
------------

Each budget counts from the mean clock arrival at the block's port registers
and holds at both corners. Inputs are taken as driven by BUFx2_ASAP7_75t_R and
outputs as loaded with 5 fF. The neighbours on the forwarded clocks keep the
7 ps that the interface specification (section Forwarded clocks) derives.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 18 26

   * - Ports
     - Clock
     - High rate
     - Low rate
     - The neighbour must
   * - ``dp_lane*`` (in)
     - ``dp_ls_clk``
     - 720 ps
     - 1,440 ps
     - change them no sooner than 7 ps after the forwarded edge and settle
       them within 713 ps (1,433 ps)
   * - ``tl_lane*_ready``, ``tl_credit_*`` (in)
     - ``tl_tp_clk``
     - 640 ps
     - 1,280 ps
     - change them no sooner than 7 ps after the forwarded edge and settle
       them within 633 ps (1,273 ps)
   * - ``tl_lane*_data``, ``tl_lane*_valid`` (out)
     - ``tl_tp_clk``
     - 640 ps
     - 1,280 ps
     - need at most 633 ps (1,273 ps) of setup and at most -7 ps of hold
       from the forwarded edge at our pin
   * - ``ahb_*`` (in and out)
     - ``hclk``
     - 1,250 ps
     - 1,250 ps
     - meet 1,250 ps each way from our hclk arrival, which the timing views
       carry, so the top times these paths through them
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - shift only
     - shift only
     - meet 4 ns each way in shift

``tl_lane0_ready`` and ``tl_lane1_ready`` drive their lane's output register
enables through a few gates, so their budget is the tightest of the block's
inputs.


Resets
======

There are four active-low resets, one per domain: ``core_rst_n``,
``ls_rst_n``, ``tp_rst_n`` and ``hresetn``. The first three are asynchronous,
and ``hresetn`` is asserted asynchronously and released synchronously to hclk.

- At power-on, assert all four together while the clocks run, for at least
  1 us. This also resets both clock muxes to the low rate and clears the rate
  selects and the committed configuration.
- They can be released in any order. ``core_rst_n``, ``ls_rst_n`` and
  ``tp_rst_n`` can be released at any time against their clocks. Each
  domain catches up with the others through the handshakes.
- ``hresetn`` must be released synchronously to hclk, as AHB-Lite requires,
  within 1.25 ns after a rising edge, and a low pulse must hold over at least
  one rising edge of hclk. The AHB master may start its first transfer at
  the first rising edge after the release. A transfer in the first two
  cycles is held with one or two wait states and performed.
- Any one reset may be asserted alone at any time, also in mid-traffic. What
  each port does during and after is given in the interface specification,
  section Resets.
- Asserting ``ls_rst_n`` together with ``hresetn`` (both low at once, at any
  time) counts as power-on for the ls mux and returns it to UHBR10. The same holds for ``tp_rst_n`` with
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
domain in reset, beyond up to two wait states for a write within two hclk
cycles after the COMMIT, so software can go on programming the registers.


Transport layer
===============

The transport layer must:

- clock the ``tl_`` ports from ``tl_tp_clk``,
- reset its lane receiver and credit pool with ``tp_rst_n``,
- size its buffer per credit path to match CREDIT_INIT, and return one credit
  per beat that it passes on,
- take a packet's length from its header, since the lanes carry no framing
  signal,
- while software moves a queue to another HopID, route both the old and the
  new HopID to their own credit paths, since packets on the old HopID can
  still arrive after COMMIT reads 0,
- accept that one lane can run up to three half beats ahead of the other.

It gets the block's full throughput only when it takes both lanes at the full
tp_clk rate.


Abstract and pins
=================

The abstract's ``SIZE`` is the bounding box of the L, and the notch is left
free of pins and obstructions on every layer. The block's own metal reaches
past the notch's two faces by less than the 0.10 um notch clearance (the
supply rails of the rows along the faces and the ends of wires that stop at
them), and the abstract shows that metal as obstructions. The hand-off notes
(section Abstract and notch) say how a placer must treat the notch. The pin
order of the routed layout is the table in the hand-off notes, and it follows
the plan below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins, in order
   * - West, south to north
     - ``dp_lane0_data[0]`` to ``[31]``, ``dp_lane0_ctrl``,
       ``dp_lane0_valid``, then lane 1 the same way, ``dp_ls_clk``, then
       lanes 2 and 3
   * - Notch west face, south to north
     - ``tl_lane0_data[0]`` to ``[63]``, ``tl_lane0_valid``,
       ``tl_lane0_ready``
   * - Notch south face, west to east
     - ``tl_tp_clk``, ``tl_credit_valid``, ``tl_credit_path``,
       ``tl_credit_count``, ``tl_lane1_ready``, ``tl_lane1_valid``,
       ``tl_lane1_data[0]`` to ``[63]``
   * - South, west to east
     - ``ls_clk_uhbr20``, ``ls_clk_uhbr10``, ``ls_rst_n``, ``scan_mode``,
       ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``, ``hclk``,
       ``hresetn``, the AHB inputs, the AHB outputs, ``core_clk``,
       ``core_rst_n``, ``tp_rst_n``, ``tp_clk_gen3``, ``tp_clk_gen4``

Both cells have this order. The positions differ with the outline, and each
cell's table in the hand-off notes gives them.

Signal pins are on M4 on the west edge and the notch's west face, and on M5
on the south edge and the notch's south face. The block routes its signals on
M1 to M7 and leaves M8 and M9 for supply.


Power
=====

The supply pins are the block's M8 and M9 straps, which cover the whole L and
nothing over the notch. The SoC grid connects to them from above.

.. list-table:: Power at TT (mW)
   :header-rows: 1

   * - Cell
     - Mode
     - Workload
     - Total
     - Register files
     - Clock
     - Leakage
   * - ``dpin``
     - high
     - ``test=workload``
     - 77.1
     - 65.0
     - 4.2
     - 1.07
   * - ``dpin``
     - low
     - ``test=low_rate``
     - 67.1
     - 58.3
     - 3.3
     - 1.07
   * - ``dpin4``
     - high
     - ``test=workload``
     - 95.5
     - 82.0
     - 4.9
     - 1.45
   * - ``dpin4``
     - low
     - ``test=low_rate``
     - 83.3
     - 73.6
     - 3.8
     - 1.45

The high rows come from sign-off's power check on the routed layouts, run 015
for ``dpin`` and run 021 for ``dpin4``, with the activity of the workload run,
which sends traffic on every stream at the high rate. The low rows are
power-only sign-off runs on the same layouts with the low mode's constraints
and the activity of the low-rate run (``-D power_mode=low -D
power_run=test=low_rate``, each with its own output folder). That run carries
sustained traffic at UHBR10 and Gen3 and then bursts on one stream, so its
average load is lighter than the workload's. The register files count with
their typical views' internal power and, on top, the 4 mW (128x64) and
2.5 mW (64x64) that the specification assigns to each, so every row is an
estimate. The table is of the layouts of release 1.1. On the layouts of
release 1.5 sign-off's high rows are 77.27 mW for ``dpin`` and 95.50 mW for
``dpin4`` (run 033); the low rows were not measured again.

Sign-off's testbench runs hold ``scan_en`` and ``scan_mode`` at 0, so shift
power is our own measurement (``make shift-power``): the routed netlist is
simulated in shift with the port values of section Shift conditions and
random scan data, over two loads of the longest chain after one fill, and
timed for power at TT with the flow's extraction. On the layouts of
release 1.5 (run 033) it gives 12.65 mW on average and 12.78 mW in the
highest single scan_clk cycle for ``dpin`` (registers 3.75, combinational
1.37, clock 2.19, register files 5.34 mW), and 15.26 and 15.38 mW for
``dpin4``.
In shift the register files are clocked by scan_clk and their enables follow
the chain data; their figure is the kit's typical view alone.

The block holds its static IR drop within 2% per rail, measured from its
supply pins at the high-rate power: 1.15% on VDD and 1.13% on VSS in ``dpin``,
and 0.98% on VDD and 1.08% on VSS in ``dpin4``, whose worst points are the
SDP queue's macros (run 033). In shift, our own analysis, held first to
sign-off's high-rate figures on the same layouts (run 033), gives 0.50% on
VDD and 0.50% on VSS in ``dpin``, and 0.46% and 0.51% in ``dpin4``. The drop of the SoC grid down to those pins adds to it, so the
SoC must keep its own share within the chip's limit less the block's 2%.


Scan
====

The block has eight scan chains, each inside one clock domain and stitched by
location after the first placement. In shift, ``scan_mode`` and ``scan_en``
are held at 1 and ``scan_clk`` runs at up to 100 MHz. Every register then runs
on scan_clk through the scan muxes, the synchronized resets are held released,
and the forwarded clocks carry scan_clk. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and the ports are constrained at 4 ns each way.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops in ``dpin``
     - Inverts
     - Flops in ``dpin4``
     - Inverts
   * - 0
     - core
     - 2,431
     - yes
     - 2,533
     - yes
   * - 1
     - core
     - 2,431
     - yes
     - 2,533
     - yes
   * - 2
     - core
     - 2,429
     - yes
     - 2,531
     - yes
   * - 3
     - ls
     - 2,915
     - yes
     - 3,619
     - yes
   * - 4
     - ls
     - 2,915
     - yes
     - 3,619
     - yes
   * - 5
     - ls
     - 2,913
     - yes
     - 3,618
     - no
   * - 6
     - tp
     - 876
     - no
     - 874
     - no
   * - 7
     - hclk
     - 1,197
     - yes
     - 1,319
     - yes

The counts are those of release 1.5 (run 033), with the spare flops, which
sit on the chain of the domain that clocks them.

ASAP7's scan flop has an inverted output, so a chain with an odd number of
flops delivers its input inverted. The reset synchronizers and the clock mux
select flops are on no chain. The own scan shift simulation of the routed
netlist shifts a marker and a pattern through every chain (run 033). No test
patterns are delivered: the block is handed over ready for the SoC's own ATPG
on the scan-inserted netlist.


Spare cells and metal-only changes
==================================

Both cells carry clusters of spare cells for changes in the metal layers
after hand-off (specification, section Spare cells). ``make views`` writes
a table of every spare cell (``spares.rst``: instance, function, master,
location, cluster, clock domain, chain, and whether it is used) beside the
other views, and the routed DEF of the released layout (``NAME.def``), which
is the start of any later metal-only change.

Release 1.3 made such a change, PACKET_GAP's largest gap, on the layouts of
release 1.2. Its scripts (``eco/``, ``flow/packet_gap_eco.tcl`` and
``flow/wire_edit.tcl``) stay in the tree and run at commit 036dde1, where
``make eco-layout`` applies them; from release 1.4 the change is part of
the RTL. A later change takes the same steps on the released layout, with
a configuration of its own like that release's ``signoff/dpin_eco.toml``:
the cell's limits and modes, ``[frozen]`` from the released route DEF with
the base layers, pins, pin order, outline and the layers above M4 kept, the
changed RTL and bench, and the synthesis of the changed RTL.

1. Write the change as a patch to a copy of the RTL, the reference model,
   the testbench and the register text, and run the patched bench with
   mutants and coverage on the change's configuration.
2. Synthesize the changed cone from the patched RTL on the spare gates'
   masters alone. Where the release layout already has the right cells in
   the cone, keep them and give them new inputs.
3. Put each new gate on the nearest free spare of its master, from the
   spare cell table. A spare flop is used through D and QN only. Its clock,
   its scan enable and its place in its domain's chain stay as built.
4. Edit each net that gains or loses a pin, on the released routed
   database: cut the wiring that served only a removed pin on M4 and below,
   and join each new pin on M2 to M4 to a net that carries the value and
   whose wiring lies on M4 and below. Route the new nets on M2 to M4. Hold
   every other wire as it is, and put back any neighbour that the router
   moved. Nothing is added, removed, moved or resized in the base layers.
5. Extract the parasitics and run the change's configuration,
   ``--only frozen,equiv,rtl,structure,constrained,clocks,slack`` first and
   then in full. ``frozen`` fails when a cell, tap or fill of the base
   layers, a pin, the pin order, the outline or any shape of M5 to M9 and V4
   to V9 differs from the release.

The cell's metal-only configuration (``signoff/dpin_metal.toml``,
``signoff/dpin4_metal.toml``) runs ``frozen`` alone against the released
route DEF (``make metal-check``).

On an idle link PACKET_GAP reads 255. The gap count runs from the last first
beat, or from the end of the core reset, and saturates, so a link that has sent nothing for 255 core cycles reads 255 in
every snapshot. Software that looks for stalls must read 255 together with
the packet counts, which do not move on an idle link.


Register file views
===================

The register files (eight in ``dpin``, ten in ``dpin4``) are the kit's fakeregfile_128x64 and
fakeregfile_64x64, which have a typical Liberty view, a LEF view and no
layout. The SoC must put in the real memories. Their views must keep the
kit's size, pins and obstructions, and the real 128x64 view must keep its M4
supply metal at least 96 nm inside its west and east edges, as the view that
the layout was made with does. Against the kit's own rails the layout gives
126 M4 spacing faults (run 014). Timing and power through the memories are
estimates until their real views at SS and FF replace the typical ones.


Size
====

``dpin`` is built with three streams and eight register file macros.
Synthesis gives 48,964 cells, and the routed layout of release 1.5 holds
59,783 placed cells, 1,161 of them spare cells (run 033). The die is the L in a 209.952 x 131.220 um box
(27,549.9 um2), with the notch beyond x = 104.976 um and y = 65.610 um.

``dpin4`` is built with four streams and ten register file macros. Synthesis
gives 55,360 standard cells besides the ten macros, the routed layout of
release 1.5 holds 66,534 placed cells, 1,310 of them spare cells (run 033),
and the die is the L in a 226.476 x 141.480 um box (32,041.8 um2), with the notch beyond x = 113.238 um and y = 70.740 um.
Its register files are the eight 128x64 and two 64x64 views above, with the
same conditions.


Shift conditions
================

While the chains shift, the tester holds every port other than ``scan_clk``
and ``scan_in`` at a fixed value. The own shift power measurement simulates
the routed netlist with the same values.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Held at
   * - ``scan_mode``, ``scan_en``
     - 1
   * - ``scan_clk``
     - running at 100 MHz with a 50% duty cycle
   * - ``scan_in``
     - shift data, changed once per cycle after the rising edge of
       ``scan_clk``
   * - ``core_clk``, ``hclk``, ``ls_clk_uhbr20``, ``ls_clk_uhbr10``,
       ``tp_clk_gen4``, ``tp_clk_gen3``
     - 0
   * - ``core_rst_n``, ``ls_rst_n``, ``tp_rst_n``, ``hresetn``
     - 1 (deasserted)
   * - ``dp_lane*`` (data, ctrl, valid), ``tl_lane0_ready``,
       ``tl_lane1_ready``, ``tl_credit_*``, AHB inputs
     - 0

The functional clocks are held low, because in scan mode the scan muxes pass
scan_clk alone and a running functional clock would reach nothing but the
clock mux select logic. The select flops are then never clocked and keep
their power-on state, which the scan muxes do not pass on. The resets are
held deasserted so that no register is cleared while the chains load. The
synchronized resets are held released in scan mode anyway, so the reset ports
reach only the reset synchronizers. The functional inputs are held at 0, so
the only data that moves in the block comes from the chains.
