=============================
Vryheid-DPIN hand-off views
=============================

The block is handed to chip integration as one hard macro, ``dpin``, laid out
flat on ASAP7 with an L-shaped outline. Every view is written from the routed
database that sign-off reads, by ``make views``, into ``build/dpin/views``.
``make signoff`` builds them too, after the layout and before the own checks
and the sign-off run.

Views
=====

===================  ============================================  =================  =====
File                 Content                                       Corner             Mode
===================  ============================================  =================  =====
``dpin.gds``         merged GDS with the kit's cell layouts        n/a                n/a
``dpin.lef``         abstract with outline, pins and obstructions  n/a                n/a
``dpin.v``           routed netlist with the scan chains           n/a                all
``dpin.spef``        parasitics of the routed layout               kit's rules        n/a
``dpin_SS.lib``      timing view                                   SS, 0.63 V, 100 C  high
``dpin_TT.lib``      timing view                                   TT, 0.70 V, 25 C   high
``dpin_FF.lib``      timing view                                   FF, 0.77 V, 0 C    high
``dpin_SS_low.lib``  timing view                                   SS                 low
``dpin_TT_low.lib``  timing view                                   TT                 low
``dpin_FF_low.lib``  timing view                                   FF                 low
``dpin_high.sdc``    constraints at high rate                      every corner       high
``dpin_low.sdc``     constraints at low rate                       every corner       low
``dpin_shift.sdc``   constraints in scan shift                     every corner       shift
``clocks.tcl``       clocks, sourced by each mode file             every corner       all
``ports.tcl``        port budgets, sourced by each mode file       every corner       all
``crossings.tcl``    crossings, sourced by each mode file          every corner       all
``pins.rst``         pin order table, as below                     n/a                n/a
===================  ============================================  =================  =====

The GDS is a copy of the flow's merge and must be equal to it byte for byte.
The register file macros stay as their LEF abstracts in it, because the kit
has no layout for them.

The netlist is written from the routed database. It leaves out fillers, decap
cells and tap cells, which have no Liberty cell, so that it links against the
timing libraries alone. The DEF and the GDS hold them.

The parasitics come from the flow's one extraction with the kit's rule file,
which has a single corner. The flow extracts no corner of its own, so there is
one SPEF for all corners. Sign-off extracts SS, TT and FF for itself and
keeps those files with its own reports.

The constraint files are the mode files of ``constraints/`` with the three
files that they source. The flow's own file, which leaves the scan controls
free, is not handed over. ``ports.tcl`` sources the sign-off command's SDC
procedures, which put each port budget against the mean clock arrival of the
layout, so that file must be found where ``ports.tcl`` names it.

Abstract and notch
==================

The abstract is written by the place-and-route tool from the routed
database. Its ``SIZE`` is the bounding box of the L, which is the die of the
floorplan.
LEF has no outline other than a rectangle, and the kit's technology LEF leaves
out the ``OVERLAP`` layer that could carry one, so the notch is described by
what the abstract leaves out.

We keep the northeast quarter free of obstructions and pins. In the layout that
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

The views are written from a copy of the mode constraints without the
``set_driving_cell`` line of ``ports.tcl``, because the model would count that
driver into every arc and the top adds its own. Everything else in the mode
file stands, so the arcs carry the block's derates (5% on cells and nets, 10%
on the register files) and its propagated clock tree. The top should not
derate the ``dpin`` cell again.

The model writer leaves out path exceptions given with ``-to`` or
``-through``. In the functional modes these are the bounds on ``scan_out``,
so the views time those outputs as ordinary clocked outputs, which is tighter
than the block's constraints. No view is written for shift, whose paths are
judged on the block by sign-off.

Pin order
=========

The table below is generated from the routed DEF by
``scripts/pin_table.py``, and ``make views`` fails when it differs from the
table that the layout gives. Order counts along each edge in the direction
shown. The supply pins ``VDD`` and ``VSS`` are straps on M9 over the L, and are
not listed.

.. include:: handoff_pins.rst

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

``make views-bad`` runs the same checks on a copy with an M3 obstruction over
the whole notch and with the SS view in place of the FF view, and passes only
when both faults are reported (``tests/cases/views_notch_obstruction``).

Not checked here: the timing views against the layout's own timing, the
abstract's obstructions against the routed metal inside the L, and the
netlist against the layout by LVS. Sign-off judges the layout and the GDS,
but not these views.
