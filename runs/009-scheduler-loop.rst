009 One-cycle scheduler loop
============================

The scheduler now closes pick, credit check, deficit update and lane FIFO
reservation in one core cycle (RTL b005035), and the SDP writer takes its
last flag and length through the grant (RTL 8217ab4). This run takes that RTL
through the current flow (clock tree options from the router's hook, route
stage that stops on router faults) to sign-off's slack check.

Results
-------

===========================  ==========================================
Figure                       Value
===========================  ==========================================
Cells after synthesis        48,769 (17,924 registers), area 10,582.7
Logic cells, routed          57,778, SLVT 2.8%
Design area, placed          12,389 um2 (46% of the box)
Hold buffers                 3,374
Router faults                0
Equivalence                  both proofs equal, 24 s
===========================  ==========================================

=========  =========  =======  ==========================================================
Clock      Placement  Routed   Worst routed path
=========  =========  =======  ==========================================================
core_clk   +30        +50      u_scheduler.avail[80] to u_scheduler.avail[95]
ls_clk     +205       +256     u_ingress.word_kind[0] to a packer closed-word register
tp_clk     +377       +262     u_lane_fifo.u_write_gray_sync to u_lane_dist.u_lane0.out_data[33]
hclk       +727       +754     ahb_hsel to u_regs.phase_addr[1]
=========  =========  =======  ==========================================================

Placement is the flow's reading with ideal clocks; routed is sign-off's, high
mode at SS. Sign-off passed all 63 slack items::

  PASS  slack        63 of 63 items passed, 236 s
  figures: period_ns=1 setup_slack_ns=0.049895 hold_slack_ns=0.008488

The core clock lost 89 ps against run 008. Its worst path is now the
available-credit register itself, from its low bits to bit 15: the 16-bit sum
that adds either the returned credits or the granted packet's cost, chosen by
the same cycle's pick. At placement the worst core path was the credit total
(``u_regs.u_core_receiver.config_data`` to ``u_scheduler.total``), the sum of
the initial credits and the returned count. Both are the RTL's; a carry-select
split of the 16-bit sum, or the total taken one cycle earlier, would give the
loop room again.

What was not checked
--------------------

Only the slack group of sign-off was run.
