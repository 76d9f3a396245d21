Run 031: release 1.4
====================

This run builds both cells of release 1.4 from a clean clone and signs them
off with their figures recorded, then makes the release runs. Release 1.4 is
a new layout of each cell from RTL that holds the PACKET_GAP change of
release 1.3 and four mends: a packet's HopID and credit charge from one
configuration, an alignment error that drops its slot instead of flushing
the deskew FIFOs, no IRQ_STATUS bit from an event during ``hresetn``, and
the AHB front end on the synchronized hclk reset. It ran on the machine of
runs 027 to 030 (15 cores of an AMD EPYC, 47 GB, Debian 13, the sign-off
command at version 1.6d), at 8 threads a layout stage and ``-j 8`` a
sign-off run.

How it was run
--------------

Each try made a ``git clone`` of the commit into a new folder, linked
``build/`` to an empty folder and ran::

  make signoff LEVELS=dpin SIGNOFF_ARGS=--record
  make signoff LEVELS=dpin4 SIGNOFF_ARGS=--record

side by side, with a CI rehearsal of commit c00937e (``.ci/run`` in its own
clone with an empty HOME, passed in 37 minutes) on the same cores during the
first try. The work tree built the same route DEFs at both commits.

First try, commit c00937e
-------------------------

Both cells reached their GDS within 7 minutes of the start (route DEF
SHA-256 ``dpin`` ``ee770187...``, ``dpin4`` ``976cc8b7...``), the views
passed the view check, and every own check passed. ``dpin``'s sign-off run
failed hold in shift at FF::

  FAIL  slack        62 of 63 items passed, 841 s
          fail hold/shift/FF: -0.001631 ns (at least 0), scan_in[2] to u_regs.u_core_counters.count[13]$_SDFFE_PP0P_/SI; 1 of 36715 endpoints miss, by 0.001631 ns in all

The route stage had reported that end at +1.11 ps, the worst hold of the
layout, in its own extraction (``route.hold.txt``, group scan_clk). Its hold
repair runs on the global route's parasitic estimate with a margin of 10 ps,
and the estimate had put more delay on the path from the port than the
routed wires gave. ``dpin4``'s slack check passed (its worst flow hold was
+2.98 ps at ``u_regs.wr_data[1]``), and both runs were stopped once the
cause was clear.

The fix is a last stage of the layout, ``make eco`` (``flow/eco.tcl``),
which extracts the routed layout, reads the extraction back, repairs hold to
the same 10 ps margin on it, legalizes only the new and resized cells and
routes the changed nets again. Setup is not repaired there. Sign-off, the own
checks and the views read this stage's layout. A first version repaired on
the placement estimate, because the repair found no parasitics after
``extract_parasitics`` alone, and left the end at +1.10 ps; reading the SPEF
back made the repair see +1.115 ps.

=====================  ===================  ===================
Stage ``eco``          dpin                 dpin4
=====================  ===================  ===================
Ends under 10 ps       4                    4
Hold buffers added     540                  533
Cells resized          37                   52
Worst hold, flow       +1.10 -> +12.58 ps   +2.98 -> +14.79 ps
Worst setup, flow      +85.4 ps             +74.0 ps
Router faults          0                    0
Wall time              1 minute             1 minute
=====================  ===================  ===================

The repair added far more buffers than the four ends under the margin need,
and we did not find out why. They cost 0.3% of the cell area, setup did not
move, and the router placed them without a fault.

Second try, commit 78a2582
--------------------------

The eco stage made the same layouts as in the work tree (DEF SHA-256
``dpin`` ``5e51fc06...``, ``dpin4`` ``76d6ca16...``). Every own check
passed on both cells: scan shift through all eight chains, four-state
reset, clock check, clock mux pulses, spare report, floorplan and scan
check, SLVT share (3.8% and 4.4%) and gap-sim (six runs a cell). ``make
signoff`` took 105 minutes for ``dpin`` and 137 for ``dpin4``, side by side.
Lines of ``dpin``'s sign-off run::

  PASS  slack        63 of 63 items passed, 1582 s
  PASS  coverage     3 of 3 items passed, 2043 s
  PASS  ir           2 of 2 items passed, 3324 s
  PASS  drc          3 of 3 items passed, 3441 s
  PASS  gatesim      24 of 24 items passed, 3648 s
  PASS  mutants      2 of 2 items passed, 3848 s
          note: survivor 91 (control): rtl/dpin_credit_sync.sv:69: u_lane_dist.u_lane0.rst stuck at 0 in 'restarted <= 1'b1;', in the logic of u_credit_sync.restarted
          note: survivor 95 (control): rtl/dpin_ingress.sv:125: '~ingress_enable | overflow_error' stuck at 0, in the logic of u_ingress.g_lane[0].u_deskew.flush
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of ``dpin4``'s::

  PASS  slack        63 of 63 items passed, 2161 s
  PASS  drc          3 of 3 items passed, 4006 s
  PASS  mutants      2 of 2 items passed, 4482 s
          note: survivor 17 (all): rtl/dpin_sync.sv:22: bit 0 of a constant inverted in 'stage[STAGES-1]', in the logic of g_stream[3].u_queue.u_wr_link.u_ack_sync.q
          note: survivor 94 (control): rtl/dpin_ingress.sv:125: '~ingress_enable | overflow_error' stuck at 0, in the logic of u_ingress.g_lane[0].u_deskew.flush
          note: survivor 95 (control): rtl/dpin_queue.sv:127: 'wr_clear & wr_packet_open' stuck at 0, in the logic of g_stream[2].u_queue.discard
          note: survivor 107 (control): rtl/dpin_scheduler.sv:340: u_scheduler.run stuck at 1 as the condition of 'end else if (run) begin', in the logic of u_scheduler.avail
  PASS  constrained  26 of 26 items passed, 5204 s
  SIGNOFF PASS dpin4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ====================  ====================  ====================
Figure                     dpin 1.3 (run 030)    dpin 1.4              dpin4 1.4
=========================  ====================  ====================  ====================
Setup, SS                  +33.2 ps              +92.4 ps              +80.0 ps
Hold, FF                   +9.3 ps               +12.5 ps              +11.2 ps (shift)
Power (workload, TT)       77.17 mW              77.17 mW              95.59 mW
IR drop VDD / VSS          1.15% / 1.13%         1.15% / 1.13%         0.98% / 1.08%
Cells after synthesis      48,865                48,711                55,461
Placed cells               57,822                58,028                66,689
Spare cells                986 in 73 clusters    986 in 73 clusters    1,161 in 86 clusters
Coverage lines / branches  99.2% / 98.6%         99.2% / 98.6%         99.2% / 98.6%
Mutants all / control      30/30, 18/20          30/30, 18/20          29/30, 16/20
Survivors                  91, 111               91, 95                17, 91, 94, 95, 107
=========================  ====================  ====================  ====================

``dpin4``'s release 1.3 figures were +50.0 ps, +9.8 ps, 95.46 mW and
0.98% / 1.08%, with 1,229 spare cells in 91 clusters. The worst setup path
of both cells is still the scheduler loop (``u_scheduler.avail`` to
``u_scheduler.avail``). It gained about 60 ps in ``dpin`` and 30 ps in
``dpin4`` against release 1.3, and we did not trace the gain to a change.

Survivors 95 of ``dpin`` and 94 of ``dpin4`` are one mutant: the deskew
FIFOs' flush held off on a disable or an overflow. After an overflow the
search discards heads until it finds an MTPH anyway, so the bench sees the
same packets; only a case in which a leading lane holds the next MTPH at the
overflow would tell them apart. ``dpin4``'s 95 and 107 are new draws of the
changed RTL. No better test was written for the three in this run, and they
stay listed.

``scripts/gating_record.py`` on both sign-off runs: enable setup and hold at
the four select gates pass at both rates and corners (worst +159.9 ps in
``dpin``), and pulse width at the select gates' clock pins and both mux
outputs is still absent (16 lines a cell), so the pending row stays.

Release runs
------------

In the same clone, once each cell's ``make signoff`` had ended::

  signoff run signoff/dpin.toml --release -j 8 --out build/signoff/release-dpin
  signoff run signoff/dpin4.toml --release -j 8 --out build/signoff/release-dpin4

``dpin`` (64 minutes, beside ``dpin4``'s sign-off)::

  PASS  equiv        6 of 6 items passed, 458 s
  PASS  slack        63 of 63 items passed, 1044 s
  PASS  bench        21 of 21 items passed, 2394 s
  PASS  drc          3 of 3 items passed, 3417 s
  PASS  gatesim      24 of 24 items passed, 3529 s
  PASS  mutants      2 of 2 items passed, 3805 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``dpin4`` (74 minutes, beside ``dpin``'s for its first 34)::

  PASS  slack        63 of 63 items passed, 1677 s
  PASS  drc          3 of 3 items passed, 3767 s
  PASS  gatesim      24 of 24 items passed, 4156 s
  PASS  mutants      2 of 2 items passed, 4429 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both record checks compare the 16 figures that ``runs/signoff.csv`` holds
for each cell with the release runs' own.

Not run
-------

Shift power and the static IR drop in shift (``make shift-power``, ``make
ir-calibrate``, ``make shift-ir``) and the metal-only configuration (``make
metal-check``) were not run on the layouts of release 1.4. The CI rehearsal
ran at commit c00937e, before the eco stage, which CI does not reach.

