Runs
====

Each run below was made from this repository with ``make``, on the full
``dpin`` design, at the RTL and flow commits that its record names. Runs 019
to 021 are of the four-stream cell ``dpin4``, run 018 reads two ``dpin``
layouts, run 022 builds and releases both cells, and runs 023 to 025 build
both cells with spare cells for release 1.2, run 026 builds them again
with the grid fixed at the notch face, and run 027 releases them. Run 028
makes the first ECO layouts of release 1.3 on both cells, run 029 signs
them off, and run 030 releases them. Run 031 builds both cells of release
1.4 from RTL and releases them, run 032 builds and signs off release 1.5,
and run 033 builds it again with the spare stage mended and releases it.
Runs 002
to 007 lay out four streams and ten register file macros, and runs 008 and
009 the three streams and eight macros that the design has since.

Timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
setup uncertainty of each clock, in ps; before the clock tree the clocks are
ideal. Timing through the macros rests on their typical-only views and is an
estimate.

===  ====================  ==============  ==========================  ===  ==========  ========  =====  ==========
Run  Record                Stage reached   WNS core / ls / tp / hclk   TNS  Hold        Overflow  DRC    Area (um2)
===  ====================  ==============  ==========================  ===  ==========  ========  =====  ==========
001  first synthesis       synthesis       -45 (estimate, all clocks)  n/a  n/a         n/a       n/a    12,293
002  first placement       placement       +43 / +215 / +274 / +692    0    n/a         0.099     n/a    14,339
003  timing aim            sign-off slack  +127 / +176 / +226 / +679   0    -62 (FF)    n/a       2,817  n/a
004  equivalence           global place    n/a                         n/a  n/a         n/a       n/a    n/a
005  clock tree and route  sign-off slack  +99 / +227 / +269 / +743    0    +4.7 (FF)   n/a       2,847  n/a
006  macro view            sign-off slack  +90 / +265 / +268 / +739    0    -0.8 (FF)   0.099     0      n/a
007  chain order and hold  sign-off slack  +113 / +147 / +308 / +725   0    +9.2 (FF)   0.099     0      14,319
008  three streams         sign-off slack  +139 / +295 / +301 / +741   0    +9.8 (FF)   0.099     0      12,297
009  scheduler loop        sign-off slack  +50 / +256 / +262 / +754    0    +8.5 (FF)   0.099     0      12,389
010  power grid            sign-off IR     +49 (core)                  0    +7.5 (FF)   0.099     0      12,389
011  full sign-off         sign-off PASS   +49 (core)                  0    +7.5 (FF)   0.099     0      12,389
012  LVT clock tree        sign-off PASS   +43 (core)                  0    +7.0 (FF)   0.099     0      n/a
013  forwarded clocks      route           +16 (core, flow)            0    +4.6        0.098     0      n/a
014  kit macro view        sign-off route  n/a                         n/a  n/a         n/a       126    n/a
015  closure               sign-off PASS   +22 (core)                  0    +6.0 (FF)   0.098     0      n/a
016  mux gating            sign-off slack  n/a                         n/a  n/a         n/a       n/a    n/a
017  release 1.0           sign-off PASS   +22 (core)                  0    +6.0 (FF)   0.098     0      n/a
018  ls insertion cause    analysis        n/a                         n/a  n/a         n/a       n/a    n/a
019  dpin4 first pass      placement       +72 / -29 / +193 / +763     -31  n/a         0.099     n/a    14,447
020  dpin4 clock plan      route           +35 (core, flow)            0    +8.8        0.099     0      14,447
021  dpin4 closure         sign-off PASS   +42 (core)                  0    +4.3 (FF)   0.099     0      14,447
022  release 1.1, dpin     sign-off PASS   +22 (core)                  0    +6.0 (FF)   0.098     0      n/a
022  release 1.1, dpin4    sign-off PASS   +42 (core)                  0    +4.3 (FF)   0.099     0      n/a
023  spare cells, dpin     sign-off early  +38 (core)                  0    +8.5 (FF)   0.098     0      n/a
023  spare cells, dpin4    sign-off early  +21 (core)                  0    +5.3 (FF)   0.099     0      n/a
024  release 1.2, dpin     sign-off PASS   +32 (core)                  0    +5.4 (FF)   0.098     0      12,562
024  release 1.2, dpin4    sign-off PASS   +67 (core)                  0    +9.4 (FF)   0.099     0      14,621
025  release 1.2 build     sign-off PASS   as 024 (same route DEFs)    0    as 024      0.098     0      n/a
026  notch straps, dpin    sign-off PASS   +33 (core)                  0    +9.4 (FF)   0.100     0      12,540
026  notch straps, dpin4   sign-off PASS   +50 (core)                  0    +9.8 (FF)   0.100     0      14,559
027  release 1.2           sign-off PASS   as 026 (same route DEFs)    0    as 026      as 026    0      n/a
028  ECO layouts, dpin     sign-off slack  +33 (core)                  0    +9.3 (FF)   n/a       0      n/a
028  ECO layouts, dpin4    sign-off slack  +50 (core)                  0    +9.8 (FF)   n/a       0      n/a
029  1.3 sign-off, dpin    sign-off PASS   +33 (core)                  0    +9.3 (FF)   n/a       0      n/a
029  1.3 sign-off, dpin4   sign-off PASS   +50 (core)                  0    +9.8 (FF)   n/a       0      n/a
030  release 1.3           sign-off PASS   as 029 (same route DEFs)    0    as 029      n/a       0      n/a
031  1.4 first try, dpin   sign-off slack  n/a                         0    -1.6 (FF)   n/a       0      n/a
031  1.4, dpin             sign-off PASS   +92 (core)                  0    +12.5 (FF)  n/a       0      n/a
031  1.4, dpin4            sign-off PASS   +80 (core)                  0    +11.2 (FF)  n/a       0      n/a
032  1.5, dpin             sign-off PASS   +108 (core)                 0    +12.4 (FF)  n/a       0      n/a
032  1.5, dpin4            sign-off PASS   +70 (core)                  0    +9.5 (FF)   n/a       0      n/a
033  1.5, dpin             sign-off PASS   +56 (core)                  0    +13.2 (FF)  n/a       0      n/a
033  1.5, dpin4            sign-off PASS   +63 (core)                  0    +12.2 (FF)  n/a       0      n/a
===  ====================  ==============  ==========================  ===  ==========  ========  =====  ==========

Area is the cell area with macros: the synthesis figure for 001 and
``report_design_area`` after placement for the others. From run 003 on, WNS
and hold are sign-off's own (high mode, SS for setup; worst corner for hold),
except for runs 013 and 020, whose figures are the flow's own extraction.
Run 019's WNS is by clock (core / ls / tp / hclk) after placement, and its
TNS the ls miss that the tree stage's repair closed.

TNS counts the clock groups. Until the flow constraints left ``scan_mode``
untimed, during run 005, the flow's reports also showed a miss in the
``path delay`` group: the constraints bounded ``scan_mode``, and that bound
reached the macro clock pins through the scan muxes. That group has met
since. Overflow is that of global placement. DRC is the
router's count of faults left after detailed routing, and for run 014 sign-off's
routing check against the kit's 128x64 view.

Records
-------

- ``001-first-synthesis.rst``: cell counts at four and three streams.
- ``002-first-placement.rst``: floorplan size, channels, placed timing and
  chains; the layout picture is ``002-first-placement.png``.
- ``003-timing-aim.rst``: the router's forecast of sign-off against
  sign-off's own timing; the forecast was dropped.
- ``004-equivalence.rst``: the equivalence check split at the synthesis
  netlist.
- ``005-clock-tree-and-route.rst``: clock tree choices, hold at two corners
  and the pin access faults at the 128x64 macros.
- ``006-macro-view.rst``: a run-time view of the 128x64 macro whose rails
  stand back from the pins; routing closes.
- ``007-scan-order-and-hold.rst``: chains ordered by clock gate; hold buffers
  fall by 59% and sign-off's slack group passes.
- ``008-three-streams.rst``: the three-stream design from a clean flow state
  to sign-off's slack check; the picture is ``008-three-streams.png``.
- ``009-scheduler-loop.rst``: the scheduler's one-cycle loop with the lane
  FIFO reservation; core slack at sign-off falls to +50 ps.
- ``010-power-grid.rst``: M7 straps over the macros and M8 at half the M9
  pitch; IR drop falls from 2.88% to 1.69% (VDD) and 1.13% (VSS).
- ``011-full-signoff.rst``: the first whole sign-off run that passes, and
  the clock check's ls_clk insertion miss (424.3 ps against 420); the
  picture is ``011-full-signoff.png``.
- ``012-lvt-clock-tree.rst``: LVT clock buffers take ls_clk insertion to
  366 ps; sign-off and every own check pass; the picture is
  ``012-lvt-clock-tree.png``.
- ``013-forwarded-clocks.rst``: the forwarded clocks tapped from the trees
  at their port registers' mean (within 2.5 ps against up to 166 ps of lead),
  and a buffer kept at every port; the picture is
  ``013-forwarded-clocks.png``.
- ``014-kit-macro-view.rst``: the run 013 layout against the kit's own
  128x64 view gives 126 M4 spacing faults at the rail ends, so the real view
  must keep its rails 96 nm inside both edges.
- ``015-closure.rst``: a clean ``make signoff`` gives SIGNOFF PASS in all
  three modes with the die-area goal, and every own check passes; worst paths
  per clock and mode; the picture is ``015-closure.png``.
- ``016-mux-gating.rst``: enable setup and hold of each select gate and the
  pulse width behind each mux, at both rates, SS and FF, from run 015's
  reports, and the pulse width checks that the reports lack.
- ``017-release.rst``: the release run on the run 015 layout passes with
  nothing open, and its record check agrees with run 015's figures.
- ``018-ls-insertion.rst``: ``dpin``'s ls insertion rose from 366.4 to
  401.5 ps because the placer left the ls clock mux and scan mux 80 to 90 um
  east of the ls ports; its pictures are those of runs 012 and 015.
- ``019-dpin4-first-pass.rst``: ``dpin4``'s first synthesis (55,205 cells),
  the five-queue scheduler loop at +71.5 ps after placement, and its
  226.5 x 141.5 um L with its early sign-off; the pictures are
  ``019-dpin4-placement.png`` and ``019-dpin4-floorplan.png``.
- ``020-dpin4-clock-plan.rst``: the ls clock root placed and each domain's
  trunk rebuilt; ls insertion at SS falls from 394.2 to 365.2 ps.
- ``021-dpin4-closure.rst``: a clean ``make signoff LEVELS=dpin4`` gives
  SIGNOFF PASS in all three modes, and every own check passes; worst paths
  per clock and mode, the clock check table, power per mode and the mux
  gating record; the pictures are ``021-dpin4-layout.png`` and
  ``021-dpin4-floorplan.png``.
- ``022-release-1.1.rst``: a clean ``make signoff`` of both cells gives
  SIGNOFF PASS for each with both goals and the record check passing, on the
  route DEFs of runs 015 and 021, and both release runs pass with nothing
  open; worst paths per clock and mode, the clock check tables and the mux
  gating record of both cells; the pictures are ``022-dpin-layout.png`` and
  ``022-dpin4-layout.png``.
- ``023-spare-cells.rst``: the first layouts of both cells with spare
  clusters and the early sign-off run on them (equiv, rtl, structure,
  placement, constrained, clocks and slack pass), ``dpin``'s ls insertion at
  345 ps on ``dpin4``'s clock plan, and what those layouts changed in the
  spare stage, the forwarded clock tap and the layout equivalence job.
- ``024-release-1.2-layouts.rst``: the layouts of release 1.2 and their
  recorded sign-off (SIGNOFF PASS for both), worst paths against release 1.1,
  clock check tables, spare cell reports, the metal-only configurations,
  shift power and the calibrated shift IR drop; the pictures are
  ``floorplan.png``, ``024-dpin4-floorplan.png``, ``024-dpin-layout.png``
  and ``024-dpin4-layout.png``.
- ``025-release-1.2-build.rst``: a clean clone builds both layouts to run
  024's route DEFs, and ``make signoff`` gives SIGNOFF PASS for each with the
  record check comparing every figure.
- ``026-full-notch-straps.rst``: the grid's M5 straps reach the notch face
  once the grid is built again after the pins move; both cells signed off
  again with the figures recorded, worst paths against release 1.1, clock
  check tables, spare cell reports, the metal-only configurations, shift
  power, and the shift IR drop with both calibrations passing; the pictures
  are ``floorplan.png``, ``026-dpin4-floorplan.png``, ``026-dpin-layout.png``
  and ``026-dpin4-layout.png``.
- ``027-release-1.2.rst``: a clean clone builds both layouts to run 026's
  route DEFs, ``make signoff`` gives SIGNOFF PASS for each with the record
  check comparing every figure, and both release runs pass with nothing
  open.
- ``028-eco-first-layouts.rst``: the PACKET_GAP change mapped onto 19 and 18
  spare gates of the release 1.2 layouts, the attempts at keeping M5 and
  above and V4 and above unchanged, and sign-off's frozen, equivalence and
  timing checks passing on both ECO layouts; slack per clock against 1.2;
  the pictures are ``028-dpin-eco-floorplan.png`` and
  ``028-dpin4-eco-floorplan.png``.
- ``029-eco-signoff.rst``: the patched bench split into a sign-off bench
  that reads only the ports and an own simulation with probes, then SIGNOFF
  PASS for both ECO configurations with their figures recorded, and the
  split release 1.2 configurations passing again.
- ``030-release-1.3.rst``: a clean clone builds release 1.2 and the ECO
  for both cells to the same route DEFs, ``make signoff`` and the release
  runs of the ECO configurations pass; a first try failed the base runs on
  a missing GDS.
- ``031-release-1.4.rst``: a clean clone builds both cells of release 1.4
  from RTL; the first sign-off of ``dpin`` misses hold by 1.6 ps in shift at
  FF on a scan input, a hold repair on the extracted routed layout becomes
  the last layout stage, and the second try passes for both cells with the
  figures recorded, then the release runs; the pictures are
  ``031-dpin-floorplan.png``, ``031-dpin4-floorplan.png``,
  ``031-dpin-layout.png`` and ``031-dpin4-layout.png``.
- ``032-release-1.5.rst``: a clean clone builds both cells of release 1.5,
  whose AHB front end is reset by ``hresetn`` itself and timed as an AHB
  input; both give SIGNOFF PASS with the figures recorded, every own check
  passes but ``dpin4``'s spare reach (15.00 um against 15.00), and the
  release runs follow; the pictures are ``032-dpin-floorplan.png``,
  ``032-dpin4-floorplan.png``, ``032-dpin-layout.png`` and
  ``032-dpin4-layout.png``. The commit that it was built from never
  landed; its RTL and constraints are those of commits c71c0a9 and 375d374.
- ``033-release-1.5.rst``: a clean clone builds both cells of release 1.5
  again, with the spare stage measuring each bin to its far corner on a
  19 um grid; both give SIGNOFF PASS with the figures recorded, the spare
  reach is 14.1 and 14.0 um, the scan shift and floorplan checks learn that
  a clock inverter is an inverter, shift power, shift IR drop and the
  metal-only configuration are run again, and the release runs follow; the
  pictures are ``033-dpin-floorplan.png``, ``033-dpin4-floorplan.png``,
  ``033-dpin-layout.png`` and ``033-dpin4-layout.png``.
