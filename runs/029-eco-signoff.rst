Run 029: sign-off of the release 1.3 ECO layouts
================================================

Both ECO layouts of run 028 (route DEF SHA-256 ``dpin`` ``1cd78e47...``,
``dpin4`` ``fbd4a3d3...``; the ECO stage made ``dpin``'s again at 8 threads
to the same DEF) were signed off in full with their ECO configurations and
``--record``, which wrote their figures to ``runs/signoff.csv``, and both
cells' release 1.2 configurations were run again after they were split into
a shared part and a cell part.

The first full runs failed on the patched bench alone: it read the first
beats and captures inside the design, which sign-off's design check refuses
(``bench/inside: 9 places where the bench reaches inside the design``), and
the mutant, gate-level, power and IR checks could not build it on the
netlists. Every layout check passed (``dpin``: 24 passed, failed: design,
mutants, gatesim, power, ir). The bench was then split. The sign-off bench
checks PACKET_GAP from the ports alone, and the cases that need the capture
cycle run in an own simulation with probes (``make gap-sim``), which a copy
whose held copy takes the capture cycle's count must fail (``make
gap-sim-bad``).

The runs below started on the patch of that split and read the patched copy
that ``make eco-source`` keeps. Twenty minutes into them the copy was made
again from the final patch, whose bench adds a directed credit return to the
router model for a ``dpin4`` mutant. The RTL did not change. In ``dpin`` the
checks that run the bench (power, coverage, bench, IR, gate-level, mutants)
finished after that, and CI's bench of both cells and the separate
``dpin4`` runs of design, bench, coverage, gate-level and mutants ran on the
final patch alone.

Results
-------

``dpin_eco`` (64 minutes at 5 threads, beside the other runs)::

  PASS  frozen       15 of 15 items passed, 196 s
  PASS  lvs          7 of 7 items passed, 321 s
  PASS  equiv        6 of 6 items passed, 708 s
  PASS  slack        63 of 63 items passed, 1043 s
  PASS  power        8 of 8 items passed, 1565 s
  PASS  bench        21 of 21 items passed, 1898 s
  PASS  ir           2 of 2 items passed, 2111 s
  PASS  drc          3 of 3 items passed, 3476 s
  PASS  gatesim      24 of 24 items passed, 3632 s
  PASS  mutants      2 of 2 items passed
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS dpin_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================  ==================  ==================
Figure             dpin 1.2 (run 026)  dpin 1.3 (run 029)
=================  ==================  ==================
Setup, SS          +33.2 ps            +33.2 ps
Hold               +9.4 ps             +9.3 ps
IR drop VDD / VSS  1.15% / 1.13%       1.15% / 1.13%
Power (workload)   77.44 mW            77.17 mW
packet_cycles      17                  17
Mutants            30/30, 18/20        30/30, 18/20
Coverage           99.2% / 98.6%       99.2% / 98.6%
Wire length        443,684 um          444,453 um
=================  ==================  ==================

The power falls by 0.35% because the patched workload run differs from
1.2's in its PACKET_GAP part, not the layout. The survivors are 1.2's:
mutants 91 (``dpin_credit_sync``, a lane reset stuck at 0 in the restart
flag) and 111 (``dpin_fifo_reset_link``, an inverted compare in a link's
finishing state).

``dpin4_eco`` (76 minutes at 4 threads, beside the other runs)::

  PASS  frozen       15 of 15 items passed, 237 s
  PASS  lvs          7 of 7 items passed, 379 s
  PASS  equiv        6 of 6 items passed, 1475 s
  PASS  slack        63 of 63 items passed, 2234 s
  PASS  power        8 of 8 items passed, 2360 s
  PASS  bench        21 of 21 items passed, 2400 s
  PASS  ir           2 of 2 items passed, 3290 s
  PASS  drc          3 of 3 items passed, 4026 s
  PASS  gatesim      24 of 24 items passed, 4320 s
  PASS  mutants      2 of 2 items passed, 4546 s
  SIGNOFF PASS dpin4_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================  ===================  ===================
Figure             dpin4 1.2 (run 026)  dpin4 1.3 (run 029)
=================  ===================  ===================
Setup, SS          +50.0 ps             +50.0 ps
Hold               +9.8 ps              +9.8 ps
IR drop VDD / VSS  0.98% / 1.08%        0.98% / 1.08%
Power (workload)   95.74 mW             95.46 mW
packet_cycles      17                   17
Mutants            30/30, 18/20         29/30, 18/20
Coverage           99.2% / 98.6%        99.2% / 98.6%
Wire length        517,019 um           517,773 um
=================  ===================  ===================

Its survivors are 17 (``dpin_sync``, a constant bit of a synchronizer's last
stage in a queue's acknowledge), 91 (as in ``dpin``) and 106
(``dpin_scheduler``, ``run`` stuck at 1 in the credit availability), which
release 1.2's layouts had proved equivalent and this draw leaves standing.

The release 1.2 configurations, split so that the ECO configurations share
their limits and modes, gave SIGNOFF PASS again on the 1.2 layouts with the
record check comparing all 16 figures: ``dpin`` 29 passed, ``dpin4`` 29
passed, the figures as in run 026.

Own checks on the ECO layouts (``make eco-checks``): scan shift through all
eight chains, the four-state reset simulation of the patched RTL, the clock
mux pulse simulation, the clock check (skew, insertion and forwarded clocks
at SS, TT and FF), the spare cell report, the floorplan and scan check and
the SLVT share pass for both cells (``dpin`` 5.0%, ``dpin4`` 4.4% SLVT). The
views of ``dpin`` were written from its ECO layout and the view check passed
(every view agrees with the layout).

The own simulation with probes (``make gap-sim``) passes its six runs in
each cell, and its bad case fails as it must::

  [17139460] BENCH FAIL PACKET_GAP is 47 after a placed snapshot, expected 46

Two of six wrong versions of the PACKET_GAP logic, both one cycle off at an
interval's edge, pass the sign-off bench and fail only the own simulation,
which runs on RTL. The sign-off bench's windows for first beats and captures
(4 to 5, 8 to 12 and 7 to 9 core cycles) were measured with the probes.

What was not run: the release runs of the ECO configurations and a build of
both cells from a clean clone of the release commit, which are left for the
release of 1.3.
