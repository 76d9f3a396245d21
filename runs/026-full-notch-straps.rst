026 Release 1.2 layouts with full notch-face straps
==================================================

Run 024 left ``dpin``'s shift IR drop uncounted: the own analysis read
11.52 mV on VDD where sign-off read 8.38 mV, at a spare flop in the top row
under the notch, whose VDD rail was fed from its west end only. This run
finds why that rail had no straps, fixes the grid script, builds and signs
off both cells again with the figures recorded, and repeats every release 1.2
measurement on the new layouts.

Cause and fix
-------------

The grid log of run 024 held eleven ``PDN-0195`` warnings along y = 65.339 um
in ``dpin`` ("Removing 7 via(s) between M2 and M5"), and the route DEF had
15 of the 16 VDD M5 straps east of x = 110 um ending at y = 65.093 um, on
the VDD rail 0.54 um below the notch face. The top row's own VDD rail, on
the face at 65.61 um, had a via stack on one strap only. The grid is built while the transport
pins on the notch's south face (M5, 24 nm wide, from 65.418 um to the face)
still stand where the floorplan put them. pdngen cut each strap that met a
pin back to its last via, and the script then moved those pins clear of the
straps, so neither strap nor pin was in the way afterwards but the strap
stayed short. ``dpin4``'s face is a VSS rail, and 5 of its 18 VSS straps
stopped 0.54 um below it the same way.

A first trial moved the notch obstructions from 0.10 to 0.20 um inside the
notch; the strap ends did not move, which ruled out the obstruction. The
grid script now builds the grid, moves the pins clear, and builds it again
until no pin moves (``flow/pdn.tcl``). Both cells settle at the third grid:

=======  ==========================  =====================  =================
Cell     Pins moved, grid 1 / 2 / 3  Straps at the face     Face rail stacks
=======  ==========================  =====================  =================
dpin     19 / 17 / 0                 16 of 16 (was 1)       19 on VDD (was 1)
dpin4    13 / 5 / 0                  18 of 18 (was 13)      21 on VSS
=======  ==========================  =====================  =================

One pin table row changed in each cell (``tl_lane1_ready`` in ``dpin``,
``tl_lane1_valid`` in ``dpin4``, both a few tracks along the face), and the
placement and spare clusters follow from there.

How it was run
--------------

At commit ed451d3, in the work tree, ``make gds`` for both cells side by
side at 8 threads a stage (11 minutes each, synthesis included for
``dpin``), then at commit 15af559, which adds only the new pin tables::

  make signoff-level DESIGN=dpin SIGNOFF_ARGS=--record
  make signoff-level DESIGN=dpin4 SIGNOFF_ARGS=--record

side by side: views, view check, own checks and the full sign-off run at
``-j 8``. ``dpin`` took 96 minutes and ``dpin4`` 112, with a clean clone
building the same layouts and views on the same 15 cores and 47 GB (memory
in use peaked near 24 GB). The sign-off command was version 1.6d. A clean
clone of ed451d3, built beside it, gave the same route DEFs.

========  ===================  ===================================
Cell      Route DEF SHA-256    Spare clusters, cells, area
========  ===================  ===================================
dpin      ``5a440138...``      73, 986, 141.7 um2
dpin4     ``d8a261df...``      91, 1,229, 176.6 um2
========  ===================  ===================================

Sign-off
--------

Summary lines of ``dpin``, in the order the checks finished::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 61 s
  PASS  grid         7 of 7 items passed, 78 s
  PASS  design       14 of 14 items passed, 81 s
  PASS  size         2 of 2 items passed, 84 s
  PASS  structure    7 of 7 items passed, 97 s
  PASS  lvs          7 of 7 items passed, 437 s
  PASS  equiv        6 of 6 items passed, 440 s
  PASS  parasitics   3 of 3 items passed, 757 s
  PASS  electrical   19 of 19 items passed, 758 s
  PASS  macros       11 of 11 items passed, 759 s
  PASS  corners      14 of 14 items passed, 766 s
  PASS  slack        63 of 63 items passed, 768 s
  PASS  rtl          6 of 6 items passed, 867 s
  PASS  bench        21 of 21 items passed, 1049 s
  PASS  crossings    16 of 16 items passed, 1457 s
  PASS  power        8 of 8 items passed, 1834 s
  PASS  routing      5 of 5 items passed, 1947 s
  PASS  coverage     3 of 3 items passed, 2174 s
  PASS  ir           2 of 2 items passed, 2650 s
  PASS  clocks       27 of 27 items passed, 2671 s
  PASS  exceptions   3 of 3 items passed, 2673 s
  PASS  sdc          35 of 35 items passed, 2673 s
  PASS  constrained  26 of 26 items passed, 2673 s
  PASS  gatesim      24 of 24 items passed, 2835 s
  PASS  drc          3 of 3 items passed, 2861 s
  PASS  mutants      2 of 2 items passed, 3167 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the last line of ``dpin4``::

  SIGNOFF PASS dpin4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both goals pass for each cell (``packet_cycles`` 17, die area 27,549.9 and
32,041.8 um2). The figures went to ``runs/signoff.csv`` (commit 84795a8).

=======  ============  ============  ===========  ============  =============
Cell     Setup at SS   Hold (FF)     IR drop      Power, high   Placed cells
=======  ============  ============  ===========  ============  =============
dpin     +33.2 ps      +9.4 ps       1.15% VDD,   77.4 mW       57,822
                                     1.13% VSS
dpin4    +50.0 ps      +9.8 ps       0.98% VDD,   95.7 mW       66,720
                                     1.08% VSS
=======  ============  ============  ===========  ============  =============

Run 024 had +32.4 and +5.4 ps, 1.20% VDD and 59,349 cells in ``dpin``, and
+66.7 and +9.4 ps in ``dpin4``. ``dpin``'s worst VDD point is the SDP
queue's high macro again (8.07 mV), no longer the row under the notch.
Coverage (99.2% lines, 98.6% branches) and the mutant figures are those of
run 024, with the same survivors (91 and 111 in ``dpin``, 17 and 91 in
``dpin4``).

Worst paths against release 1.1
-------------------------------

Worst slack per clock group and mode, setup at SS and hold at FF, from
sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, against the
release runs of release 1.1 (run 022), in ps:

=====  =====  ==============  =====  =========  =========
Cell   Mode   Group           Check  1.1        1.2
=====  =====  ==============  =====  =========  =========
dpin   high   core_clk        setup  +21.8      +33.2
dpin   high   ls_clk          setup  +142.9     +167.4
dpin   high   tp_clk          setup  +221.9     +261.0
dpin   high   hclk            setup  +674.5     +736.0
dpin   high   ls_clk_uhbr20   setup  +1077.5    +1021.1 (fell)
dpin   high   ls_clk_uhbr10   setup  +2939.3    +2597.3 (fell)
dpin   low    ls_clk_uhbr20   setup  +1371.9    +1121.3 (fell)
dpin   low    ls_clk_uhbr10   setup  +2631.6    +2558.4 (fell)
dpin   shift  scan_clk        setup  +5315.2    +5272.2 (fell)
dpin   shift  path delay      setup  +457.7     +398.1 (fell)
dpin   all    core_clk        hold   +9.9       +10.1
dpin   all    ls_clk          hold   +10.7      +11.9
dpin   all    tp_clk          hold   +9.5       +12.6
dpin   all    hclk            hold   +6.0       +9.4
dpin   shift  scan_clk        hold   +9.5       +10.1
dpin4  high   core_clk        setup  +41.9      +50.0
dpin4  high   ls_clk          setup  +88.5      +181.7
dpin4  high   tp_clk          setup  +224.6     +207.7 (fell)
dpin4  high   hclk            setup  +752.5     +720.3 (fell)
dpin4  low    ls_clk          setup  +1372.4    +1359.9 (fell)
dpin4  low    tp_clk          setup  +1274.9    +1145.3 (fell)
dpin4  shift  scan_clk        setup  +5342.5    +5195.4 (fell)
dpin4  all    core_clk        hold   +9.0       +9.8
dpin4  all    ls_clk          hold   +10.8      +10.8
dpin4  all    tp_clk          hold   +11.7      +12.2
dpin4  all    hclk            hold   +9.3       +10.1
dpin4  shift  scan_clk        hold   +4.3       +9.8
=====  =====  ==============  =====  =========  =========

Every other group moved by less than 10 ps or rose. Causes where a group
fell by more than 10 ps:

- ``dpin``'s mux source clocks (``ls_clk_uhbr20`` and ``_uhbr10``, 56 to
  342 ps): paths inside the ls clock mux, from its reset synchronizer to the
  select synchronizer and from there to the select gate. With ``dpin4``'s
  clock plan the mux stands at the planned ls root, away from the reset
  pin, and the reset synchronizer's output arrives 0.87 ns after the edge
  against 0.55 ns. Each keeps more than 1 ns.
- ``dpin`` shift, path delay, 59.6 ps: the bound on ``hresetn`` into the
  AHB read data registers, 0.58 ns against 0.52 ns of its 1 ns, with the
  registers placed among spare clusters by the south edge. It keeps 398 ps.
- ``dpin`` shift and ``dpin4`` shift, scan_clk, 43 and 147 ps: the scan
  output budgets. Each chain now ends at another flop (``dpin``: a lane 0
  output register, ``dpin4``: a lane FIFO entry at the inner corner, 0.87
  against 0.74 ns to ``scan_out[1]``). More than 5.1 ns remain.
- ``dpin4`` high, tp_clk, 16.9 ps: the same lane FIFO path as in 1.1 (the
  synchronized write pointer into lane 0's output register), 19 ps later
  with the inner corner's placement changed by the spare clusters. It keeps
  207.7 ps.
- ``dpin4`` high and low, hclk, 32.2 ps: ``ahb_hsel`` into the address
  phase registers, 36 ps later (1.85 against 1.82 ns after the edge). It
  keeps 720 ps.
- ``dpin4`` low, tp_clk, 129.6 ps: ``tl_lane0_ready`` into lane 0's output
  registers. Timing repair buffered that fan-out differently: its first
  buffer now drives 48 loads (39.7 fF), and the path is 147 ps longer. It
  keeps 1.15 ns at 312.5 MHz, and the same path has more than the tp_clk
  worst slack at 625 MHz.
- ``dpin4`` low, ls_clk, 12.5 ps: a display lane input into its pin
  register, with 1.36 ns left.

Own checks
----------

Every own check passed for both cells in the same runs: the view check,
scan shift through all eight chains with the spare flops (``dpin``: 2,410,
2,410, 2,408, 2,911, 2,911, 2,911, 882 and 1,197 flops), the four-state
reset simulation, the clock mux pulse simulation, the clock check and the
spare cell report. The floorplan and scan check (``make fpcheck``) passed on
both placed layouts.

Clock check at SS (ps), the larger of high and low mode:

=======  =========  =======  ========  ============  ===========
Cell     Domain     Sinks    Skew      Insertion     Derated
=======  =========  =======  ========  ============  ===========
dpin     core_clk   7,238    28.3      293.6         308.3
dpin     hclk       1,205    4.8       191.8         201.4
dpin     ls_clk     8,743    49.9      347.4         364.7
dpin     tp_clk     884      13.5      243.7         255.9
dpin     scan_clk   18,070   49.9      361.7         379.8
dpin4    core_clk   7,564    29.9      292.5         307.2
dpin4    hclk       1,327    9.9       206.6         217.0
dpin4    ls_clk     10,858   54.9      355.0         372.7
dpin4    tp_clk     878      17.8      250.2         262.7
dpin4    scan_clk   20,627   68.8      373.9         392.6
=======  =========  =======  ========  ============  ===========

``dpin``'s ls insertion is 347.4 ps at SS (364.7 ps with the 5% derate)
against the 420 ps target, where release 1.1 had 401.5 (421.6). Every domain
meets its targets at SS, TT and FF in both modes. The forwarded clocks stay
within 2.3 ps (``dpin``) and 4.8 ps (``dpin4``) of their port registers'
mean, against 30.

Spare cell report (``build/checks/NAME/spares/report.txt``), reach in um
from a function cell to the nearest cluster centre:

=======  ========  =====  ===========  ======  ========  ==========
Cell     Clusters  Flops  Area (um2)   Share   Reach     Pin strips
=======  ========  =====  ===========  ======  ========  ==========
dpin     73        146    141.69       1.32%   14.29     23.21
dpin4    91        182    176.59       1.42%   14.77     19.65
=======  ========  =====  ===========  ======  ========  ==========

The control areas reach 13.67 and 13.16 um. The bound in the pin strips is
32.71 and 30.98 um. ``dpin`` has five clusters fewer than in run 024: the
fill clusters, added where a cell lies beyond 15 um of the grid's clusters,
follow the new global placement (18 against 23).

Metal-only configurations
-------------------------

``make metal-check`` and ``make metal-check-bad`` on these layouts::

  dpin_metal, the layout (a copy with one comment line)
  PASS  frozen       4 of 4 items passed, 225 s
  dpin_metal, spare_000_aoi22_0 moved by one site
  FAIL  frozen       3 of 4 items passed, 300 s
    fail base_layers: 2 changes: spare_000_aoi22_0 (AOI22x1_ASAP7_75t_R gone from 17.064 10.53 MX),
    spare_000_aoi22_0 (AOI22x1_ASAP7_75t_R new at 17.118 10.53 MX)
  dpin4_metal, the layout
  PASS  frozen       4 of 4 items passed, 296 s
  dpin4_metal, spare_000_aoi22_0 moved by one site
  FAIL  frozen       3 of 4 items passed, 205 s
    fail base_layers: 2 changes: spare_000_aoi22_0 (AOI22x1_ASAP7_75t_R gone from 11.016 14.31 MX),
    spare_000_aoi22_0 (AOI22x1_ASAP7_75t_R new at 11.07 14.31 MX)

Shift power
-----------

``make shift-power`` (the routed netlists with the flow's extraction, TT,
the shift constraints), after one fill of the longest chain, over two
further loads (mW):

=======  ======  =========  =============  =====  ==============  =======
Cell     Window  Registers  Combinational  Clock  Register files  Total
=======  ======  =========  =============  =====  ==============  =======
dpin     avg     3.73       1.32           2.34   5.34            12.72
dpin     peak    3.75       1.46           2.34   5.34            12.88
dpin4    avg     4.28       1.55           2.69   6.67            15.19
dpin4    peak    4.29       1.70           2.69   6.67            15.35
=======  ======  =========  =============  =====  ==============  =======

The windows are 5,822 and 7,232 scan_clk cycles; 99.69% and 99.67% of the
pins were annotated, every clock pin among them (the rest are open spare
outputs). The register files' write enables were active in 2,062 of
``dpin``'s macro cycles and the read enables in 46,216, none unknown. The
measurements took 10 and 13 minutes.

Shift IR drop
-------------

Calibration on the high-mode power of the same layouts, against sign-off's
``ir`` figure (tolerance 10% and 5 um, as before):

=======  ====  ==========  ==========  =======  ======================  ======
Cell     Rail  Own (mV)    Sign-off    Error    Worst point             Result
=======  ====  ==========  ==========  =======  ======================  ======
dpin     VDD   7.726       8.068       -4.2%    same (SDP queue high)   pass
dpin     VSS   7.661       7.882       -2.8%    same (SDP queue low)    pass
dpin4    VDD   7.024       6.854       +2.5%    0.001 um (SDP low)      pass
dpin4    VSS   7.807       7.583       +3.0%    0.001 um (SDP low)      pass
=======  ====  ==========  ==========  =======  ======================  ======

Every calibration passes, so both shift figures count. At the average shift
power with the register files' 4 and 2.5 mW added (41.7 mW in ``dpin``):

=======  ============  ============  ============================
Cell     VDD           VSS           Worst point (VDD)
=======  ============  ============  ============================
dpin     0.51% (3.54)  0.50% (3.48)  SDP queue high macro
dpin4    0.46% (3.24)  0.51% (3.57)  stream 2 low macro
=======  ============  ============  ============================

against 2% per rail (mV in parentheses). With the row under the notch fed
from the straps, our network and sign-off's agree on ``dpin``'s VDD within
5%; the via path along the rail that run 024 found in sign-off's model no
longer carries a rail fed from one end.

Pictures
--------

.. image:: floorplan.png

.. image:: 026-dpin4-floorplan.png

.. image:: 026-dpin-layout.png

.. image:: 026-dpin4-layout.png

What was not checked
--------------------

- The release runs are in run 027, from a clean clone.
- The shift power has no glitch power, uses one random seed, and leaves the
  register files at their typical views.
- The checks' bad inputs were not run again on these layouts, except the
  metal-only configuration's moved spare cell.
