014 The layout against the kit's own 128x64 view
===================================================

The layout is made with a run-time copy of the 128x64 register file's view
(run 006), whose 88 M4 supply rails end 96 nm inside the macro's west and east
edges instead of the kit's 48 nm. Sign-off checks the layout against that same
copy. This run asks what the kit's own view would give, so that the hand-off
notes can state the condition on the integrator's real memory view.

Run
---

The routed layout of run 013 (commit e9b043e; DEF, SPEF and GDS copied to a
folder of their own) was checked by the sign-off command's routing and DRC
checks alone, with its own output folder and a copy of the configuration in
which the 128x64 macro's ``lef`` names the kit's view
(``$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef``)::

  signoff run build/kitview/dpin.toml --only routing,drc -j 4 --out build/signoff/kitview

The sign-off summary lines::

  FAIL  routing      4 of 8 items passed, 1358 s
          fail rules/Corner_Spacing/M4: 21 in .../routing/violations.txt: VDD and _008658_ at 52.823 86.484 um, ...
          fail rules/Lef58EolKeepOut/M4: 26 in .../routing/violations.txt: VDD and _006426_ at 52.823 95.424 um, ...
          fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: VDD and net126 at 44.532 113.844 um
          fail rules/Metal_Spacing/M4: 78 in .../routing/violations.txt: VDD and _006418_ at 44.513 94.164 um, ...
  FAIL  drc          3 of 4 items passed, 1947 s
          fail rule/M4.S.2: 11 of 'Min. horizontal spacing between M4 : 40nm' at (52.84, 119.24) in dpin, ...
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
          note: the deck ran on 59 of the die's 294 windows; --seed draws others

The same layout passes both checks against the view it was made with (run
015, the closure run).

Where the faults lie
--------------------

All 126 router faults are on M4, between a kit rail (VDD or VSS) and a signal
wire, at the six 128x64 macros and at none of the 64x64 ones. They were sorted
by the macro and the edge they lie on:

=====================  =====  =====
Macro                  West   East
=====================  =====  =====
stream 0, high half    1      42
stream 0, low half     1      4
stream 1, high half    2      15
stream 1, low half     4      28
stream 2, high half    3      5
stream 2, low half     1      20
=====================  =====  =====

The east faults (114) come from the next channel's M4 wires that run north
and south inside the macro's 1.08 um east halo, within reach of the kit rails'
east ends. The west faults (12) are the pin-side faults that run 005 found in
thousands before the rails were set back. The DRC deck's 11 markers are the
same spacing faults seen in the GDS, in the 59 windows it ran on.

What follows
------------

The integrator's real 128x64 view must keep its M4 rails at least 96 nm inside
both the west (pin) edge and the east edge, as the view that the layout was
made with does, or these 126 spacing faults appear. The hand-off notes state
this condition. Nothing in the layout was changed for this run.
