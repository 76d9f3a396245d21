010 Power grid over the macros
==============================

The first full sign-off of the routed run 009 layout failed only the static IR
drop, on both rails at the SDP queue's low 64x64 macro::

  fail drop/VDD: 2.8824 % (at most 2), 20.2 mV at u_sdp_queue.g_macro_64.u_low.u_macro (92.74, 114.672)
  fail drop/VSS: 2.6159 % (at most 2), 18.3 mV at u_sdp_queue.g_macro_64.u_low.u_macro (92.74, 114.672)

The specification allows 2% per rail. This run finds the cause, changes the
grid script and its pitches, and takes the same netlist and floorplan through
routing to sign-off's power, IR, slack and routing checks.

Cause
-----

A macro's current enters through its M4 rails, rises by the macro grid's M5
straps (pitch 2.7 um) to the core grid's M6 straps, and needs M7 to reach M8
and the M9 supply pins. M7 ran only under each M9 strap, every 16.2 um per
rail, so the current of a macro ran sideways along the 0.288 um M6 straps for
up to 8 um. The SDP column (x = 88.6 to 96.9 um) has the M9 pair at 86.5 to
91.3 um along its west edge, and the next pair to the east stops at the
notch's south face, so its macros were fed from the west alone.

The grid was rebuilt on the sign-off layout and solved with one layer's
resistance set to almost zero each time (VDD, the run 009 grid):

===================  ========
Layer made ideal     VDD drop
===================  ========
none                 2.88%
M6                   1.22%
M5                   1.88%
V6, M7 and V7        1.82%
M8, V8 and M9        2.22%
V4                   2.69%
V5                   2.80%
===================  ========

M6 carried the largest share, and the M7 joins to it the next. A wider M6
strap (0.576 um) only took VDD to 2.39%.

Fix
---

- Two M7 pairs (0.544 um, pitch 4.0 um) over each macro in the macro grid,
  joined to the M6 straps below and the M8 straps above. Current now rises
  above the macro instead of running along M6.
- M8 straps at 8.1 um, half the M9 pitch (``pdn_strap_pitch_m8``). M8 carries
  no signals, so this costs no routing, and it doubles the M8 straps that the
  new M7 pairs land on. The M9 straps and the 13 pin shapes per rail are
  unchanged.

On the run 009 layout with the grid rebuilt, the M7 pairs alone gave 1.70% and
1.69%. With the M8 pitch as well the result was 1.15% and 1.13%. M7 at half
the pitch over the whole block gave no more than the macro pairs alone. Finer
M9 straps would have lowered the figure further, but only by adding ideal feed
points, so they were left as they are.

Results
-------

Flow at the commit of this record, from the run 009 synthesis netlist and
floorplan, through ``make route`` and ``make gds`` in ``build/pdn``. Placement
is unchanged (12,389 um2, overflow 0.099). Sign-off ran ``--only power,ir``
and ``--only slack,routing`` on that layout.

=====================  ===============================  ===============================
Figure                 Run 009 layout                   This run
=====================  ===============================  ===============================
IR drop VDD            2.88%, 20.2 mV, SDP low macro    1.69%, 11.8 mV, row under notch
IR drop VSS            2.62%, 18.3 mV, SDP low macro    1.13%, 7.9 mV, SDP low macro
Worst macro, VDD       20.2 mV                          8.1 mV (SDP high macro)
Power                  76.86 mW                         76.87 mW
Router faults          0                                0
M7 signal wire         30,153 um                        29,787 um
Setup, high, SS        +49.9 ps                         +49.0 ps
Hold, worst corner     +8.5 ps (FF)                     +7.5 ps (FF)
=====================  ===============================  ===============================

::

  PASS  ir           2 of 2 items passed, 628 s
  PASS  routing      5 of 5 items passed, 409 s
  PASS  slack        63 of 63 items passed, 461 s

Both rails pass. VSS has the margin that the grid aimed at (1.6% or less), VDD does not.

What is left
------------

The worst VDD point is now the top row under the notch's south face
(``u_credit_sync.sent[4]`` at 188.487, 65.61), 11.8 mV. That row was already at
12.8 mV on the run 009 layout, behind the macro. Its rail at y = 65.61 um keeps
only 3 via stacks from M2 up to M5 east of x = 104 um, where the rows below it
keep 20, because the stacks would reach into the notch obstructions that start
0.1 um above it. It is fed along the thin M1 and M2 rails from the west. The
grid rebuilt on the run 009 layout did not show this, and the reason was not
found. A fix belongs to the floorplan (the notch clearance or the last row under
the notch) and was not tried here.

Not checked: the other sign-off groups, among them drc, grid and electrical,
were not run on this layout. The harness that rebuilt the grid on the sign-off
layout was a tool of this study and is not in the repository.
