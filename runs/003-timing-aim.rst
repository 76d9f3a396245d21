003 Which timing the flow aims at
=================================

The router can time every step by its own forecast of sign-off (a hook in
``tools/``), or as OpenROAD times, which is what the sign-off command runs on
extracted wires. The first placements were made with the forecast
on, and they missed by far. This run compares the readings and then asks
sign-off itself.

Readings of one placement
-------------------------

The placed database of run 002, read four ways (slow corner, ideal clocks,
estimated wires; worst setup slack in ps):

======================================  ========  ======  ======  ======
Reading                                 core_clk  ls_clk  tp_clk  hclk
======================================  ========  ======  ======  ======
OpenROAD's own (the flow's reports)     +43       +215    +274    +692
forecast, crosstalk left out            -61       +95     +214    +692
forecast, as the router sets it         -325      -424    -566    +433
======================================  ========  ======  ======  ======

Placing with the default forecast on from the start gave core -300 ps, ls -84 ps,
tp +68 ps and hclk +611 ps by its own reading, so its repairs did not close
the gap it sees.

Sign-off's reading
------------------

The same netlist was taken through the clock tree and routing (with the clock
tree of that time, which hung the macro clock pins on flop leaves, and with
2,817 router faults left at the 128x64 macro pins, run 005), and
``signoff run signoff/dpin.toml --only slack`` timed it on its own
extraction. Setup passed in all three modes at every corner::

  figures: period_ns=1 setup_slack_ns=0.12671 hold_slack_ns=-0.061746

=========  ====================  ==========================================
Clock      Setup, high, SS (ps)  Worst endpoint
=========  ====================  ==========================================
core_clk   +127                  u_regs.u_core_counters.count[63]
ls_clk     +176                  g_stream[0].u_packer ring word clock gate
tp_clk     +226                  u_lane_dist.u_lane0.out_data[54]
hclk       +679                  u_regs.hreadyout_q
=========  ====================  ==========================================

Sign-off reads the core clock 84 ps better than the flow read the same
netlist after the tree (+43 ps at placement), and nowhere near the forecast's
miss. The flow therefore keeps OpenROAD's timing, and the hook is gone.

Hold failed at the typical and fast corners (worst -62 ps at FF, 903
endpoints, into the macros' write data), since the flow repaired hold at the
slow corner alone. That is taken up in run 005.

What was not checked
--------------------

The routed layout still had shorts at the stream macros' pins, so sign-off's
extraction of those nets is not that of a clean route. Crosstalk is not timed
by sign-off, so the forecast's crosstalk term was not judged against anything.
