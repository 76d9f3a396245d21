Run 030: release 1.3
====================

This run builds both cells of release 1.3 from a clean clone, signs off
their release 1.2 and ECO layouts with the record check comparing every
figure, and makes the release runs of the ECO configurations. It ran on the
machine of runs 027 to 029 (15 cores of an AMD EPYC, 47 GB, Debian 13, the
sign-off command at version 1.6d), at 8 threads a layout stage and ``-j 8``
a sign-off run.

How it was run
--------------

Each try made a ``git clone`` of the commit into a new folder, linked
``build/`` to an empty folder, made the patched copy once with ``make
eco-source`` and then ran::

  make signoff LEVELS=dpin
  make signoff LEVELS=dpin4

side by side. Once both ECO layouts existed, ``make eco-synth`` wrote the
ECO netlists and the release runs were started in the same clone::

  signoff run signoff/dpin_eco.toml --release -j 8 --out build/signoff/release-dpin_eco
  signoff run signoff/dpin4_eco.toml --release -j 8 --out build/signoff/release-dpin4_eco

Four sign-off runs at once would not fit in memory (each took 12 to 15 GB at
its peak, two of them and the layout steps 29 GB), so each cell's base
sign-off run in ``make signoff`` was held at its start until one release run
had ended.

First try, commit 768b671
-------------------------

Both cells rebuilt their 1.2 layouts to the released route DEFs
(``5a4401389b3f...``, ``d8a261df63f1...``), and the ECO stage made the same
route DEFs as runs 028 and 029 (``1cd78e47d8da...``, ``fbd4a3d39555...``),
within 3 minutes of the start. The views of both cells were written from the
ECO layouts and passed the view check, every own check passed on the 1.2
layouts, and both release runs gave SIGNOFF PASS with nothing open (36 and
40 minutes). The base sign-off runs failed::

  ERROR drc          0 of 1 items passed, 100 s
          error run: files.gds: there is no file build/dpin/gds/dpin.gds
  ERROR lvs          0 of 1 items passed, 100 s
  SIGNOFF FAIL dpin (not signed off): 27 passed; failed: drc, lvs; ...

Since release 1.3 the views come from the ECO layout, and nothing in ``make
signoff`` built release 1.2's GDS any more. Run 029 had not shown it,
because its working tree held the GDS from earlier builds. Commit 036dde1
makes the base sign-off run depend on that GDS. The try was stopped during
the ECO sign-off runs.

Second try, commit 036dde1
--------------------------

The same route DEFs again, for both the 1.2 and the ECO layouts. The two
``make eco-synth`` calls, started at the same moment in one tree, raced on
the patched copy's key file, and ``dpin``'s stopped::

  rm: cannot remove 'build/eco/src.key.new': No such file or directory
  make: *** [eco/source.mk:18: build/eco/src.key] Error 1

Its release run, already started without the ECO netlist, was stopped with
no result, and ran again after ``make eco-synth DESIGN=dpin``. Both ECO
netlists equal those of the first try byte for byte. The copy is shared by
both cells in one tree. Commit 1da6e48, after this run, makes the makes take
turns on it through a lock, and three ``make eco-source`` calls started
together then made one copy.

Release runs
------------

``dpin_eco`` (35 minutes, first and last lines)::

  PASS  placement    4 of 4 items passed, 31 s
  PASS  design       14 of 14 items passed, 129 s
  PASS  frozen       15 of 15 items passed, 160 s
  PASS  lvs          7 of 7 items passed, 283 s
  PASS  equiv        6 of 6 items passed, 292 s
  PASS  slack        63 of 63 items passed, 462 s
  PASS  bench        21 of 21 items passed, 488 s
  ...
  PASS  drc          3 of 3 items passed, 1811 s
  PASS  gatesim      24 of 24 items passed, 1940 s
  PASS  mutants      2 of 2 items passed, 2093 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``dpin4_eco`` (38 minutes)::

  PASS  frozen       15 of 15 items passed, 200 s
  PASS  slack        63 of 63 items passed, 546 s
  PASS  equiv        6 of 6 items passed, 774 s
  PASS  bench        21 of 21 items passed, 867 s
  ...
  PASS  drc          3 of 3 items passed, 2054 s
  PASS  mutants      2 of 2 items passed, 2294 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin4_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

=========================  ==================  ==================
Figure                     dpin_eco            dpin4_eco
=========================  ==================  ==================
Setup, SS                  +33.2 ps            +50.0 ps
Hold (FF)                  +9.3 ps             +9.8 ps
Power (workload, TT)       77.17 mW            95.46 mW
IR drop VDD / VSS          1.15% / 1.13%       0.98% / 1.08%
Coverage lines / branches  99.2% / 98.6%       99.2% / 98.6%
Mutants all / control      30/30, 18/20        29/30, 18/20
Survivors                  91, 111             17, 91, 106
Cells changed              0                   0
Nets edited                44                  43
=========================  ==================  ==================

Every figure equals run 029's, and the record check compares all 16 that
``runs/signoff.csv`` holds for each. The DRC check ran the deck on 59 of
``dpin``'s 294 windows and 69 of ``dpin4``'s 345, as the command draws them.

Worst paths of each mode, from the release runs' timing reports (startpoint
to endpoint, slack in ps). Low mode gives the same paths and figures as high,
since the core clock does not change with the rate:

=====  ======  ==========================================  ======  ==========================================  ======
Mode   Check   ``dpin_eco``                                Slack   ``dpin4_eco``                               Slack
=====  ======  ==========================================  ======  ==========================================  ======
high   setup   ``u_scheduler.head_path_hit[30]`` to        +33.2   ``u_scheduler.avail[17]`` to                +50.0
               ``u_scheduler.deficit[17]``, SS                     ``u_scheduler.avail[31]``, SS
high   hold    ``ahb_hwdata[19]`` to                       +9.3    ``spare_073_flop_0`` to                     +9.8
               ``u_regs.wr_data[19]``, FF                          ``spare_073_flop_1`` (SI), FF
shift  setup   ``hresetn`` to ``u_regs.rdata_q[21]``, SS   +398.1  ``hresetn`` to ``u_regs.rdata_q[4]``, SS    +324.8
shift  hold    ``u_lane_fifo.g_entry[11].stored[107]`` to  +10.1   ``spare_073_flop_0`` to                     +9.8
               ``stored[111]`` (SI), FF                            ``spare_073_flop_1`` (SI), FF
=====  ======  ==========================================  ======  ==========================================  ======

The pulse width and gating lines of the clock muxes were read from the
release runs' reports with ``scripts/gating_record.py`` to try the pending
'tool:' row again. Enable setup and hold at the four select gates pass at
both rates and corners (worst +146.7 ps, hold of the tp high-rate gate at
FF, in ``dpin``; +148.2 ps in ``dpin4``), and pulse width at the register
clock pins behind the muxes is +707 ps or more. Pulse width at the select
gates' clock pins and at both mux outputs is still absent (16 lines a cell),
so the row stays.

make signoff
------------

``make signoff LEVELS=dpin`` and ``LEVELS=dpin4`` at commit 036dde1, each
from an empty build folder (the base sign-off runs held for 16 and 11
minutes while the release runs went on):

- Layouts: both 1.2 route DEFs and both ECO route DEFs as above; the views
  from the ECO layouts pass the view check.
- Own checks on the 1.2 layouts and again on the ECO layouts: scan shift
  through all eight chains (``dpin`` 2,410, 2,410, 2,408, 2,911 x 3, 882 and
  1,197 flops, every chain traced in order), the four-state reset
  simulation (no control output unknown after reset), the clock mux pulse
  simulation (shortest pulse 0.800 ns against 0.720, and a plain AND gate
  fails as it must), the clock check, the spare cell report, and on the ECO
  layouts the floorplan and scan check, the SLVT share (5.0% and 4.4%) and
  the own PACKET_GAP simulation (6 runs a cell).
- Sign-off of the 1.2 layouts: ``SIGNOFF PASS dpin: 29 passed`` and
  ``SIGNOFF PASS dpin4: 29 passed``, with the record check comparing all 16
  figures of each.
- Sign-off of the ECO layouts: ``SIGNOFF PASS dpin_eco: 30 passed`` and
  ``SIGNOFF PASS dpin4_eco: 30 passed``, the record check included, with
  the figures of the release runs.
- ``make eco-slack``, each ECO layout against its 1.2 layout per clock,
  mode and corner on sign-off's extraction: no clock moves by more than
  0.3 ps (``dpin``'s ls_clk setup, +0.3 ps) and none loses more than 10 ps.
  The table of run 028 holds unchanged.
- Wall time: 113 minutes for ``dpin`` and 128 for ``dpin4``, side by side,
  both ending with exit status 0.

Clock check of the ECO layouts at SS (the TT and FF rows and the forwarded
clocks pass too; forwarded clocks within 2.3 ps in ``dpin`` and 4.8 ps in
``dpin4`` of their port registers):

=====  ========  =============================  =============================
Mode   Domain    ``dpin`` skew / insertion ps   ``dpin4`` skew / insertion ps
=====  ========  =============================  =============================
high   core_clk  28.3 / 293.6                   29.9 / 292.5
high   hclk      4.8 / 191.8                    9.9 / 206.7
high   ls_clk    49.9 / 345.5                   54.9 / 353.4
high   tp_clk    13.5 / 243.7                   17.8 / 249.9
low    ls_clk    49.9 / 347.4                   54.9 / 355.0
low    tp_clk    13.5 / 241.0                   17.8 / 250.2
shift  scan_clk  49.9 / 361.7                   68.8 / 373.9
=====  ========  =============================  =============================

Limits: skew 80 ps, insertion 350 ps (core, hclk) and 420 ps through a mux.

Spare cells after the change (spare cell report of the ECO layouts):

========================  ====================  ====================
Figure                    ``dpin``              ``dpin4``
========================  ====================  ====================
Spares used               19 in 4 clusters      18 in 4 clusters
Spares free               967 of 986            1,211 of 1,229
Free reach, inverter      19.97 um              18.49 um
Free reach, NOR2          21.32 um              21.09 um
Free reach, AOI22         24.19 um              23.91 um
Free reach, OAI22         24.19 um              23.91 um
Free reach, others        14.29 um              14.77 um
Free reach, clock gate    33.87 um              35.57 um
========================  ====================  ====================

A reach is the largest distance from a function cell to the nearest cluster
that still holds a free spare of that function. The used spares are those of
run 028 (``dpin``: clusters 016, 045, 044 and 038), and each AOI22 and OAI22
that the ECO took leaves its cluster without one, so those reaches grow
from 14.29 um to 24.19 um in ``dpin``. The clock gates, one in every second
cluster, reach 33.87 and 35.57 um, as before the change.

ECO layouts
-----------

Both ECO route DEFs equal run 028's, so the cone, the spares, the taps and
the edited nets are those of run 028. ``scripts/eco_masks.py`` against each
1.2 route DEF:

======  =============  ========  ==========================  ==============
Cell    Existing nets  New nets  Shapes added / removed      Masks changed
======  =============  ========  ==========================  ==============
dpin    25             19        1,827 / 432                 M1 V1 M2 V2 M3 V3 M4
dpin4   25             18        1,954 / 445                 M1 V1 M2 V2 M3 V3 M4
======  =============  ========  ==========================  ==============

Shapes count wires and vias on M1 to M4 and V1 to V3. The floorplan
pictures with the used spares marked, drawn by ``make eco-image`` from the
ECO route DEFs of the first try, are byte for byte
``028-dpin-eco-floorplan.png`` and ``028-dpin4-eco-floorplan.png``.

What was not run
----------------

The shift power and shift IR drop (``make shift-power``, ``make shift-ir``)
were not measured on the ECO layouts. The ECO changes no chain and no clock,
but the shift figures in the README are those of the 1.2 layouts. The
metal-only check of the 1.2 layouts (``make metal-check``) was not run
here.
