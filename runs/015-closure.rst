015 Closure: a clean make signoff
=================================

This run rebuilds the block from a clean checkout after the forwarded clock
balance (run 013), the catch of the mutant survivors, the stand-alone
hand-off constraints and the die-area goal in the limits, and signs it off.

How it was run
--------------

A clean clone of commit a486e3f, with ``build/`` a link to an empty folder,
ran ``make -j4 views`` at the default 8 threads a stage: synthesis to GDS and
the hand-off views in 16 min. The testbench commits that followed (ba67563,
the bench and the verification notes) and documents (b4371ce, 4d0bbc9) were
then pulled, which changed no stage key, and ``make -j4 signoff
SIGNOFF_ARGS=--record`` at commit 4d0bbc9 rebuilt nothing of the layout, ran
the own checks and the full sign-off run in 52.6 min of wall time. The
layout is the one of runs 013 and 014 (the same DEF, SHA-256
``f53a28a2...``).

The sign-off summary::

  PASS  placement    4 of 4 items passed, 59 s
  PASS  lvs          7 of 7 items passed, 300 s
  PASS  equiv        6 of 6 items passed, 508 s
  PASS  crossings    16 of 16 items passed, 511 s
  PASS  electrical   19 of 19 items passed, 661 s
  PASS  slack        63 of 63 items passed, 670 s
  PASS  bench        21 of 21 items passed, 906 s
  PASS  coverage     3 of 3 items passed, 989 s
  PASS  routing      5 of 5 items passed, 1306 s
  PASS  power        8 of 8 items passed, 1348 s
  PASS  ir           2 of 2 items passed, 1656 s
  PASS  drc          3 of 3 items passed, 2040 s
  PASS  gatesim      24 of 24 items passed, 2454 s
  PASS  clocks       27 of 27 items passed, 2557 s
  PASS  sdc          35 of 35 items passed, 2559 s
  PASS  mutants      2 of 2 items passed, 2721 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the die area (27,550 um2 at most, 27,549.9 measured). The
record check was not compared in this run, since the run wrote the figures;
the release run (run 017) compares them.

Own checks in the same ``make signoff``: scan shift through all eight chains
(17,894 flops), the four-state reset simulation, the clock mux pulse
simulation (shortest pulse 0.800 ns with five seeds), and the clock check at
SS, TT and FF in all three modes, all passing. The floorplan and scan check
(``make fpcheck``) passed on the same clone, at 52.9% starting utilization,
and the SLVT share is 1.2% after synthesis and 2.3% of the routed logic cells.

Worst paths
-----------

Setup at SS and hold at FF, per clock group, from sign-off's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``); the low mode gives the
same core, hclk and hold figures as the high mode.

=====  ============  =========  ==========================================================
Mode   Clock         Slack      What limits it
=====  ============  =========  ==========================================================
high   core_clk      +21.8 ps   setup: the scheduler's credit sum, ``u_scheduler.total`` to ``avail[127]``
high   ls_clk        +142.9 ps  setup: the SDP drop counter into the ls counter snapshot
high   tp_clk        +221.9 ps  setup: lane FIFO read pointer to the lane 0 output register
high   hclk          +674.5 ps  setup: ``ahb_hsel`` into HREADYOUT
low    ls_clk        +1368.8 ps setup: a display lane input into its port register
low    tp_clk        +1253.2 ps setup: ``tl_lane1_ready`` into the lane 1 output register
shift  scan_clk      +5315.2 ps setup: lane 0 output register to ``scan_out[6]``
high   hclk          +6.0 ps    hold: ``ahb_hwdata[28]`` into its write data register
high   tp_clk        +9.5 ps    hold: between two lane distributor buffers
high   core_clk      +9.9 ps    hold: within one lane FIFO entry
high   ls_clk        +10.7 ps   hold: queue write pointer into the 128x64 macro
shift  scan_clk      +9.5 ps    hold: between two lane distributor buffers
=====  ============  =========  ==========================================================

The core clock's 21.8 ps is 21 ps less than run 012's, on the same
scheduler loop (run 009). Since run 012 the synthesis netlist moved with the
forwarded clock wrapper and the placement stage holds every port's buffer
(run 013); the loss was not traced to either.

Forwarded clocks
----------------

Pin less port register mean, in ps, at nominal delay (own clock check);
before is the layout of run 012's flow, after is this run.

=========  ======  ======  ======  ======  ======  ======
Port       Before                  After
---------  ----------------------  ----------------------
\          SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
dp_ls_clk  -165.7  -127.5  -106.4  +0.9    -1.1    -2.5
tl_tp_clk  -86.1   -69.9   -61.2   +1.7    +0.9    +0.2
=========  ======  ======  ======  ======  ======  ======

Sign-off's own port skew check holds the port registers to their mean within
9.1 ps (ls) and 9.9 ps (tp) at SS.

Other figures
-------------

Power 77.1 mW at TT on the workload (65.0 of it the register files, from
their typical views and the assigned 29 mW), IR drop 1.15% on VDD and 1.13% on
VSS, 0 router faults, 0 DRC markers beyond the stock classes, LVS clean,
coverage 99.2% of lines and 98.6% of branches, mutants 30 of 30 and 18 of 20,
``packet_cycles`` 17, 48,865 cells after synthesis and 58,209 placed.

Open
----

``signoff/pending`` holds one row of the project's own: pulse width at the
clock mux select gates and outputs, which the timing reports do not give
(run 016). Nothing else failed or was skipped, apart from the checks that
sign-off marks not applicable.

.. image:: 015-closure.png
   :width: 600
