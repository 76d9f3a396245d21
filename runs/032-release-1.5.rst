Run 032: release 1.5
====================

This run builds both cells of release 1.5 from a clean clone of commit
5ab5c2a and signs them off with their figures recorded, then makes the
release runs. That commit never landed, because its machine was shut down
first, so it is not in the history. Its RTL, bench, constraints and
sign-off configurations are those of commits c71c0a9 and 375d374 on the
flow of release 1.4, and run 033 builds release 1.5 again from them with
the spare stage mended.

Release 1.5 mends one fault of release 1.4: an AHB transfer
whose address phase met the first or second rising edge of hclk after
``hresetn`` rose completed OKAY with no wait state and was dropped, and a
read there returned 0. It ran on the machine of run 031 at 8 threads a
layout stage and ``-j 8`` a sign-off run.

Cause and fix
-------------

Release 1.4 reset the AHB front end from the synchronized hclk reset, which
stays asserted up to the second rising edge after ``hresetn`` rises. While
it was asserted no address phase was taken and HREADYOUT stayed high, so a
master that left reset with the bus, as AHB-Lite allows, lost its first
transfers. A write of a stream's HopID there left the stream on the reset
HopID after the next COMMIT.

The front end's flops (phase, HREADYOUT, write and read data) now take
``hresetn`` as a synchronous reset, and a transfer taken while the
synchronized reset is still asserted is held with two wait states (address
phase at the first edge) or one (at the second) and then performed. The
constraints time ``hresetn`` at the front end like the other AHB inputs
(1.25 ns against hclk, minimum 0, hold kept) in high, low and the flow, and
bound it into the reset synchronizers by one core period after its budget.
The sign-off configurations give it the AHB budget and list its use at the
front end as a crossing of scheme other with its reason.

The reset_hclk run now releases ``hresetn`` 0.1 to 1.24 ns after an hclk
edge and places writes and reads of STREAM_CFG[0] at the first and second
edges after the release, in eight pulses in traffic. On the RTL of release
1.4 every one of them fails in both cells::

  BENCH FAIL write at E2 after hresetn of 146 ns released 0.12 ns past E0 took 0 wait states, not 1
  BENCH FAIL STREAM_CFG[0] reads 00110008 after the write at E2 after hresetn of 146 ns released 0.12 ns past E0, written 00110030
  BENCH FAIL packet on HopID 8 differs from the model: header 1110009e, expected #220 q0 s0 pdf 1 hop 48 path 0 256 bytes (header 16100088) at 7160910
  BENCH FAIL read at E1 after hresetn of 119 ns released 0.14 ns past E0 took 0 wait states, not 2

Two faults of the flow showed on the way. The synthesis stage key hashed
only the flow SDC and not the constraint files that it sources, so a change
of ``crossings.tcl`` kept the old synthesis and placement; the key now
hashes every constraint file. A first bound of one core period from
``hresetn`` to the reset synchronizers counted from the port's new input
delay of 1.25 ns and failed by 306 ps at placement; the bound now adds the
budget. A first early run of ``dpin``'s placed layout failed sign-off's sdc
check, since no port entry gave ``hresetn`` a budget::

  fail input_delay/high: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1.25] ns as written at SS)

With the entry added the early run passed its sdc, constrained and
exceptions checks.

How it was run
--------------

A ``git clone`` of commit 5ab5c2a into a new folder, with ``build/`` linked
to an empty folder, ran::

  make signoff LEVELS=dpin SIGNOFF_ARGS=--record
  make signoff LEVELS=dpin4 SIGNOFF_ARGS=--record

side by side, with a CI rehearsal (``.ci/run`` in its own clone with an
empty HOME, of a later commit that did not land either) on the same cores;
CI passed in 65 minutes.
Both cells reached GDS with the same DEFs as the work tree (SHA-256 of the
last stage's DEF ``dpin`` ``adc207f3...``, ``dpin4`` ``fe020d34...``) and 0
router faults. ``make signoff`` took 121 minutes for ``dpin`` and 138 for
``dpin4``.

Lines of ``dpin``'s sign-off run::

  PASS  slack        63 of 63 items passed, 2335 s
  PASS  bench        21 of 21 items passed, 2268 s
  PASS  ir           2 of 2 items passed, 3798 s
  PASS  mutants      2 of 2 items passed, 4481 s
          note: survivor 91 (control): rtl/dpin_credit_sync.sv:69: u_lane_dist.u_lane0.rst stuck at 0 in 'restarted <= 1'b1;', in the logic of u_credit_sync.restarted
          note: survivor 95 (control): rtl/dpin_ingress.sv:125: '~ingress_enable | overflow_error' stuck at 0, in the logic of u_ingress.g_lane[0].u_deskew.flush
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of ``dpin4``'s::

  PASS  slack        63 of 63 items passed, 2796 s
  PASS  mutants      2 of 2 items passed, 4721 s
          note: survivor 17 (all): rtl/dpin_sync.sv:22: bit 0 of a constant inverted in 'stage[STAGES-1]', in the logic of g_stream[3].u_queue.u_wr_link.u_ack_sync.q
          note: survivor 91 (control): rtl/dpin_credit_sync.sv:69: u_lane_dist.u_lane0.rst stuck at 0 in 'restarted <= 1'b1;', in the logic of u_credit_sync.restarted
          note: survivor 94 (control): rtl/dpin_ingress.sv:125: '~ingress_enable | overflow_error' stuck at 0, in the logic of u_ingress.g_lane[0].u_deskew.flush
          note: survivor 107 (control): rtl/dpin_scheduler.sv:340: u_scheduler.run stuck at 1 as the condition of 'end else if (run) begin', in the logic of u_scheduler.avail
  SIGNOFF PASS dpin4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of ``dpin`` passed: scan shift through all eight chains,
four-state reset, clock check, clock mux pulses, spare report, floorplan and
scan check, SLVT share and gap-sim (six runs). ``dpin4``'s passed too, but
for its spare report::

  FAIL reach other: 1 cells lie further than 15.00 um from every cluster, worst 15.00 um (u_ingress.g_lane[3].u_deskew.g_entry[0].stored[31]$_DFF_P_ at 2.29 140.26 um)
  SPARE REPORT FAIL (1 findings)

The spare stage adds clusters until every occupied 1 um bin lies within
14.5 um (the reach less a margin of 0.5 um) of a cluster, measured from the
bin's centre; its last pass on ``dpin4`` read 14.4 um. A cell can lie
0.71 um from the centre of its bin, before legalization and repair move it,
so the margin does not cover the bin itself. The stage should measure to
the bin's far corner. That changes both layouts and was not made in this
run, and the miss stood in ``signoff/pending`` until run 033.

``hresetn`` into the front end meets setup with +484.9 ps at SS in high
(``dpin``, to ``u_regs.rdata_q[30]``), and it bounds shift: the worst shift
setup of both cells is now ``hresetn``'s bound of one core period into the
front end (``dpin4`` +205.4 ps to ``u_regs.rdata_q[6]``), where release 1.4
read +706.7 and +778.3 ps on other paths.

=========================  ====================  ====================  ====================  ====================
Figure                     dpin 1.4 (run 031)    dpin 1.5              dpin4 1.4 (run 031)   dpin4 1.5
=========================  ====================  ====================  ====================  ====================
Setup, SS                  +92.4 ps              +107.6 ps             +80.0 ps              +69.9 ps
Hold, FF                   +12.5 ps              +12.4 ps              +11.2 ps (shift)      +9.5 ps (shift)
Power (workload, TT)       77.17 mW              77.35 mW              95.59 mW              95.55 mW
IR drop VDD / VSS          1.15% / 1.13%         1.15% / 1.13%         0.98% / 1.08%         0.98% / 1.08%
Cells after synthesis      48,711                48,964                55,461                55,360
Placed cells               58,028                59,220                66,689                68,472
Spare cells                986 in 73 clusters    1,161 in 86           1,161 in 86           1,188 in 88
Exceptions / excepted      58 / 6,992            62 / 7,276            58 / 7,508            62 / 7,792
Coverage lines / branches  99.2% / 98.6%         99.2% / 98.6%         99.2% / 98.6%         99.2% / 98.6%
Mutants all / control      30/30, 18/20          30/30, 18/20          29/30, 16/20          29/30, 17/20
=========================  ====================  ====================  ====================  ====================

The four more exceptions are ``hresetn``'s bound and hold cut into the
reset synchronizers in high and low. The worst setup path of both cells is
still the scheduler loop (``u_scheduler.avail`` to ``u_scheduler.avail``).
Mutant 95 of ``dpin4`` (a queue's discard held off) did not survive this
time; the other survivors are those of release 1.4. The spare stage closed
gaps in ``dpin`` with 13 clusters more than in release 1.4 (86 against 73),
which brings its spare cells to 1.54% of the cell area; we did not trace
which gaps the new placement opened.

``scripts/gating_record.py`` on both sign-off runs: enable setup and hold
at the four select gates pass at both rates and corners, and pulse width at
the select gates' clock pins and both mux outputs is still absent (16 lines
a cell), so the pending row stays.

Release runs
------------

In the same clone, once each cell's ``make signoff`` had ended::

  signoff run signoff/dpin.toml --release -j 8 --out build/signoff/release-dpin
  signoff run signoff/dpin4.toml --release -j 8 --out build/signoff/release-dpin4

``dpin`` (71 minutes) and ``dpin4`` (88 minutes), side by side, both ended
with SIGNOFF PASS and nothing open, with the record check passing::

  SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpin4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``dpin4``'s own spare report is outside these runs and still fails, so
only ``dpin`` is released as 1.5.

Not run
-------

Shift power, the static IR drop in shift and the metal-only configuration
were not run on the layouts of release 1.5, nor on those of release 1.4.
The spare cell stage was not changed for the reach miss of ``dpin4``.
