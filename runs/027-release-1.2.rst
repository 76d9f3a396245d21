027 Release 1.2
===============

This run rebuilds both cells of release 1.2 from a clean clone, signs them
off with the record check comparing every figure of run 026, and makes the
release runs.

How it was run
--------------

A first try, on the machine of run 026, cloned commit ed451d3, moved the
clone forward to commit e5b7a14 step by step, gave SIGNOFF PASS for both
cells with the record check, and was stopped while the release runs were in
bench, because that machine was replaced. None of its outputs was kept, so
every figure below comes from the second try, on the new machine (15 cores,
47 GB, Debian 13, the same versions of every tool and of the sign-off
command, 1.6d).

The second try made a ``git clone`` of commit e5b7a14 into a new folder,
with ``build/`` a link to an empty folder, and ran::

  make signoff LEVELS=dpin
  make signoff LEVELS=dpin4

side by side at 8 threads a stage, with a CI rehearsal on the same cores.
Each builds its cell from synthesis to GDS, writes and checks the views,
runs the own checks and then the full sign-off run at ``-j 8``. Both route
DEFs equal run 026's (SHA-256 ``dpin`` ``5a4401389b3f...``, ``dpin4``
``d8a261df63f1...``), and each reached its GDS within 5 minutes of the
start, synthesis included. Then the release runs
were made side by side in the same clone::

  signoff run signoff/dpin.toml --release -j 8 --out build/signoff/release-dpin
  signoff run signoff/dpin4.toml --release -j 8 --out build/signoff/release-dpin4

Commit e5b7a14 differs from ed451d3, where run 026 built its layouts, only
in documents, the run record, the recorded figures, the reason text of the
pending gating row and the pin tables, which the view check compares.

make signoff
------------

``make signoff LEVELS=dpin`` took 72 minutes and ``LEVELS=dpin4`` 78, each
from an empty build folder, with the other and the CI rehearsal on the same
cores. Summary lines of ``dpin``'s sign-off run, in the order the checks
finished::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 29 s
  PASS  size         2 of 2 items passed, 36 s
  PASS  grid         7 of 7 items passed, 39 s
  PASS  structure    7 of 7 items passed, 42 s
  PASS  design       14 of 14 items passed, 82 s
  PASS  equiv        6 of 6 items passed, 151 s
  PASS  lvs          7 of 7 items passed, 186 s
  PASS  rtl          6 of 6 items passed, 301 s
  PASS  power        8 of 8 items passed, 736 s
  PASS  electrical   19 of 19 items passed, 793 s
  PASS  parasitics   3 of 3 items passed, 793 s
  PASS  corners      14 of 14 items passed, 797 s
  PASS  slack        63 of 63 items passed, 798 s
  PASS  coverage     3 of 3 items passed, 863 s
  PASS  crossings    16 of 16 items passed, 879 s
  PASS  ir           2 of 2 items passed, 900 s
  PASS  macros       11 of 11 items passed, 927 s
  PASS  bench        21 of 21 items passed, 1210 s
  PASS  routing      5 of 5 items passed, 1561 s
  PASS  drc          3 of 3 items passed, 1800 s
  PASS  gatesim      24 of 24 items passed, 1912 s
  PASS  mutants      2 of 2 items passed, 2150 s
  PASS  clocks       27 of 27 items passed, 2498 s
  PASS  exceptions   3 of 3 items passed, 2499 s
  PASS  sdc          35 of 35 items passed, 2499 s
  PASS  constrained  26 of 26 items passed, 2500 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the last two lines of ``dpin4``::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared all 16 figures of each cell with
``runs/signoff.csv`` and found them equal, so every figure of run 026 (its
timing, power, IR drop, area and worst paths) holds for this build. Every
own check passed for both cells in the same runs::

  SCAN SHIFT PASS (8 chains)
  RESET X PASS
  CLOCK CHECK PASS
  SPARE REPORT PASS

and the clock mux pulse simulation (shortest pulse 0.800 ns). The view
check read every view back: the abstract (397 pins, none off its layout
shape, in both cells), the netlist, the six timing views, and the nine
hand-off constraint files, each with a largest port-group slack difference
of 0.000 ps ("check_views: every view agrees with the layout"), and the
spare cell table (``views/spares.rst``: 986 spare cells in 73 clusters in
``dpin``, 1,229 in 91 in ``dpin4``) was written beside them.

Clock check and spare cell reports
----------------------------------

The own clock check of this build gives run 026's tables at SS, the larger
of high and low mode (ps):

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

and the spare cell reports give run 026's figures (reach in um to the
nearest cluster centre):

=======  ========  =====  =====  ===========  ======  ========  =======  ==========
Cell     Clusters  Cells  Flops  Area (um2)   Share   Reach     Control  Pin strips
=======  ========  =====  =====  ===========  ======  ========  =======  ==========
dpin     73        986    146    141.69       1.32%   14.29     13.67    23.21
dpin4    91        1,229  182    176.59       1.42%   14.77     13.16    19.65
=======  ========  =====  =====  ===========  ======  ========  =======  ==========

The worst slack per clock group and mode in the release runs' timing
reports (setup at SS, hold at FF) equals every entry of run 026's table
against release 1.1, so the causes written there for the clocks whose
slack fell hold unchanged. For example, ``dpin`` high mode, setup at SS:
core_clk +33.2 ps, ls_clk +167.4, tp_clk +261.0, hclk +736.0; hold at FF:
core_clk +10.1, ls_clk +11.9, tp_clk +12.6, hclk +9.4, scan_clk +10.1.

Release runs
------------

The release runs took 43 minutes (``dpin``) and 47 (``dpin4``) side by
side, with the shift measurements below on the same cores at a lower
priority. Summary lines of ``dpin``'s release run, in the order the checks
finished::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 44 s
  PASS  size         2 of 2 items passed, 58 s
  PASS  grid         7 of 7 items passed, 63 s
  PASS  structure    7 of 7 items passed, 69 s
  PASS  design       14 of 14 items passed, 81 s
  PASS  lvs          7 of 7 items passed, 294 s
  PASS  equiv        6 of 6 items passed, 420 s
  PASS  macros       11 of 11 items passed, 433 s
  PASS  crossings    16 of 16 items passed, 534 s
  PASS  electrical   19 of 19 items passed, 629 s
  PASS  parasitics   3 of 3 items passed, 632 s
  PASS  corners      14 of 14 items passed, 638 s
  PASS  slack        63 of 63 items passed, 642 s
  PASS  power        8 of 8 items passed, 1127 s
  PASS  rtl          6 of 6 items passed, 1158 s
  PASS  routing      5 of 5 items passed, 1427 s
  PASS  bench        21 of 21 items passed, 1636 s
  PASS  coverage     3 of 3 items passed, 1677 s
  PASS  ir           2 of 2 items passed, 1918 s
  PASS  exceptions   3 of 3 items passed, 2053 s
  PASS  clocks       27 of 27 items passed, 2054 s
  PASS  sdc          35 of 35 items passed, 2056 s
  PASS  constrained  26 of 26 items passed, 2056 s
  PASS  drc          3 of 3 items passed, 2196 s
  PASS  gatesim      24 of 24 items passed, 2367 s
  PASS  mutants      2 of 2 items passed, 2592 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the last lines of ``dpin4``'s::

  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both report verdict PASS with ``release`` set in ``report.json``, and
nothing is open. ``signoff/pending`` holds only the gating row, under a key
of the project's own script, as before.

Metal-only configurations
-------------------------

``make metal-check`` and ``make metal-check-bad`` for each cell on the
rebuilt layouts::

  dpin   unchanged copy   PASS  frozen       4 of 4 items passed, 126 s
  dpin   spare moved      FAIL  frozen       3 of 4 items passed, 110 s
         fail base_layers: 2 changes: spare_000_aoi22_0 (AOI22x1_ASAP7_75t_R gone from 17.064 10.53 MX), spare_000_aoi22_0 (AOI22x1_ASAP7_75t_R new at 17.118 10.53 MX)
  dpin4  unchanged copy   PASS  frozen       4 of 4 items passed, 143 s
  dpin4  spare moved      FAIL  frozen       3 of 4 items passed, 128 s
         fail base_layers: 2 changes: spare_000_aoi22_0 (AOI22x1_ASAP7_75t_R gone from 11.016 14.31 MX), spare_000_aoi22_0 (AOI22x1_ASAP7_75t_R new at 11.07 14.31 MX)

Shift power and IR drop
-----------------------

``make shift-power``, ``make ir-calibrate`` and ``make shift-ir`` for each
cell in the clone, after its ``make signoff``, gave run 026's figures to the
last digit shown there:

=======  ==========  ==========  ===================  ===================  =================
Cell     Shift avg   Shift peak  Calibration VDD      Calibration VSS      Shift IR VDD/VSS
=======  ==========  ==========  ===================  ===================  =================
dpin     12.72 mW    12.88 mW    7.726 vs 8.068 mV    7.661 vs 7.882 mV    0.51% / 0.50%
                                 (-4.24%, 0.000 um)   (-2.81%, 0.000 um)
dpin4    15.19 mW    15.35 mW    7.024 vs 6.854 mV    7.807 vs 7.583 mV    0.46% / 0.51%
                                 (+2.48%, 0.001 um)   (+2.95%, 0.001 um)
=======  ==========  ==========  ===================  ===================  =================

The calibration columns give the own figure against sign-off's ``ir``
figure of this build, with the error and the distance between the worst
points (tolerance 10% and 5 um). 99.69% (``dpin``) and 99.67% (``dpin4``) of
the pins were annotated, every clock pin among them. The shift power
measurements took 19 and 24 minutes here.

Pending gating row
------------------

``scripts/gating_record.py`` was run again on both release runs' timing
reports. Each still lists 16 places without a pulse width check, the
clock pins of the four select gates and both mux outputs at both rates, at
SS and FF (for example ``MISS ls u_gate_low low FF: no pulse width check at
u_ls_mux.u_out_or/Y``), so the row stays as a fault of the command.

CI
--

``.ci/run`` on a clean clone of commit e5b7a14, with an empty HOME and an
environment holding only the system PATH, on the new machine: 3 passed,
0 failed, in 25 minutes beside the two ``make signoff`` runs above.

What was not checked
--------------------

- The bad inputs of the own checks other than the metal-only
  configuration were not run again in this build; each was seen to fail in
  runs 024 and 026.
- The layout pictures were not drawn again, since the route DEFs are run
  026's.
