=============================
Vryheid-DPIN hand-off views
=============================

The block is handed to chip integration as one hard macro, ``dpin``, laid out
flat on ASAP7 with an L-shaped outline, and its four-stream cell ``dpin4``
the same way (section The four-stream cell). Every view is written from the
database of the last layout stage (``eco``), which sign-off reads, by ``make
views``, into ``build/dpin/views``. ``make signoff`` builds them too, after
the layout and before the own checks and the sign-off run. The views of
release 1.5 come from run 033, in which a clean clone built both cells'
layouts and views, checked the views and ran sign-off on both cells.

Views
=====

=====================  ============================================  =================  =====
File                   Content                                       Corner             Mode
=====================  ============================================  =================  =====
``dpin.gds``           merged GDS with the kit's cell layouts        n/a                n/a
``dpin.def``           routed layout, the start of a metal-only      n/a                n/a
                       change
``dpin.lef``           abstract with outline, pins and obstructions  n/a                n/a
``dpin.v``             routed netlist with the scan chains           n/a                all
``dpin.spef``          parasitics of the routed layout               kit's rules        n/a
``dpin_SS.lib``        timing view                                   SS, 0.63 V, 100 C  high
``dpin_TT.lib``        timing view                                   TT, 0.70 V, 25 C   high
``dpin_FF.lib``        timing view                                   FF, 0.77 V, 0 C    high
``dpin_SS_low.lib``    timing view                                   SS                 low
``dpin_TT_low.lib``    timing view                                   TT                 low
``dpin_FF_low.lib``    timing view                                   FF                 low
``dpin_high_SS.sdc``   constraints at high rate                      SS                 high
``dpin_high_TT.sdc``   constraints at high rate                      TT                 high
``dpin_high_FF.sdc``   constraints at high rate                      FF                 high
``dpin_low_SS.sdc``    constraints at low rate                       SS                 low
``dpin_low_TT.sdc``    constraints at low rate                       TT                 low
``dpin_low_FF.sdc``    constraints at low rate                       FF                 low
``dpin_shift_SS.sdc``  constraints in scan shift                     SS                 shift
``dpin_shift_TT.sdc``  constraints in scan shift                     TT                 shift
``dpin_shift_FF.sdc``  constraints in scan shift                     FF                 shift
``pins.rst``           pin order table, as below                     n/a                n/a
``spares.rst``         spare cell table: instance, function,         n/a                n/a
                       master, location, cluster, clock domain and
                       chain
=====================  ============================================  =================  =====

The GDS is a copy of the flow's merge and must be equal to it byte for byte.
The DEF is a copy of the routed DEF that sign-off reads. It is kept with the
release so that a metal-only change can be judged against it (integration
notes, section Spare cells and metal-only changes). The spare cell table is
written by ``scripts/spare_report.py`` from the same DEF and the chains.
The register file macros stay as their LEF abstracts in it, because the kit
has no layout for them.

The netlist is written from the routed database. It leaves out fillers, decap
cells and tap cells, which have no Liberty cell, so that it links against the
timing libraries alone. The DEF and the GDS hold them.

The parasitics come from the flow's one extraction with the kit's rule file,
which has a single corner. The flow extracts no corner of its own, so there is
one SPEF for all corners. Sign-off extracts SS, TT and FF for itself and
keeps those files with its own reports.

The constraints are plain SDC, one file for each mode and corner, as
described under Constraints below. The flow's own mode, which leaves the scan
controls free, is not handed over.

Abstract and notch
==================

The abstract is written by the place-and-route tool from the routed
database. Its ``SIZE`` is the bounding box of the L, which is the die of the
floorplan.
LEF has no outline other than a rectangle, and the kit's technology LEF leaves
out the ``OVERLAP`` layer that could carry one, so the notch is described by
what the abstract leaves out.

The abstract keeps the northeast quarter free of obstructions and pins. In the layout that
quarter is obstructed on M1 to M9, which keeps the block's own router out of
it. Those obstructions are dropped in the session that writes the abstract,
and only there, because the quarter belongs to the transport layer at the top
and the top must be free to place and route in it. An abstract that kept them
would block the quarter on every layer. The block's metal reaches past the
notch's faces by less than the notch clearance of 0.10 um (the supply rails of
the rows along them, and the grown outline of wires that end at them), and the
abstract shows it as obstructions.

Note that a placer that keeps macros' bounding boxes apart will see the notch
as part of ``dpin``. The transport layer must then be placed in it by script,
with its outline checked against the L rather than against ``SIZE``.

Timing views
============

Each timing view is written in a session of its own with only that corner's
libraries loaded, because with two corners loaded the fast view takes the
slow corner's clock-to-output and hides hold misses at the top. The register
files have a typical view only, which is used at every corner.

Each view is written from a copy of the hand-off constraints of its mode and
corner (below) without the ``set_driving_cell`` line, because the model would
count that driver into every arc and the top adds its own. Everything else
stands, so the arcs carry the block's derates (5% on cells and nets, 10% on
the register files), its propagated clock tree and the port budgets on the
same reference pins as the hand-off files. The top should not derate the
``dpin`` cell again.

The model writer leaves out path exceptions given with ``-to`` or
``-through``. In the functional modes these are the bounds on ``scan_out``
and on ``hresetn`` into the reset synchronizers, so the views time those as
ordinary clocked paths from and to hclk, which is tighter than the block's
constraints. No view is written for shift, whose paths are
judged on the block by sign-off.

Constraints
===========

The project's mode constraints place each port budget against the mean clock
arrival at the registers of its clock. ``ports.tcl`` gets that arrival from
the sign-off procedures, which the top does not have, so the hand-off files
carry the budgets resolved for the routed layout.

``flow/handoff_sdc.tcl`` writes each file in an openroad session of its own.
The session reads the corner's libraries, the routed DEF and the hand-off
SPEF, takes the clock tree as built and sources the mode file unchanged, in
the order that sign-off uses. Every constraint that a file of
``constraints/`` sets is recorded with its line and written out with the
comments that label it, its objects named by the query that found them.
Loops, conditions and variables are resolved, so the file holds SDC commands
alone and sources nothing. A budget is written with ``-reference_pin`` on the
register clock pin that the procedures chose as nearest the mean, and the
top's timer counts the budget from that pin's arrival. A comment above each
clock's budgets names the pin and the mean.

The chosen pin differs between SS, TT and FF for every clock with a budget,
so each file holds for its own corner, and its header says so. In a trial the
high file of SS was read at FF on the last layout before the forwarded clock
stage, and the display lane hold slack moved by 4.1 ps, so no one file serves
every corner. The header also names the generator and the DEF and SPEF by
path and SHA-256, and the generator stops if either changes while it reads
them. Times are in ps and loads in fF. Note that the pins are chosen on the
hand-off SPEF, whereas sign-off extracts its own.

``make views`` wrote and checked the files for the layout of runs 013 to 015
(DEF SHA-256 ``f53a28a2...``, SPEF ``1a07325f...``), once in the work tree
once in run 015's clean checkout and once in run 022's, with the same
result. Every file was read without a warning, and the timer wrote
back the same constraints from it as from the project's mode file. The worst
port group slacks below are those of both sessions. On the layouts of
release 1.5 (run 033) the same checks passed for both cells, and the worst
port groups were not tabulated again.

=====  ======  ========  =========================  =====================  ==========
Mode   Corner  Commands  Worst port setup (ps)      Worst port hold (ps)   Difference
=====  ======  ========  =========================  =====================  ==========
high   SS      93        335.6, transport inputs    19.3, AHB inputs       0.000 ps
high   TT      93        510.4, transport inputs    9.5, AHB inputs        0.000 ps
high   FF      93        607.8, transport inputs    4.9, AHB inputs        0.000 ps
low    SS      93        448.1, resets              19.3, AHB inputs       0.000 ps
low    TT      93        628.7, resets              9.5, AHB inputs        0.000 ps
low    FF      93        725.0, resets              4.9, AHB inputs        0.000 ps
shift  SS      60        448.1, resets              73.9, scan inputs      0.000 ps
shift  TT      60        628.7, resets              40.8, scan inputs      0.000 ps
shift  FF      60        725.0, resets              21.3, scan inputs      0.000 ps
=====  ======  ========  =========================  =====================  ==========

The generator runs in openroad on the DEF, not in the layout tool on its
database. The layout tool takes the procedures' simpler branch, which chose
another register pin for every clock at SS, and for ``ls_clk`` and ``hclk``
at FF, on the last layout before the forwarded clock stage.

Register file views
===================

The kit gives the register files a typical Liberty view, a LEF view and no
layout, so the GDS holds them as their LEF pins and the integrator must put
the real memories in. The 128x64 macro is laid out with a run-time copy of the
kit's view whose 88 M4 supply rails end 96 nm inside the macro's west (pin)
and east edges, as the 64x64 view's do, where the kit's end 48 nm inside
(run 006). Against the kit's own view the same layout gives 126 M4 spacing
faults in sign-off's routing check, 114 of them at the rails' east ends beside
the next channel's wires and 12 on the pin side, and 11 spacing markers in its
DRC windows (run 014).

The real 128x64 memory must therefore keep its M4 supply metal at least 96 nm
inside both its west and its east edge, with pins, size and obstructions as in
the kit's view. A real view that does not can only go in after the block is
routed again against it. Timing through both memories rests on their
typical-only views with a 10% derate, and is an estimate until the real
memories' views at SS and FF replace them.

Pin order
=========

The table below is generated from the routed DEF by
``scripts/pin_table.py``, and ``make views`` fails when it differs from the
table that the layout gives. Order counts along each edge in the direction
shown. The supply pins ``VDD`` and ``VSS`` are straps on M9 over the L, and are
not listed.

.. include:: handoff_pins.rst

The four-stream cell
====================

``dpin4`` is handed over the same way, by ``make views DESIGN=dpin4`` into
``build/dpin4/views``, with every file named ``dpin4`` in place of ``dpin``
and the cell named ``dpin4`` in the GDS, LEF, Liberty, netlist, SPEF and
constraints. The constraint files are written from the same mode files, since
both cells share them. Its views come from the layout of run 021 (route DEF
SHA-256 ``fb31ae27...``, SPEF ``80fe0e5c...``), which the work tree and the
clean checkouts of runs 021 and 022 built identically. The checks above
passed on it in runs 021 and 022, with
these worst port groups:

=====  ======  ========  =========================  =====================  ==========
Mode   Corner  Commands  Worst port setup (ps)      Worst port hold (ps)   Difference
=====  ======  ========  =========================  =====================  ==========
high   SS      93        275.5, resets              26.6, AHB inputs       0.000 ps
high   TT      93        512.1, resets              16.7, AHB inputs       0.000 ps
high   FF      93        613.9, transport inputs    9.8, AHB inputs        0.000 ps
low    SS      93        275.5, resets              26.6, AHB inputs       0.000 ps
low    TT      93        512.1, resets              16.7, AHB inputs       0.000 ps
low    FF      93        641.2, resets              9.8, AHB inputs        0.000 ps
shift  SS      60        275.5, resets              39.8, scan inputs      0.000 ps
shift  TT      60        512.1, resets              19.3, scan inputs      0.000 ps
shift  FF      60        641.2, resets              5.4, scan inputs       0.000 ps
=====  ======  ========  =========================  =====================  ==========

Its abstract is 226.476 x 141.480 um with the notch beyond x = 113.238 um and
y = 70.740 um, and its pin table, with the same order as ``dpin``'s, is:

.. include:: handoff_pins_dpin4.rst

Checks
======

``make views`` checks every view against the routed DEF before it passes:

- openroad reads the abstract back with the kit's technology LEF. Its size
  must be the die, every pin must have the layer and shape of the layout's
  pin, M1 to M7 must hold obstructions, and no obstruction may lie more than
  the notch clearance inside the notch.
- sta reads each timing view in a session of its own. Its ports must be the
  layout's signal pins with their directions. Every clock-to-output arc must
  be slower at SS than at TT, and slower at TT than at FF, in each mode.
- sta links the netlist against the SS libraries and the register files. Its
  ports must be the layout's, and it must hold scan flops.
- The SPEF must name the design and hold nets, and the GDS must equal the
  flow's.
- openroad reads each constraint file at its corner on the hand-off netlist
  and SPEF, in a session with an empty folder mounted over the sign-off
  installation. The file is read one command at a time. A line that belongs
  to no command read without error, a command other than SDC at the head of
  a command, after a semicolon or in brackets (``source`` among them), and any
  warning that a name matches nothing fail the check. A second session reads the project's
  mode file as sign-off does. The worst setup and hold slack of each port
  group (display lane inputs, transport inputs and outputs, AHB inputs and
  outputs, scan inputs and outputs, resets and all paths) must agree within
  1 ps, and the constraints that the timer writes back (``write_sdc``) must
  be the same text. The project's session must time the display, transport
  and AHB groups in the functional modes and the scan groups in shift. The
  header must name the DEF's SHA-256 and the corner.

``make views-bad`` runs the same checks on a copy with an M3 obstruction over
the whole notch, with the SS view in place of the FF view and with constraint
files that source the sign-off procedures, change a budget, name a missing
port, end short or are missing. It passes only when every fault is reported
(``tests/cases/views_notch_obstruction`` and
``tests/cases/views_handoff_sdc``).

Not checked here: the timing views against the layout's own timing, the
abstract's obstructions against the routed metal inside the L, the netlist
against the layout by LVS, the comments of the constraint files, and their
reference pins against those that sign-off's own extraction would give.
Sign-off judges the layout and the GDS, but not these views.
