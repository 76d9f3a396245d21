007 Chain order and hold
========================

With the fast corner loaded from the clock tree on (run 005), hold repair
added about 10,500 buffers, most of them on scan inputs: the chains were
ordered by location alone, so neighbours on a chain often hung on different
gated branches of the tree, whose skew at FF exceeds the short QN to SI path.
Sign-off still failed one endpoint (run 006)::

  fail hold/shift/FF: -0.000812 ns (at least 0), scan_in[2] to
  u_regs.u_core_counters.held[142]$_DFFE_PP_/SI

A hold margin of 15 ps made it worse: repair stopped at its buffer limit
(13,195 buffers after the tree) and sign-off read -1.8 ps on the
same endpoint.

Fix
---

- The stitcher keeps the flops of one clock gate together along each chain,
  in the order in which its location walk meets their gate.
- The hold margin is 10 ps.

Results
-------

RTL 7ffce6f, ``make route`` from a clean flow state, then
``signoff run signoff/dpin.toml --only slack``.

=====================================  ===========  ==========  ===========
Figure                                 Margin 5 ps  Margin 15   This run
=====================================  ===========  ==========  ===========
Chain order                            location     location    gate, then location
Hold buffers (tree + route)            10,528       16,749      4,301
Sign-off hold, worst (ps)              -0.8         -1.8        +9.2
Sign-off setup, worst (ps)             +90          +89         +113
Sign-off slack items passed            62 of 63     62 of 63    63 of 63
=====================================  ===========  ==========  ===========

::

  PASS  slack        63 of 63 items passed, 322 s
  figures: period_ns=1 setup_slack_ns=0.11253 hold_slack_ns=0.009199

Sign-off setup by clock, high mode at SS:

=========  ========  ======================================================
Clock      Slack     Worst path
=========  ========  ======================================================
core_clk   +113 ps   u_scheduler.need[29] to u_scheduler.avail[46]
ls_clk     +147 ps   g_stream[3].u_packer.closed_read[0] to pending_beats[3]
tp_clk     +308 ps   u_lane_fifo.u_write_gray_sync to u_lane_dist.u_lane1.out_data[20]
hclk       +725 ps   ahb_hwrite to u_regs.hreadyout_q
=========  ========  ======================================================

The flow's own reading at placement, before the tree, was core +24 ps
(``u_regs.u_core_counters.count[159]``, the packet counters' carry chain),
ls +104 ps, tp +316 ps and hclk +791 ps. The routed layout has no router
faults and 65,758 logic cells, 2.5% of them SLVT.

What was not checked
--------------------

Only the slack group of sign-off was run. The scan chains were not shifted in
simulation.
