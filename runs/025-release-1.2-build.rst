025 Release 1.2: both cells from a clean clone
==============================================

This run rebuilds the layouts of release 1.2 from a clean clone, with the
record check comparing every figure that run 024 wrote.

How it was run
--------------

A clean clone of commit 31ab39e beside the work tree, with ``build/`` a link
to an empty folder, ran ``make views DESIGN=dpin`` and ``make views
DESIGN=dpin4`` side by side at 8 threads a stage: synthesis, layout, GDS and
the hand-off views with their check, in 60 and 71 minutes, beside the sign-off
runs of run 024. The clone was then moved to commit 811626e, which adds the
recorded figures of run 024 to ``runs/signoff.csv``, the shift power and
shift IR scripts with their make files and test cases, the grid analysis
session in ``tools/`` and notes, none of them an input of a layout stage, of
the views or of the own checks that ``make signoff`` runs, and ran::

  make signoff LEVELS=dpin
  make signoff LEVELS=dpin4

side by side, with ``SIGNOFF_ARGS`` empty. Neither rebuilt any stage of the
layout or the views, since their inputs had not changed: each ran the own
checks and the full sign-off run, whose record check compares every figure
with ``runs/signoff.csv``. So the layouts were built at commit 31ab39e and
signed off at 811626e, whose flow, constraints and check scripts are the
same.

=======  ====================  ================================
Cell     Route DEF SHA-256     Same as run 024
=======  ====================  ================================
dpin     ``2c547d80...``       yes
dpin4    ``914a032e...``       yes
=======  ====================  ================================

The GDS files differ from run 024's only in their library and structure
dates; with those set to zero both hash alike.

Results
-------

Every own check passed for both cells: scan shift through the eight
chains, the four-state reset simulation, the clock mux pulse simulation, the
clock check and the spare cell report, after the view check ("every view
agrees with the layout") of ``make views``.

``dpin``'s sign-off run, in the order the checks finished::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 61 s
  PASS  grid         7 of 7 items passed, 75 s
  PASS  size         2 of 2 items passed, 82 s
  PASS  structure    7 of 7 items passed, 93 s
  PASS  design       14 of 14 items passed, 98 s
  PASS  lvs          7 of 7 items passed, 437 s
  PASS  macros       11 of 11 items passed, 685 s
  PASS  equiv        6 of 6 items passed, 716 s
  PASS  parasitics   3 of 3 items passed, 1037 s
  PASS  electrical   19 of 19 items passed, 1038 s
  PASS  corners      14 of 14 items passed, 1045 s
  PASS  slack        63 of 63 items passed, 1047 s
  PASS  crossings    16 of 16 items passed, 1337 s
  PASS  coverage     3 of 3 items passed, 1402 s
  PASS  rtl          6 of 6 items passed, 1541 s
  PASS  routing      5 of 5 items passed, 1814 s
  PASS  bench        21 of 21 items passed, 2126 s
  PASS  clocks       27 of 27 items passed, 2815 s
  PASS  exceptions   3 of 3 items passed, 2816 s
  PASS  sdc          35 of 35 items passed, 2817 s
  PASS  constrained  26 of 26 items passed, 2818 s
  PASS  power        8 of 8 items passed, 2924 s
  PASS  drc          3 of 3 items passed, 2925 s
  PASS  gatesim      24 of 24 items passed, 3011 s
  PASS  ir           2 of 2 items passed, 3092 s
  PASS  mutants      2 of 2 items passed, 3302 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every figure of run 024 and found them equal.
``dpin``'s ``make signoff`` took 68 minutes (own checks about 13, the
sign-off run 55), beside ``dpin4``'s and, for its first half hour, CI.

``dpin4``'s run passed every check the same way, the last lines being::

  PASS  mutants      2 of 2 items passed, 3729 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``make signoff`` took 79 minutes. ``lock`` passed in this clone (2 of
2), which stands beside the work tree. Memory in use stayed under the 37.0 GB
of run 024.

What was not checked
--------------------

- The release runs (``signoff run signoff/NAME.toml --release``) were not
  made in this session.
- The clone was not a clean clone of the commit that signed it off, as set
  out above.
