008 Three streams
=================

NUM_STREAMS was set to 3 after run 001, since three streams come nearest the
planned 48,000 cells (RTL 5a5e51e). This run takes that design from a clean
flow state to a routed layout and sign-off's slack check, with the flow as of
commit 2f901c1: the 128x64 view of run 006, chains ordered by clock gate and a
hold margin of 10 ps (run 007), and channels sized by the unit that holds each
queue.

.. image:: 008-three-streams.png

Floorplan
---------

::

  standard cell area       8390.1 um2
  macro area               2153.5 um2  (8 macros)
  L area needed           19893.6 um2  = (8390.1 + 2153.5) / 0.53
  bounding box            209.196 x 130.680 um  (aspect 1.601)
  notch                x > 104.598, y > 65.340 um
  start utilization         0.528  of the L core

Four columns stand in the west arm: the three stream queues and the SDP
queue. A stream column runs from the north edge at 128.25 um down to 60.21 um,
5 um below the notch's south face, and the SDP column down to 71.55 um. The
stream channels need 16.2 um each and the SDP channel 6.5 um, 55.2 um in all,
where the arm leaves 49.0 um.

Results
-------

===========================  =========================================
Figure                       Value
===========================  =========================================
Cells after synthesis        48,069 (17,887 registers), area 10,499.9
Logic cells, placed          52,081, SLVT 4.0%
Logic cells, routed          57,284, SLVT 3.4%
Design area, placed          12,297 um2 (46% of the box)
Global placement overflow    0.099
Hold buffers                 3,666
Router faults                0
Chains                       core 3 x 2,381, ls 3 x 2,891, tp 862, hclk 1,183
===========================  =========================================

Setup slack in ps at the slow corner. Placement is the flow's own reading with
ideal clocks; routed is sign-off's (high mode, its own extraction):

=========  =========  =======  ===================================================
Clock      Placement  Routed   Worst routed path
=========  =========  =======  ===================================================
core_clk   +92        +139     u_lane_fifo.wr_free[0] to u_scheduler.avail[111]
ls_clk     +190       +295     g_stream[0].u_packer.kind_q to a packer word gate enable
tp_clk     +391       +301     tl_lane0_ready to u_lane_dist.u_lane0.out_data[21]
hclk       +762       +741     ahb_hsel to u_regs.hreadyout_q
=========  =========  =======  ===================================================

Sign-off passed every slack item in the three modes::

  PASS  slack        63 of 63 items passed, 202 s
  figures: period_ns=1 setup_slack_ns=0.13854 hold_slack_ns=0.009767

The worst core path is again the scheduler's credit loop (lane FIFO room,
room compare, pick, picked beat count into the available-credit sum), now with
139 ps to spare. The tp path is a transport ready input, which drives its
lane's output register enable straight from the pin.

What was not checked
--------------------

Only the slack group of sign-off was run; DRC, LVS, the power grid, IR drop,
clock skew and latency were not. The sign-off configuration does not yet name
the 128x64 view that the layout uses (run 006).
