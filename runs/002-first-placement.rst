002 First placement
===================

The full design (RTL 8be3dc5, four streams, ten macros) taken from a clean
build folder through ``make ci-flow``: synthesis, floorplan, power grid, scan
swap, global placement, scan stitching, equivalence, detailed placement and
the floorplan check. With 8 threads the whole target took 63 s.

.. image:: 002-first-placement.png

Floorplan
---------

The size comes from the synthesis netlist as the floorplan reads it (LEF
outlines), and ``build/dpin/floorplan/size.txt`` holds the derivation::

  standard cell area       9632.4 um2
  macro area               2715.3 um2  (10 macros)
  L area needed           23297.7 um2  = (9632.4 + 2715.3) / 0.53
  bounding box            226.476 x 141.480 um  (aspect 1.601)
  notch                x > 113.238, y > 70.740 um
  start utilization         0.527  of the L core

The box is 20% larger on each side than the plan's 189 x 118 um, because the
netlist has 9,600 um2 of cells against the planned 6,200. A stacked stream
column (67.7 um) now fits above the notch's south face, so the columns run
from the north edge down to y = 71.0 um and the read pipeline lies below them.

The four stream channels need 16.2 um each for their queue and packer logic
(660 um2 at 60% fill) and the SDP channel 6.5 um, 71.5 um in all. The west arm
leaves 46.1 um once the five macro columns, their halos and an 8.1 um channel
along the notch's west face for transport lane 0 are taken out, so each channel
gets its share of that, 9.3 um for a stream and 4.2 um for the SDP queue. The
logic that doesn't fit spills south of the columns.

Timing
------

Slow corner, ideal clocks, estimated wires, 5% derates, setup uncertainty of
3% of each period. Worst setup slack by clock after detailed placement:

=========  ==========  ===================================================
Clock      WNS (ps)    Worst endpoint
=========  ==========  ===================================================
core_clk   +43         u_scheduler.total[31] (from u_core_receiver.config_data)
ls_clk     +215        g_stream[1].u_packer.pending_beats[3]
tp_clk     +274        u_lane_dist.u_lane0.out_data[42]
hclk       +692        u_regs.hreadyout_q (from ahb_hsel)
=========  ==========  ===================================================

TNS is 0 in every clock group. The report's worst slack, -5,103 ps, is in the
``path delay`` group: the flow constraints bound ``scan_mode`` by a
``set_max_delay`` of 1,000 ps, and that bound also reaches through the scan
muxes to the macros' clock pins (``scan_mode`` to
``g_stream[0].u_queue.g_macro_128.u_high.u_macro/wclk``). That is a scope
question for the flow constraints, not a path to close.

The five worst core endpoints are all in the scheduler, between +43 and
+63 ps: the credit totals (``total``), the settle flag and the available
credits (``avail``). These are the RTL's one-cycle credit loop, as planned.

After placement there are 65,024 cells, SLVT 4.0%, a design area of
14,339 um2 (46% of the box) and a global placement overflow of 0.099. The
floorplan check passed (``make fpcheck``), and the equivalence check proved
the stitched netlist equal to the RTL (run 004).

Scan
----

Eight chains, rebalanced from the first split (core 4, ls 2, tp 1, hclk 1)
by flop count: core 3 x 2,486, ls 3 x 3,586, tp 862, hclk 1,307. The ls
domain holds the most flops (the packer rings and deskew FIFOs), so it took
one chain from core. Eight flops stay plain (the clock mux select logic) and
22 reset synchronizer flops have an asynchronous reset and no scan twin.

What was not checked
--------------------

Sign-off's own timing was not run on this placement, since it needs a routed
layout. Hold is not judged before the clock tree.
