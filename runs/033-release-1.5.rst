Run 033: release 1.5 with the spare stage mended
================================================

This run builds both cells of release 1.5 again from a clean clone of
commit 8a61d18, signs them off with their figures recorded, and makes the
release runs. Against run 032 it changes one flow stage. ``dpin4``'s
spare cell report had failed there on one cell 15.00 um from every cluster,
against a reach of 15.00 um, so ``dpin4`` 1.5 was not released. It ran on a
new machine at 8 threads a layout stage and ``-j 8`` a sign-off run.

Cause and fix
-------------

The spare stage closes the gaps between clusters on 1 um bins of the
function's cells after global placement. It measured each bin from its
centre and aimed 0.5 um inside the reach. A cell can lie 0.71 um from the
centre of its bin, so the margin, which is meant for the moves of
legalization and repair (up to 0.31 um, run 023), did not cover the bin
itself.

The stage now measures each bin to its corner furthest from the cluster.
Measured so, the 20 um grid leaves 14.8 um inside its squares, over the
14.5 um aim, and the first try of the mended stage on ``dpin``'s global
placement stopped at its limit of twenty added clusters::

  SPARE furthest occupied bin 15.2 um from a cluster
  Error: spares.tcl, 555 a cell lies 14.8 um from every cluster, more than 14.5 um

The grid pitch must stay under 19.5 um for the grid alone to meet the aim
(13.79 um plus 0.71 um), so it is now 19 um. At that pitch the stage adds 15
clusters in ``dpin`` and 18 in ``dpin4`` and meets the aim (14.5 um in
both).

A second fault showed in this run, in two own checks. Timing repair at the
clock tree stage of ``dpin4`` upsized a functional inverter at the tail of
chain 6 to CKINVDCx20 and drove ``scan_out[6]`` through it and an inverter
of its own. The scan shift simulation read every bit right, but the scan
shift check's trace and the floorplan check's scan_out rule, which follow a
chain through buffers and inverters, took only masters named INV and
stopped there::

  FAIL chain 6: the netlist trace does not follow the chain list (TRACE chain 6 tp listed 874 traced 0 inverters 1 differs from flop 1 (_083141_ (CKINVDCx20_ASAP7_75t_R) sits on the chain))
  FAIL chain 6: scan_out[6] is not driven by its last flop

Both now take CKINV masters as inverters (commit 0bce171). Run again in the
same clone on the same layout, both passed, and their bad inputs still
failed (a skipped flop on chain 3, a rotated macro)::

  TRACE chain 6 tp listed 874 traced 874 inverters 4 same order
  SCAN SHIFT PASS (8 chains)
  FPCHECK PASS

How it was run
--------------

A ``git clone`` of commit 8a61d18 into a new folder, with ``build/`` linked
to an empty folder, ran::

  make signoff LEVELS=dpin SIGNOFF_ARGS=--record
  make signoff LEVELS=dpin4 SIGNOFF_ARGS=--record

side by side, with the CI rehearsal of commit 8a61d18 (``.ci/run`` in its
own clone with an empty HOME) on the same cores; CI passed in 33 minutes.
Both cells reached GDS with 0 router faults. SHA-256 of the DEF of the last
stage is ``dpin`` ``c88cbb43...`` and ``dpin4`` ``e6781e76...``; the work
tree built the same DEFs. ``make signoff`` took 66 minutes for
``dpin`` and 80 for ``dpin4``, and ended with SIGNOFF PASS for both::

  PASS  slack        63 of 63 items passed, 860 s
  PASS  ir           2 of 2 items passed, 2223 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  slack        63 of 63 items passed, 1662 s
  PASS  mutants      2 of 2 items passed, 2653 s
  SIGNOFF PASS dpin4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of ``dpin`` passed in that run: scan shift through all
eight chains, four-state reset, clock check, clock mux pulses, spare report,
floorplan and scan check, SLVT share and gap-sim (six runs). For ``dpin4``
the scan shift check and the floorplan check failed as above and passed on
the mended checks; the rest passed in the run. The spare reports::

  dpin   FIGURE spare_reach_um 14.11     SPARE REPORT PASS
  dpin4  FIGURE spare_reach_um 13.97     SPARE REPORT PASS

=========================  ====================  ====================  ====================  ====================
Figure                     dpin, run 032         dpin, run 033         dpin4, run 032        dpin4, run 033
=========================  ====================  ====================  ====================  ====================
Setup, SS                  +107.6 ps             +56.3 ps              +69.9 ps              +62.8 ps
Setup, SS, shift           +342.3 ps             +438.1 ps             +205.4 ps             +326.5 ps
Hold, FF                   +12.4 ps              +13.2 ps              +9.5 ps (shift)       +12.2 ps (shift)
Power (workload, TT)       77.35 mW              77.27 mW              95.55 mW              95.50 mW
IR drop VDD / VSS          1.15% / 1.13%         1.15% / 1.13%         0.98% / 1.08%         0.98% / 1.08%
Cells after synthesis      48,964                48,964                55,360                55,360
Placed cells               59,220                59,783                68,472                66,534
Spare cells                1,161 in 86           1,161 in 86           1,188 in 88           1,310 in 97
Spare reach                14.4 um               14.1 um               15.00 um (fails)      14.0 um
Exceptions / excepted      62 / 7,276            62 / 7,276            62 / 7,792            62 / 7,792
Coverage lines / branches  99.2% / 98.6%         99.2% / 98.6%         99.2% / 98.6%         99.2% / 98.6%
Mutants all / control      30/30, 18/20          30/30, 18/20          29/30, 17/20          29/30, 17/20
=========================  ====================  ====================  ====================  ====================

The synthesis netlists are those of run 032; only the layouts changed. The
worst setup path of both cells is still the scheduler loop (``dpin``
``u_scheduler.total[48]`` to ``u_scheduler.avail[63]``, ``dpin4``
``u_scheduler.avail[32]`` to ``u_scheduler.deficit[34]``). ``dpin``'s loop
lost 51 ps against run 032 with the new spare grid; we did not trace which
cells moved. The worst shift setup path is ``hresetn``'s bound into the AHB
front end, as in run 032. The mutant survivors are those of run 032.

``scripts/gating_record.py`` on both sign-off runs: pulse width at the
select gates' clock pins and both mux outputs is still absent (16 lines a
cell), so the pending gating row stays.

Shift power and the metal-only configuration
--------------------------------------------

Both were last run on the layouts of release 1.2 (run 026), and this run
measured them again in the same clone. ``make shift-power``:

=======  ======  =========  =============  =====  ==============  =======
Cell     Window  Registers  Combinational  Clock  Register files  Total
=======  ======  =========  =============  =====  ==============  =======
dpin     avg     3.75       1.37           2.19   5.34            12.65
dpin     peak    3.76       1.49           2.19   5.34            12.78
dpin4    avg     4.30       1.54           2.74   6.67            15.26
dpin4    peak    4.30       1.67           2.74   6.67            15.38
=======  ======  =========  =============  =====  ==============  =======

The windows are 5,830 and 7,238 scan_clk cycles, with 99.65% of the pins
annotated in both cells and every clock pin among them. ``make
metal-check`` and ``make metal-check-bad`` passed for both cells: the
metal-only configuration's ``frozen`` check passes on the layout and fails
on a copy with one spare cell moved by one site.

The static IR drop in shift (``make ir-calibrate shift-ir``) first stopped
on the new machine because SciPy was not installed. It was installed as the
README says and the runs were made again. The calibration on the high-mode
power of the same layouts, against sign-off's ``ir`` figure (tolerance 10%
and 5 um):

=======  ====  ========  ========  ======  ==================  ======
Cell     Rail  Own (mV)  Sign-off  Error   Worst point         Result
=======  ====  ========  ========  ======  ==================  ======
dpin     VDD   7.725     8.067     -4.2%   same (SDP high)     pass
dpin     VSS   7.672     7.894     -2.8%   same (SDP low)      pass
dpin4    VDD   7.022     6.852     +2.5%   0.001 um (SDP low)  pass
dpin4    VSS   7.808     7.585     +2.9%   0.001 um (SDP low)  pass
=======  ====  ========  ========  ======  ==================  ======

At the average shift power with the register files' 4 and 2.5 mW added
(41.7 mW in ``dpin``, 52.3 mW in ``dpin4``), against 2% per rail:

=======  ============  ============  ============================
Cell     VDD (mV)      VSS (mV)      Worst point (VDD)
=======  ============  ============  ============================
dpin     0.50% (3.53)  0.50% (3.48)  SDP queue high macro
dpin4    0.46% (3.24)  0.51% (3.57)  stream 2 low macro
=======  ============  ============  ============================

Release runs
------------

In the same clone, once each cell's ``make signoff`` had ended::

  signoff run signoff/dpin.toml --release -j 8 --out build/signoff/release-dpin
  signoff run signoff/dpin4.toml --release -j 8 --out build/signoff/release-dpin4

``dpin`` (45 minutes) and ``dpin4`` (49 minutes), side by side, both ended
with SIGNOFF PASS and nothing open, with the record check passing::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpin4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With every own check passing too, both cells are released as 1.5, and the
pending row of ``dpin4``'s spare report is removed.

Not run
-------

The bad inputs of the own checks were run on these layouts only for the
scan shift and floorplan checks of ``dpin4``, shift power's inputs were
not run bad, and the low-rate power rows were not measured again. We did
not trace why ``dpin``'s scheduler loop lost 51 ps with the new spare grid,
nor why the last hold repair inserts 585 hold buffers in ``dpin``, where
it reports 5 endpoints with hold violations, and 508 in ``dpin4``.

Pictures
--------

The floorplans and routed layouts are ``033-dpin-floorplan.png``,
``033-dpin4-floorplan.png``, ``033-dpin-layout.png`` and
``033-dpin4-layout.png``.
