006 A routable view of the 128x64 register file
================================================

Run 005 left 2,847 router faults, all on the west edges of the eight 128x64
macros. Their view puts the M4 supply rails 24 nm from the 24 nm signal pins,
every 0.768 um, so that every third pin track ends beside a rail corner. The
64x64 view has its rails 96 nm in and routes clean beside the same pins.

Fix
---

``scripts/macro_lef.py`` writes a run-time copy of the 128x64 view with its
88 M4 rail rectangles set back to 96 nm at both ends, as in the 64x64 view.
Pins, obstructions and size are unchanged, and the rails still span the
macro under the M5 straps that land on them. The flow, the picture and the GDS
merge read that copy (``MACRO_LEFS`` in the Makefile). The sign-off
configuration must name the same file for the 128x64 macro
(``[[macro]] lef``), or its routing check will find the router's wires on
the kit's longer rails; that entry is not made yet.

Results
-------

RTL 7ffce6f, flow b8924b5 and later, from a clean build folder through
``make route`` in 1 min 42 s with 8 threads.

===================  =============  =============
Figure               Run 005        This run
===================  =============  =============
Router faults        2,847          0
Route stage          failed         passed
Core clock, routed   n/a            +84 ps
ls_clk, routed       n/a            +259 ps
tp_clk, routed       n/a            +251 ps
hclk, routed         n/a            +735 ps
===================  =============  =============

Routed figures are the flow's own, on its extraction of the routed layout.
Sign-off timed the same layout (``--only slack``) and passed 62 of 63 items,
setup by +90 ps at worst::

  fail hold/shift/FF: -0.000812 ns (at least 0), scan_in[2] to
  u_regs.u_core_counters.held[142]$_DFFE_PP_/SI; 1 of 41718 endpoints miss

=========  ==========  ========================================================
Clock      high, SS    Worst path
=========  ==========  ========================================================
core_clk   +90 ps      u_lane_fifo.wr_free[1] to u_scheduler.avail[127]
ls_clk     +265 ps     u_sdp.drop_count[0] to u_regs.u_ls_counters.count[159]
tp_clk     +268 ps     u_lane_fifo.u_write_gray_sync to u_lane_dist.u_lane1.out_data[13]
hclk       +739 ps     ahb_hwrite to u_regs.hreadyout_q
=========  ==========  ========================================================

The core path is the scheduler's credit loop once more: the lane FIFO room
count, the room compare, the pick and the picked beat count into the 16-bit
available-credit sum. The ls path is the 32-bit drop counter's carry chain in
the counter snapshot block.

What was not checked
--------------------

Sign-off's routing, DRC and LVS checks were not run, since the sign-off
configuration does not yet name the copied view.
