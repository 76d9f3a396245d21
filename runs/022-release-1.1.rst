022 Release 1.1: both cells from one clean make signoff
========================================================

Release 1.1 holds both cells, ``dpin`` and ``dpin4``. The limits of
``dpin4`` now carry the die-area goal of its frozen outline (at most
32,042 um2), so both cells were rebuilt from a clean checkout and signed off
again, and the release runs then judged the same layouts.

How it was run
--------------

A clean clone of commit ea77910, beside the work tree so that ``lock``
compares the locked limits, with ``build/`` a link to an empty folder, ran
``make -j4 signoff`` at the default 8 threads a stage. That takes ``dpin``
and then ``dpin4`` through synthesis, layout, GDS, the hand-off views and
their check, the own checks and the full sign-off run. ``SIGNOFF_ARGS`` was
left empty, so the record check compared every figure with
``runs/signoff.csv`` and rewrote none.

The route DEFs are those of the signed-off layouts:

======  ===================  ====================
Cell    Route DEF SHA-256    Signed-off layout
======  ===================  ====================
dpin    ``f53a28a2...``      run 015 (release 1.0)
dpin4   ``fb31ae27...``      run 021
======  ===================  ====================

The layout pictures drawn from them (``022-dpin-layout.png`` and
``022-dpin4-layout.png``) are byte for byte those of runs 015 and 021.

Each release run then ran in the same clone with an output folder of its
own::

  signoff run signoff/dpin.toml --release -j 6 --out build/signoff/release-dpin
  signoff run signoff/dpin4.toml --release -j 8 --out build/signoff/release-dpin4

The ``dpin`` release run went beside ``dpin4``'s build, at 6 threads so that
the two kept to the 15 cores. The sign-off command was version 1.6d.

Sign-off summaries
------------------

Both runs of ``make signoff`` ended::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals of ``dpin4`` read ``bench_packet_cycles`` 17 (at most 17) and
``die_area_um2`` 32042 (at most 32042). Every check passed with the item
counts of the release runs below.

The ``dpin`` release run, in the order the checks finished::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 54 s
  PASS  grid         7 of 7 items passed, 70 s
  PASS  size         2 of 2 items passed, 73 s
  PASS  structure    7 of 7 items passed, 78 s
  PASS  design       14 of 14 items passed, 87 s
  PASS  lvs          7 of 7 items passed, 298 s
  PASS  rtl          6 of 6 items passed, 622 s
  PASS  equiv        6 of 6 items passed, 1154 s
  PASS  crossings    16 of 16 items passed, 1262 s
  PASS  electrical   19 of 19 items passed, 1405 s
  PASS  parasitics   3 of 3 items passed, 1410 s
  PASS  corners      14 of 14 items passed, 1418 s
  PASS  slack        63 of 63 items passed, 1420 s
  PASS  routing      5 of 5 items passed, 1833 s
  PASS  bench        21 of 21 items passed, 2236 s
  PASS  power        8 of 8 items passed, 2311 s
  PASS  coverage     3 of 3 items passed, 2595 s
  PASS  macros       11 of 11 items passed, 2640 s
  PASS  ir           2 of 2 items passed, 2991 s
  PASS  gatesim      24 of 24 items passed, 3693 s
  PASS  drc          3 of 3 items passed, 3860 s
  PASS  mutants      2 of 2 items passed, 4327 s
  PASS  exceptions   3 of 3 items passed, 4694 s
  PASS  clocks       27 of 27 items passed, 4700 s
  PASS  sdc          35 of 35 items passed, 4703 s
  PASS  constrained  26 of 26 items passed, 4704 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``dpin4`` release run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 74 s
  PASS  design       14 of 14 items passed, 92 s
  PASS  grid         7 of 7 items passed, 98 s
  PASS  size         2 of 2 items passed, 101 s
  PASS  structure    7 of 7 items passed, 115 s
  PASS  equiv        6 of 6 items passed, 294 s
  PASS  crossings    16 of 16 items passed, 530 s
  PASS  lvs          7 of 7 items passed, 541 s
  PASS  macros       11 of 11 items passed, 1176 s
  PASS  bench        21 of 21 items passed, 1365 s
  PASS  electrical   19 of 19 items passed, 1567 s
  PASS  parasitics   3 of 3 items passed, 1575 s
  PASS  corners      14 of 14 items passed, 1584 s
  PASS  slack        63 of 63 items passed, 1585 s
  PASS  rtl          6 of 6 items passed, 1956 s
  PASS  coverage     3 of 3 items passed, 2732 s
  PASS  power        8 of 8 items passed, 2778 s
  PASS  routing      5 of 5 items passed, 2910 s
  PASS  ir           2 of 2 items passed, 3120 s
  PASS  gatesim      24 of 24 items passed, 3152 s
  PASS  drc          3 of 3 items passed, 3280 s
  PASS  clocks       27 of 27 items passed, 3572 s
  PASS  exceptions   3 of 3 items passed, 3572 s
  PASS  constrained  26 of 26 items passed, 3574 s
  PASS  sdc          35 of 35 items passed, 3574 s
  PASS  mutants      2 of 2 items passed, 3611 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable in all four runs, as the command gives them: nothing is frozen
for an ECO, the kit has no antenna rules, no built view is compared with a
committed one, no macro is a hardened block, and the project lists no faults
of its own.

``signoff/pending`` at the release holds one row, the project's own
``gating_record`` (pulse width at the clock mux select gates and outputs,
below), which the command does not judge. The command found nothing open in
either release run.

Worst paths
-----------

Setup at SS and hold at FF, per clock group, from the timing reports of the
two ``make signoff`` runs (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). The low mode gives the same core, hclk and hold figures as the
high mode. The select synchronizers of both muxes hold at +15.1 ps or more at
FF in both cells.

``dpin``:

=====  =============  ==========  ===========================================================================
Mode   Clock          Slack       What limits it
=====  =============  ==========  ===========================================================================
high   core_clk       +21.8 ps    setup: the scheduler loop, ``u_scheduler.total[113]`` to ``avail[127]``
high   ls_clk         +142.9 ps   setup: the stream 2 packer's SDP drop count into the ls counter snapshot
high   tp_clk         +221.9 ps   setup: lane FIFO read pointer to the lane 0 output register
high   hclk           +674.5 ps   setup: ``ahb_hsel`` into the HREADYOUT register
low    ls_clk         +1368.8 ps  setup: a display lane input into its port register
low    tp_clk         +1253.2 ps  setup: ``tl_lane1_ready`` into the lane 1 output register
shift  scan_clk       +457.7 ps   setup: ``hresetn`` into the read data register (bounded crossing)
high   core_clk       +9.9 ps     hold: within one lane FIFO entry
high   hclk           +6.0 ps     hold: ``ahb_hwdata[28]`` into its write data register
high   ls_clk         +10.7 ps    hold: a queue's write pointer into its register file
high   tp_clk         +9.5 ps     hold: from lane 1's spare register to lane 0's
shift  scan_clk       +9.5 ps     hold: from lane 1's spare register to lane 0's
=====  =============  ==========  ===========================================================================

``dpin4``:

=====  =============  ==========  ===========================================================================
Mode   Clock          Slack       What limits it
=====  =============  ==========  ===========================================================================
high   core_clk       +41.9 ps    setup: the scheduler loop, ``u_scheduler.avail[96]`` to ``deficit[17]``
high   ls_clk         +88.5 ps    setup: the stream 1 packer's SDP drop count into the ls counter snapshot
high   tp_clk         +224.6 ps   setup: lane FIFO write pointer synchronizer to the lane 0 output register
high   hclk           +752.5 ps   setup: ``ahb_hsel`` into the address phase register
low    ls_clk         +1372.4 ps  setup: a display lane input into its port register
low    tp_clk         +1274.9 ps  setup: ``tl_lane0_ready`` into the lane 0 output register
shift  scan_clk       +278.4 ps   setup: ``hresetn`` into the read data register (bounded crossing)
high   core_clk       +9.0 ps     hold: within one lane FIFO entry
high   hclk           +9.3 ps     hold: ``ahb_hwdata[12]`` into its write data register
high   ls_clk         +10.8 ps    hold: a queue's synchronized read pointer, bit to bit
high   tp_clk         +11.7 ps    hold: between two bits of a credit sent count
shift  scan_clk       +4.3 ps     hold: ``scan_in[2]`` into the first flop of its chain
=====  =============  ==========  ===========================================================================

These are the figures of runs 015 and 021 on the same layouts.

Clock check
-----------

Own clock check in each ``make signoff``, in ps, with the 5% derates in the
last two columns.

``dpin``:

=====  ======  ========  =======  =====  =========  ==============  =================
Mode   Corner  Domain    Sinks    Skew   Insertion  Skew, derated   Insertion, derated
=====  ======  ========  =======  =====  =========  ==============  =================
high   SS      core_clk  7,188    42.9   321.8      45.1            337.8
high   SS      hclk      1,191    5.4    188.6      5.6             198.1
high   SS      ls_clk    8,681    29.7   401.5      31.2            421.6
high   SS      tp_clk    864      11.7   243.2      12.3            255.4
high   FF      core_clk  7,188    24.2   191.5      25.4            201.1
high   FF      hclk      1,191    4.1    111.7      4.3             117.3
high   FF      ls_clk    8,681    18.4   238.0      19.3            249.9
high   FF      tp_clk    864      10.6   141.8      11.1            148.9
high   TT      core_clk  7,188    30.0   237.8      31.5            249.7
high   TT      hclk      1,191    3.9    139.5      4.1             146.4
high   TT      ls_clk    8,681    20.4   296.6      21.4            311.5
high   TT      tp_clk    864      11.0   177.9      11.5            186.8
low    SS      core_clk  7,188    42.9   321.8      45.1            337.8
low    SS      hclk      1,191    5.4    188.6      5.6             198.1
low    SS      ls_clk    8,681    29.7   399.8      31.2            419.8
low    SS      tp_clk    864      11.7   242.8      12.3            255.0
low    FF      core_clk  7,188    24.2   191.5      25.4            201.1
low    FF      hclk      1,191    4.1    111.7      4.3             117.3
low    FF      ls_clk    8,681    18.4   237.8      19.3            249.7
low    FF      tp_clk    864      10.6   141.8      11.1            148.9
low    TT      core_clk  7,188    30.0   237.8      31.5            249.7
low    TT      hclk      1,191    3.9    139.5      4.1             146.4
low    TT      ls_clk    8,681    20.4   295.9      21.4            310.7
low    TT      tp_clk    864      11.0   177.8      11.5            186.7
shift  SS      scan_clk  17,924   42.9   385.5      45.1            404.8
shift  FF      scan_clk  17,924   25.7   232.5      27.0            244.1
shift  TT      scan_clk  17,924   30.0   287.1      31.5            301.4
=====  ======  ========  =======  =====  =========  ==============  =================

``dpin4``:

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

Every target is met. The targets are judged without the analysis derates
(own check notes, section Clock skew and insertion), and ``dpin``'s ls insertion at SS
is 401.5 ps against 420, 421.6 ps with the derates, as in run 015. The forwarded clocks lie within 2.5 ps (``dpin``)
and 2.9 ps (``dpin4``) of their port registers' mean at SS, TT and FF in both
modes.

Mux gating
----------

``scripts/gating_record.py`` on the timing reports of both ``make signoff``
runs lists 32 lines for each cell: the enable setup and hold of each select
gate in the mode that selects it, and the pulse width at each mux's tree
sinks and select flops, at both rates, SS and FF. All are met, the least
being the tp mux's high gate enable hold at FF (+146.9 ps in ``dpin``,
+147.8 ps in ``dpin4``). Pulse width at the four select gates' clock pins and
at both mux outputs is still absent from sign-off 1.6d's reports (16 lines
for each cell). The kit's ICG views do give a minimum pulse width at the
clock pin, so the row stays open as a fault of the command.

Other figures
-------------

==================================  ===========================  ===========================
Figure                              ``dpin``                     ``dpin4``
==================================  ===========================  ===========================
Standard cells after synthesis      48,865                       55,195
Cells placed, registers             58,209, 17,924               65,193, 20,441
Cell area with macros               10,809.7 um2                 12,379.0 um2
Die area                            27,549.9 um2 (goal 27,550)   32,041.8 um2 (goal 32,042)
Wire length, router faults          444,678 um, 0                524,413 um, 0
DRC markers beyond stock classes    0                            0
Power at TT, high rate (workload)   77.1 mW                      95.5 mW
Static IR drop VDD / VSS            1.15% / 1.13%                0.98% / 1.08%
Coverage, lines / branches          99.2% / 98.6%                99.2% / 98.6%
Mutants, all / control              30 of 30, 18 of 20           29 of 30, 18 of 20
``packet_cycles``                   17                           17
SLVT share, synthesis / routed      1.2% / 2.3%                  1.7% / 4.5%
==================================  ===========================  ===========================

The own checks passed for both cells: scan shift through the eight chains
(17,894 and 20,411 flops), the four-state reset simulation, the clock mux
pulse simulation (shortest pulse 0.800 ns over five seeds) and the clock
check. The hand-off views of both cells were written and their check
passed ("every view agrees with the layout", 0.000 ps difference on every
port group), and ``make fpcheck`` passed on both placements in the same
clone. Timing and power through the register files rest on their
typical-only views and are estimates.

Wall time
---------

On one machine of 15 cores and 47 GB, at 8 threads a stage:

==================================  ========  ========
Step                                ``dpin``  ``dpin4``
==================================  ========  ========
Layout, GDS and views               15.4 min  20.8 min
Own checks                          6.5 min   11.3 min
Sign-off run in ``make signoff``    52.0 min  78.4 min
Release run                         78.7 min  60.4 min
==================================  ========  ========

The whole ``make signoff`` took 184.6 min. The ``dpin4`` sign-off run and
the ``dpin`` release run went side by side with each other and with a CI run
of the same commit, so their times are longer than alone. Memory in use, read every 30 s,
peaked at 28 GB.

Open
----

What stays open is listed in the README under release 1.1. Of it, only the
pulse width at the mux gates and outputs has a row in ``signoff/pending``.

.. image:: 022-dpin-layout.png
   :width: 600

.. image:: 022-dpin4-layout.png
   :width: 600
