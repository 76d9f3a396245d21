017 Release 1.0
===============

The release run judges the layout of run 015 against the release bars, with
nothing allowed to stand open. It ran in run 015's clean checkout at commit
4d0bbc9, after that run had written ``runs/signoff.csv``, with an output
folder of its own::

  signoff run signoff/dpin.toml --release -j 8 --out build/signoff/release

It took 47.9 min. The summary lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 57 s
  PASS  size         2 of 2 items passed, 69 s
  PASS  grid         7 of 7 items passed, 70 s
  PASS  structure    7 of 7 items passed, 79 s
  PASS  design       14 of 14 items passed, 109 s
  PASS  lvs          7 of 7 items passed, 334 s
  PASS  crossings    16 of 16 items passed, 727 s
  PASS  rtl          6 of 6 items passed, 830 s
  PASS  equiv        6 of 6 items passed, 918 s
  PASS  parasitics   3 of 3 items passed, 1044 s
  PASS  electrical   19 of 19 items passed, 1045 s
  PASS  slack        63 of 63 items passed, 1051 s
  PASS  corners      14 of 14 items passed, 1051 s
  PASS  macros       11 of 11 items passed, 1279 s
  PASS  coverage     3 of 3 items passed, 1391 s
  PASS  routing      5 of 5 items passed, 1650 s
  PASS  bench        21 of 21 items passed, 2140 s
  PASS  drc          3 of 3 items passed, 2488 s
  PASS  gatesim      24 of 24 items passed, 2541 s
  PASS  power        8 of 8 items passed, 2542 s
  PASS  ir           2 of 2 items passed, 2655 s
  PASS  clocks       27 of 27 items passed, 2663 s
  PASS  exceptions   3 of 3 items passed, 2664 s
  PASS  constrained  26 of 26 items passed, 2664 s
  PASS  sdc          35 of 35 items passed, 2665 s
  PASS  mutants      2 of 2 items passed, 2862 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable, as the command gives them: nothing is frozen for an ECO, the
kit has no antenna rules, no built view is compared with a committed one, no
macro is a hardened block, and the project lists no faults of its own. The
record check compared the main figures with those that run 015 wrote, and
all 16 agree. The notes of the mutant check name the two survivors, 91 and
111, which the bars allow and ``doc/verification.rst`` explains.

The command found nothing open. The project's own pending row (pulse width at
the clock mux select gates and outputs, run 016) is outside what it judges,
and stays listed in the README.
