024 Release 1.2 layouts: spare cells, recorded sign-off and shift
=================================================================

This run builds the layouts of release 1.2, with the spare stage as changed
by run 023, signs both cells off with the figures recorded, and measures the
spare cells, the metal-only configurations, scan shift power and the shift
IR drop on them.

How it was run
--------------

A clone of commit d007c3c beside the work tree, with ``build/`` a link to an
empty folder and the synthesis netlists of run 023 copied in, ran ``make
route`` for both cells side by side at 8 threads a stage (about 15 minutes
each), then::

  make signoff LEVELS=dpin SIGNOFF_ARGS=--record
  make signoff LEVELS=dpin4 SIGNOFF_ARGS=--record

side by side. Each builds the GDS and hand-off views, runs the view check and
the own checks and then the full sign-off run at ``-j 8``. ``dpin`` took 122
minutes and ``dpin4`` 152 from the start of both, with the layouts of run 025
and other work on the same 15 cores (load averages of 24 to 40). Memory in
use peaked at 37.0 GB. The sign-off command was version 1.6d.

========  ===================  ===================================
Cell      Route DEF SHA-256    Spare clusters, cells, area
========  ===================  ===================================
dpin      ``2c547d80...``      78, 1,053, 151.3 um2
dpin4     ``914a032e...``      89, 1,202, 172.7 um2
========  ===================  ===================================

Sign-off
--------

Summary lines of ``dpin``, in the order the checks finished::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 59 s
  PASS  size         2 of 2 items passed, 72 s
  PASS  grid         7 of 7 items passed, 76 s
  PASS  structure    7 of 7 items passed, 77 s
  PASS  design       14 of 14 items passed, 82 s
  PASS  lvs          7 of 7 items passed, 324 s
  PASS  equiv        6 of 6 items passed, 378 s
  PASS  crossings    16 of 16 items passed, 494 s
  PASS  macros       11 of 11 items passed, 599 s
  PASS  rtl          6 of 6 items passed, 709 s
  PASS  electrical   19 of 19 items passed, 914 s
  PASS  parasitics   3 of 3 items passed, 915 s
  PASS  corners      14 of 14 items passed, 920 s
  PASS  slack        63 of 63 items passed, 922 s
  PASS  bench        21 of 21 items passed, 3236 s
  PASS  power        8 of 8 items passed, 3847 s
  PASS  routing      5 of 5 items passed, 3972 s
  PASS  clocks       27 of 27 items passed, 4021 s
  PASS  exceptions   3 of 3 items passed, 4022 s
  PASS  constrained  26 of 26 items passed, 4025 s
  PASS  sdc          35 of 35 items passed, 4026 s
  PASS  coverage     3 of 3 items passed, 4341 s
  PASS  ir           2 of 2 items passed, 4589 s
  PASS  drc          3 of 3 items passed, 4619 s
  PASS  gatesim      24 of 24 items passed, 4632 s
  PASS  mutants      2 of 2 items passed, 5016 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the last line of ``dpin4``::

  SIGNOFF PASS dpin4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both goals pass for each cell (``packet_cycles`` 17, die area 27,549.9 and
32,041.8 um2). The record check wrote the figures that it compares from now
on. No check needed a setting for the spare cells.

=======  ============  ============  ===========  ============  =============
Cell     Setup at SS   Hold (FF)     IR drop      Power, high   Placed cells
=======  ============  ============  ===========  ============  =============
dpin     +32.4 ps      +5.4 ps       1.20% VDD,   77.5 mW       59,349
                                     1.13% VSS
dpin4    +66.7 ps      +9.4 ps       0.98% VDD,   95.8 mW       65,445
                                     1.08% VSS
=======  ============  ============  ===========  ============  =============

Release 1.1 had +21.8 and +6.0 ps in ``dpin``, and +41.9 and +4.3 ps in
``dpin4``. ``dpin``'s worst VDD point is now a spare flop in the row under
the notch (``spare_062_flop_1`` at 194.697, 65.61 um), 8.38 mV.

Worst paths against release 1.1
-------------------------------

Worst slack per clock group and mode, setup at SS and hold at FF, from
sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, against run 022
(ps). Groups whose worst slack fell by more than 10 ps are marked.

=====  =====  =========  =========  =========  =========
Cell   Mode   Group      Check      1.1        1.2
=====  =====  =========  =========  =========  =========
dpin   high   core_clk   setup      +21.8      +32.4
dpin   high   ls_clk     setup      +142.9     +176.0
dpin   high   tp_clk     setup      +221.9     +232.2
dpin   high   hclk       setup      +674.5     +671.0
dpin   low    tp_clk     setup      +1253.2    +1241.0 (fell)
dpin   shift  scan_clk   setup      +5315.2    +5296.8 (fell)
dpin   all    core_clk   hold       +9.9       +11.1
dpin   all    ls_clk     hold       +10.7      +10.5
dpin   all    tp_clk     hold       +9.5       +12.6
dpin   all    hclk       hold       +6.0       +5.4
dpin   shift  scan_clk   hold       +9.5       +10.5
dpin4  high   core_clk   setup      +41.9      +66.7
dpin4  high   ls_clk     setup      +88.5      +110.1
dpin4  high   tp_clk     setup      +224.6     +176.7 (fell)
dpin4  high   hclk       setup      +752.5     +744.9
dpin4  all    core_clk   hold       +9.0       +9.4
dpin4  all    ls_clk     hold       +10.8      +10.7
dpin4  all    tp_clk     hold       +11.7      +11.7
dpin4  all    hclk       hold       +9.3       +11.0
dpin4  shift  scan_clk   hold       +4.3       +9.4
=====  =====  =========  =========  =========  =========

Causes where a group fell by more than 10 ps:

- ``dpin4`` high, tp_clk, 47.9 ps: the path is now the lane FIFO read
  pointer into lane 0's output register (``u_lane_fifo.read_ptr[0]`` to
  ``u_lane_dist.u_lane0.out_data[55]``), where it was the synchronized write
  pointer. Its data arrives 46 ps later (1.601 against 1.554 ns) against the
  same required time (1.777 against 1.779 ns): the read mux of the lane FIFO
  sits at the inner corner of the L, which this placement spreads
  differently with spare clusters among it. It keeps 176.7 ps.
- ``dpin`` low, tp_clk, 12.2 ps: the ``tl_lane1_ready`` budget into lane 1's
  output register, with 1.24 ns left at 312.5 MHz.
- ``dpin`` shift, scan_clk, 18.4 ps: a scan output of another chain
  (``scan_out[5]`` after ``scan_out[6]``), with 5.3 ns left.
- The mux source clocks of ``dpin`` (``ls_clk_uhbr20`` and ``_uhbr10``, 41
  to 263 ps) and ``dpin4`` (``tp_clk_gen4`` 26.2 ps, ``ls_clk_uhbr10``
  11.8 ps): paths inside the clock muxes, whose cells now stand at the
  planned ls root and elsewhere in the new placement, all with more than 1 ns
  left.

Own checks
----------

Every own check passed for both cells in the same ``make signoff``: the view
check ("every view agrees with the layout"), scan shift through all eight
chains with the spare flops (``dpin``: 2,416, 2,416, 2,414, 2,915, 2,915,
2,913, 868 and 1,193 flops), the four-state reset simulation, the clock mux
pulse simulation (0.800 ns at the shortest), the clock check and the spare
cell report.

Clock check at SS, high mode (ps):

=======  =========  =======  ========  ============  ===========
Cell     Domain     Sinks    Skew      Insertion     Derated
=======  =========  =======  ========  ============  ===========
dpin     core_clk   7,256    29.5      282.4         296.5
dpin     hclk       1,201    4.2       190.7         200.3
dpin     ls_clk     8,753    28.8      350.0         367.5
dpin     tp_clk     870      12.1      238.6         250.5
dpin4    core_clk   7,574    32.7      311.7         327.3
dpin4    hclk       1,323    7.9       205.5         215.8
dpin4    ls_clk     10,850   59.7      358.2         376.1
dpin4    tp_clk     876      15.2      248.9         261.4
=======  =========  =======  ========  ============  ===========

``dpin``'s ls insertion is 350.0 ps (367.5 ps with the 5% derate), against
401.5 (421.6) in release 1.1 and the 420 ps target. Every domain meets its
targets at SS, TT and FF in both modes, scan_clk's tree included, and the
forwarded clocks stay within 2.3 ps (``dpin``) and 1.1 ps (``dpin4``) of
their port registers' mean.

Spare cell report (``build/checks/NAME/spares/report.txt``):

=======  ========  =====  ===========  ===========  ==========  ==========
Cell     Clusters  Flops  Area (um2)   Reach (um)   Control     Pin strips
=======  ========  =====  ===========  ===========  ==========  ==========
dpin     78        156    151.25       14.62        13.44       21.30
dpin4    89        178    172.71       14.41        13.52       21.16
=======  ========  =====  ===========  ===========  ==========  ==========

``make spare-report-bad`` failed as it must on both cells: with
``spare_034`` taken out of ``dpin``, 152 cells lay up to 25.06 um from a
cluster, and with ``spare_040`` taken out of ``dpin4``, 234 cells up to
28.52 um.

Metal-only configurations
-------------------------

``make metal-check`` and ``make metal-check-bad`` on the same layouts::

  dpin_metal, the released layout (a copy with one comment line)
  PASS  frozen       4 of 4 items passed, 188 s
  dpin_metal, spare_000_aoi22_0 moved by one site (54 DEF units)
  FAIL  frozen       3 of 4 items passed, 206 s
    fail base_layers: 2 changes: spare_000_aoi22_0 (AOI22x1_ASAP7_75t_R gone from 14.04 8.64 R0),
    spare_000_aoi22_0 (AOI22x1_ASAP7_75t_R new at 14.094 8.64 R0)
  dpin4_metal, the released layout
  PASS  frozen       4 of 4 items passed, 551 s

and ``dpin4_metal`` failed the same way on its moved copy. Both
configurations pass ``signoff validate``. Sign-off refuses a start that is
the final layout itself ("frozen.start is the final layout itself"), so the
released layout is given as a copy that differs by one DEF comment line.

Shift power
-----------

``make shift-power`` on these layouts (the routed netlists with the flow's
extraction, TT, the shift constraints), after one fill of the longest chain,
over two further loads (mW):

=======  ======  =========  =============  =====  ==============  =======
Cell     Window  Registers  Combinational  Clock  Register files  Total
=======  ======  =========  =============  =====  ==============  =======
dpin     avg     3.73       1.37           2.30   5.34            12.73
dpin     peak    3.74       1.49           2.30   5.34            12.86
dpin4    avg     4.28       1.51           2.77   6.67            15.23
dpin4    peak    4.28       1.66           2.77   6.67            15.38
=======  ======  =========  =============  =====  ==============  =======

The windows are 5,830 and 7,226 scan_clk cycles. 99.68% of the pins were
annotated, every clock pin among them. The pins without activity are the
open outputs of the spare cells. In shift the register files are clocked by
scan_clk through the scan muxes and their enables follow the chain data: the
write enables were active in about 4% of the macro cycles and the read
enables in about 99%, none unknown. The register file column is the kit's
typical view, without the specification's 4 mW and 2.5 mW.

Shift IR drop
-------------

The own analysis is first held to sign-off's ``ir`` figure on the high-mode
power of the same layout (within 10% and 5 um of the worst point, a tolerance
fixed before its first comparison):

=======  ====  ==========  ==========  =======  =====================  ======
Cell     Rail  Own (mV)    Sign-off    Error    Worst point distance   Result
=======  ====  ==========  ==========  =======  =====================  ======
dpin     VDD   11.520      8.379       +37.5%   0 um (spare_062)       fail
dpin     VSS   7.661       7.882       -2.8%    0 um (SDP queue)       pass
dpin4    VDD   7.021       6.850       +2.5%    0 um (SDP queue)       pass
dpin4    VSS   7.803       7.579       +3.0%    0 um (SDP queue)       pass
=======  ====  ==========  ==========  =======  =====================  ======

``dpin4``'s calibration passes, so its shift figure counts: 0.46% on VDD
(3.24 mV) and 0.51% on VSS (3.57 mV), at 52.2 mW with the register files'
4 and 2.5 mW added, against 2%. ``dpin``'s fails on VDD, and its shift
figure (0.83% VDD, 0.54% VSS) is not counted. On release 1.1 the analysis
had failed ``dpin``'s VDD too (86.8 um from sign-off's worst point, in a row
under the notch) and passed ``dpin4``.

The ``dpin`` VDD mismatch was traced afterwards on this layout:

- Both analyses put the worst point in the top row under the notch's south
  face. Its VDD rail runs on M1 and M2 from x = 81.4 to 208.9 um but has
  stacks up to M5 only as far as x = 115.0 um: east of that the VDD M5
  straps stop at y = 65.09 um, one rail lower. About 94 um of rail is fed
  from its west end, so its drop rests on the rail's own resistance. Our
  network and an OpenROAD network written from the same DEF hold the same
  15 stacks on that rail and the same M1 and M2 resistances.
- The two differ in the M1 to M2 via arrays under the rail. In the OpenROAD
  network each cut joins an M1 node to an M2 node 0.072 um along the rail,
  which forms a path along the rail through the cuts of about 59.7 ohm/um
  beside the metal's 27.9 ohm/um. Sign-off's own currents (``ir/VDD.current.csv``)
  show 32% of the rail current on such via links at x = 120 um. Our network
  joins both ends of a cut at one point, so no current runs along the rail
  through the cuts.
- With that path added to a copy of our network, our figure became 8.083 mV
  at the same spare flop (-3.5% against sign-off), and the rest of the block
  moved by less than 2%.

We keep our model, whose reading of that row is the physical one: 11.52 mV
(1.65% of the supply) at the high-rate power, under the 2% limit. So
sign-off's ``ir`` figure for ``dpin`` is about 30% low in that row, its
verdict is unchanged, and the calibration rule leaves ``dpin``'s shift
figure uncounted. The rail that hangs from one end is a weakness of the
grid in both analyses: the east VDD M5 straps should reach the top rail
under the notch in the next layout.

Pictures
--------

The floorplan pictures draw every spare cluster as a black box:

.. image:: floorplan.png

.. image:: 024-dpin4-floorplan.png

The routed layouts (``make route-image``):

.. image:: 024-dpin-layout.png

.. image:: 024-dpin4-layout.png

What was not checked
--------------------

- The release runs (``signoff run --release``) were not made on these
  layouts in this run.
- ``dpin``'s shift IR drop is not counted, since its calibration fails on
  VDD (traced to sign-off's via model under a rail fed from one end).
- The shift power has no glitch power (the simulation has no delays), uses
  one random seed, and leaves the register files at their typical views.
- The own IR analysis reads the macros' current at their pin metal, as
  sign-off's worst point suggests, and was not compared per instance.
