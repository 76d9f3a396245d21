021 dpin4: closure with a clean make signoff
============================================

This run takes the four-stream cell ``dpin4`` from a clean checkout through
its layout, hand-off views, own checks and the full sign-off run, with the
clock plan of run 020.

How it was run
--------------

A clean clone of commit 62c2b4b, with ``build/`` a link to an empty folder,
ran ``make -j4 views DESIGN=dpin4`` at the default 8 threads a stage, then
``make signoff LEVELS=dpin4 SIGNOFF_ARGS=--record``, which rebuilt nothing of
the layout and ran the own checks and the full sign-off run. The route DEF is
the one that the work tree built (SHA-256 ``fb31ae27...``). A first sign-off
run on that work-tree layout (``--out build/signoff/dpin4.trial1``) had
passed every check but ``record``, which had no ``dpin4`` rows yet; this run
writes them. The same clone then rebuilt ``dpin`` through routing to the
release's route DEF (SHA-256 ``f53a28a2...``).

The sign-off summary, in the order the checks finished::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 48 s
  PASS  size         2 of 2 items passed, 59 s
  PASS  grid         7 of 7 items passed, 67 s
  PASS  structure    7 of 7 items passed, 71 s
  PASS  design       14 of 14 items passed, 120 s
  PASS  lvs          7 of 7 items passed, 343 s
  PASS  equiv        6 of 6 items passed, 399 s
  PASS  macros       11 of 11 items passed, 745 s
  PASS  rtl          6 of 6 items passed, 861 s
  PASS  electrical   19 of 19 items passed, 895 s
  PASS  parasitics   3 of 3 items passed, 897 s
  PASS  slack        63 of 63 items passed, 904 s
  PASS  corners      14 of 14 items passed, 904 s
  PASS  coverage     3 of 3 items passed, 1389 s
  PASS  crossings    16 of 16 items passed, 1524 s
  PASS  routing      5 of 5 items passed, 1903 s
  PASS  bench        21 of 21 items passed, 2244 s
  PASS  power        8 of 8 items passed, 2298 s
  PASS  ir           2 of 2 items passed, 2452 s
  PASS  drc          3 of 3 items passed, 2736 s
  PASS  exceptions   3 of 3 items passed, 2773 s
  PASS  clocks       27 of 27 items passed, 2777 s
  PASS  sdc          35 of 35 items passed, 2780 s
  PASS  constrained  26 of 26 items passed, 2780 s
  PASS  gatesim      24 of 24 items passed, 2836 s
  PASS  mutants      2 of 2 items passed, 3129 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpin4: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable in the clone, which had no folder of locked
limits beside it (one line, left out above). In the work tree, on the same
files, ``lock`` passes (2 of 2). The record check was not compared in this run, since the run wrote
``dpin4``'s figures to ``runs/signoff.csv``.

The layout and views took 22.5 min of wall time, and ``make signoff``
61.7 min (about 9 min for the own checks, 52 min for the sign-off run), on
15 cores with other work beside it.

Worst paths
-----------

Setup at SS and hold at FF, per clock group, from sign-off's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). The low mode gives the
same core, hclk and hold figures as the high mode.

=====  =============  ==========  ===========================================================================
Mode   Clock          Slack       What limits it
=====  =============  ==========  ===========================================================================
high   core_clk       +41.9 ps    setup: the scheduler loop, ``u_scheduler.avail[96]`` to ``deficit[17]``
high   ls_clk         +88.5 ps    setup: the stream 1 packer's SDP drop count into the ls counter snapshot
high   tp_clk         +224.6 ps   setup: lane FIFO write pointer synchronizer to the lane 0 output register
high   hclk           +752.5 ps   setup: ``ahb_hsel`` into the address phase register
low    ls_clk         +1372.4 ps  setup: a display lane input into its port register
low    tp_clk         +1274.9 ps  setup: ``tl_lane0_ready`` into the lane 0 output register
shift  scan_clk       +5342.5 ps  setup: lane 0 output register to ``scan_out[6]``
high   core_clk       +9.0 ps     hold: within one lane FIFO entry
high   hclk           +9.3 ps     hold: ``ahb_hwdata[12]`` into its write data register
high   ls_clk         +10.8 ps    hold: a queue's synchronized read pointer, bit to bit
high   tp_clk         +11.7 ps    hold: between two bits of a credit sent count
shift  scan_clk       +4.3 ps     hold: ``scan_in[2]`` into the first flop of its chain
=====  =============  ==========  ===========================================================================

The core clock keeps 41.9 ps on the scheduler's one-cycle loop over five
queues, 20 ps more than ``dpin``'s loop over four (run 015), so the loop
needed no restructuring (design review, D2). The select synchronizers of both
muxes hold at +15.6 ps or more at FF.

Clock check
-----------

Own clock check on this layout (``make clock-check DESIGN=dpin4``), in ps:

=====  ======  ========  =======  =====  =========  ==============  =================
Mode   Corner  Domain    Sinks    Skew   Insertion  Skew, derated   Insertion, derated
=====  ======  ========  =======  =====  =========  ==============  =================
high   SS      core_clk  7,496    23.4   311.4      24.6            326.9
high   SS      hclk      1,315    5.5    202.7      5.8             212.8
high   SS      ls_clk    10,770   56.4   365.2      59.2            383.5
high   SS      tp_clk    864      10.6   249.4      11.1            261.9
high   FF      core_clk  7,496    19.3   193.9      20.2            203.6
high   FF      hclk      1,315    4.4    123.9      4.7             130.1
high   FF      ls_clk    10,770   30.6   206.3      32.1            216.7
high   FF      tp_clk    864      9.6    149.3      10.0            156.7
high   TT      core_clk  7,496    20.1   234.9      21.1            246.7
high   TT      hclk      1,315    4.0    152.1      4.2             159.7
high   TT      ls_clk    10,770   37.9   261.2      39.8            274.3
high   TT      tp_clk    864      10.0   185.1      10.5            194.3
low    SS      core_clk  7,496    23.4   311.4      24.6            326.9
low    SS      hclk      1,315    5.5    202.7      5.8             212.8
low    SS      ls_clk    10,770   56.4   365.1      59.2            383.3
low    SS      tp_clk    864      10.6   247.4      11.1            259.8
low    FF      core_clk  7,496    19.3   193.9      20.2            203.6
low    FF      hclk      1,315    4.4    123.9      4.7             130.1
low    FF      ls_clk    10,770   30.6   206.5      32.1            216.9
low    FF      tp_clk    864      9.6    148.6      10.0            156.0
low    TT      core_clk  7,496    20.1   234.9      21.1            246.7
low    TT      hclk      1,315    4.0    152.1      4.2             159.7
low    TT      ls_clk    10,770   37.9   261.2      39.8            274.3
low    TT      tp_clk    864      10.0   183.9      10.5            193.1
shift  SS      scan_clk  20,445   58.8   380.4      61.7            399.4
shift  FF      scan_clk  20,445   48.5   239.1      50.9            251.1
shift  TT      scan_clk  20,445   50.8   288.7      53.3            303.2
=====  ======  ========  =======  =====  =========  ==============  =================

Every target is met. ls insertion at SS is 365.2 ps against 420 and the
largest skew 59.2 ps with the derates (ls at SS) against 80. The forwarded
clocks lie within 2.9 ps of their port registers' mean at SS, TT and FF in
both modes (``dp_ls_clk`` -1.1 ps and ``tl_tp_clk`` +1.4 ps at SS). Sign-off's
own clock figures: latency 359 ps (``ls_clk_uhbr20`` at SS), skew 41.9 ps,
port skew 19.2 ps, clock slew 23.1 ps.

Mux gating
----------

``scripts/gating_record.py`` on this run's timing reports lists each select
gate's enable setup and hold in the mode that selects it, and the pulse width
at each mux's tree sinks and select flops, at both rates, SS and FF: all met,
the least being the tp mux's high gate enable hold at FF (+147.8 ps). As in
``dpin`` (run 016), pulse width at the four select gates' clock pins and at
both mux outputs is absent from the reports (16 lines), which the pending row
keeps open.

Power and IR drop
-----------------

=====  =================  ========  ==============  =====  =======
Mode   Workload           Total     Register files  Clock  Leakage
=====  =================  ========  ==============  =====  =======
high   ``test=workload``  95.5 mW   82.0 mW         4.9    1.45
low    ``test=low_rate``  83.3 mW   73.6 mW         3.8    1.45
=====  =================  ========  ==============  =====  =======

The high row is this run's power check at TT. The low row is a power-only run
on the same layout (``--only power -D power_mode=low -D
power_run=test=low_rate``, ``--out build/signoff/dpin4.power_low``). The
register files count with their typical views and the 37 mW assigned to the
ten. Shift power was not measured, since no testbench run shifts the chains.
Static IR drop at the high-rate power: 0.98% on VDD and 1.08% on VSS, both
worst at the SDP queue's low macro, against 2% per rail.

Other figures
-------------

55,195 cells after synthesis and 65,193 placed, 20,441 registers, cell area
12,379 um2 with the macros, 0 router faults, 0 DRC markers beyond the stock
classes, LVS clean, coverage 99.2% of lines and 98.6% of branches, mutants
29 of 30 and 18 of 20, ``packet_cycles`` 17, RTL simulation of the twelve
runs 22.4 s. The own checks passed: scan shift through the eight chains
(20,411 flops), the four-state reset simulation, the clock mux pulse
simulation (shortest pulse 0.800 ns over five seeds) and the clock check.
The floorplan and scan check passed at 52.8% starting utilization, and the
SLVT share is 1.7% after synthesis and 4.5% of the routed logic cells.

Open
----

``signoff/pending`` holds the project's own row on the pulse width at the
mux gates and outputs. Shift power was not measured. The outline is frozen at
this layout (226.476 x 141.480 um, notch beyond x = 113.238 um and
y = 70.740 um), and its die-area goal is not in the limits yet.

.. image:: 021-dpin4-layout.png
   :width: 600

.. image:: 021-dpin4-floorplan.png
   :width: 600
