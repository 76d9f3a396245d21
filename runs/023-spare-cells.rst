023 Spare cells: first layouts and the early sign-off run
=========================================================

Release 1.2 adds clusters of spare cells to both cells, and moves ``dpin``
to the clock plan of ``dpin4`` (ls root placed between the ls ports and the
ls sinks, trunks rebuilt per domain). This run lays out both cells with the
new spare stage, runs the part of sign-off that shows how the command takes
spare cells, and records the changes that the first layouts asked for.

How it was run
--------------

A clone of commit b1f679a beside the work tree (``build/`` a link to an
empty folder, the synthesis netlists copied in) ran ``make route`` for both
cells side by side at 8 threads a stage, then ``make gds`` and the own clock
check. The layouts took about 15 minutes each. Sign-off then ran on each
routed layout with an output folder of its own::

  signoff run signoff/dpin.toml --only equiv,rtl,structure,placement,constrained,clocks,slack \
    -j 4 --out build/signoff/dpin.spares

and the same for ``dpin4``.

Spare stage
-----------

From the stage's own report (``build/NAME/place/spares.log``), at global
placement:

=======  ======  =======  =========  ===  ==========  ==================
Cell     Coarse  Control  Added for  All  Spare area  Share of cells at
         grid    grid     reach           (um2)       global placement
=======  ======  =======  =========  ===  ==========  ==================
dpin     35      25       11         71   137.8       1.37%
dpin4    41      33       11         85   165.0       1.43%
=======  ======  =======  =========  ===  ==========  ==================

The coarse grid gives 35 clusters in ``dpin``, the 14 um grid over the
scheduler, packetizer and credit sync 25 more, and 11 were added beside the
cells that lay furthest from any cluster, mostly in the stream channels where
grid points on the macros had moved off them. The scan stitching stage's
constraint check (``check_setup``, every clock pin clocked) passed with the
spare flops on their domains' root clocks and the spare clock gates tied low.
The tree stage held 142 spare flops in ``dpin`` and 170 in ``dpin4`` once the
trees were built. The chains stay eight: core 3, ls 3, tp 1, hclk 1 in both
cells.

Early sign-off run
------------------

Summary lines, in the order the checks finished::

  dpin
  PASS  placement    4 of 4 items passed, 57 s
  PASS  structure    7 of 7 items passed, 70 s
  PASS  equiv        6 of 6 items passed, 127 s
  PASS  rtl          6 of 6 items passed, 563 s
  PASS  slack        63 of 63 items passed, 1298 s
  PASS  clocks       27 of 27 items passed, 3638 s
  PASS  constrained  26 of 26 items passed, 3639 s
  SIGNOFF PARTIAL dpin (not signed off): 7 passed

  dpin4
  PASS  placement    4 of 4 items passed, 65 s
  PASS  structure    7 of 7 items passed, 72 s
  PASS  rtl          6 of 6 items passed, 705 s
  PASS  equiv        6 of 6 items passed, 705 s
  PASS  slack        63 of 63 items passed, 1505 s
  PASS  clocks       27 of 27 items passed, 4677 s
  PASS  constrained  26 of 26 items passed, 4678 s
  SIGNOFF PARTIAL dpin4 (not signed off): 7 passed

Sign-off's figures on these layouts: setup +38.1 ps and hold +8.5 ps in
``dpin``, setup +21.2 ps and hold +5.3 ps in ``dpin4`` (release 1.1: +21.8
and +6.0, +41.9 and +4.3). The two runs shared the machine with the layouts
of the next pass and other work, so their times say little.

Sign-off took the spare cells in the form that the stage builds, so no form
was changed and no setting was needed for them. ``structure`` found no
unread input, undriven net or constant output among the open spare outputs
and tied inputs, and ``equiv`` and ``rtl`` compared the function with the
spare flops on the chains (in functional mode, with ``scan_en`` at 0).

Own clock check
---------------

``dpin`` on the clock plan of ``dpin4``, high mode, against release 1.1
(run 022):

=========  =======================  =======================  ================
Domain     Insertion at SS,         Insertion at SS,         Skew at SS
           release 1.1 (ps)         this run (ps)            (ps)
=========  =======================  =======================  ================
core_clk   (as released)            302.6                    23.8
hclk       (as released)            198.5                    11.0
ls_clk     401.5 (421.6 derated)    345.0 (362.3 derated)    21.7
tp_clk     (as released)            239.9                    10.6
=========  =======================  =======================  ================

The ls domain holds 8,745 sinks with the spare flops. Every domain meets its
insertion and skew targets at SS, TT and FF in both modes, with and without
the 5% derate, and both forwarded clocks stay within 3 ps of their port
registers' mean. The check passed on ``dpin4`` as well (ls 355.5 ps at SS
with 10,846 sinks), with ``dp_ls_clk`` 12.1 ps ahead of its port registers'
mean against the 30 ps window. The tree stage's own estimate of the latest ls sink fell
from 436 to 404 ps when the clock plan alone was tried on ``dpin`` without
spare cells, in a scratch clone of commit 1bafc59 with only those two
settings changed.

Findings and changes
--------------------

- The own layout equivalence job, which paired registers one to one, ended
  with exit 2 (``unmatched-registers``): each spare flop drives the scan
  input of the next flop on its chain and has no partner in the synthesis
  netlist. The job now leaves registers free (mode ``settled``), which
  proved ``dpin``'s stitched netlist in 18 s. Its candidate holds 178 more
  stores than the synthesis netlist, the 142 spare flops and 36 spare clock
  gates (``tools/README.rst``).
- The spare cell report on the routed layouts failed its 15 um reach for 5
  cells of ``dpin`` (15.14 um at worst) and 8 of ``dpin4`` (15.31 um). The
  stage had met the reach at global placement, and legalization, the trees
  and repair moved those cells out by up to 0.31 um. The stage now aims
  0.5 um inside the reach (commit 4793489).
- The report's first bound for cells in the pin strips, the reach plus the
  widest strip, failed in the one channel that is strip throughout, between
  the last stream column and the SDP column (21.31 um in ``dpin`` against
  21.11, 21.16 um in ``dpin4`` against 19.38). Such a channel is served from
  across its neighbouring column, so the bound is now the reach plus the
  widest strip and the widest macro column with its halos (32.7 and
  31.0 um). Those cells are the farthest from a cluster in either cell.
- With the stage's new aim the second ``dpin`` layout stopped in the
  forwarded clock stage: the best tree net with the present buffer cell left
  ``dp_ls_clk`` 14.0 ps early whatever the cell, over the 10 ps aim. A net
  17.8 ps late met with a faster cell, so the stage now tries every buffer
  cell on the four nets nearest the mean (commit d007c3c). It then put both
  forwarded clocks within 0.1 ps.

The layouts of the release are those of the second pass, recorded in
run 024.

What was not checked
--------------------

The full sign-off run was not made on these layouts, and their route DEFs
are not those of the release. The spare cell table and the metal-only
configurations were first run on the release layouts.
