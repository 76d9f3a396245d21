019 dpin4: first synthesis, the five-queue loop and the first placement
=======================================================================

The four-stream cell ``dpin4`` is the same RTL with the ``DPIN4`` define,
which names the top ``dpin4`` and sets NUM_STREAMS to 4 (commit 6286d2a).
It was taken from an empty ``build/dpin4`` through ``make place DESIGN=dpin4``
at 8 threads, with the flow of release 1.0 unchanged. The whole target took
33 s after synthesis.

Synthesis
---------

===================  ===============  ================  ==================
Figure               dpin (release)   dpin4             dpin4 against plan
===================  ===============  ================  ==================
Cells                48,873           55,205            57,000, -3.2%
Registers            17,924           20,441
Area (um2)           10,592.1         12,314.6
Macros               8                10
SLVT share           1.2%             1.7%
===================  ===============  ================  ==================

Cells and area count the macros, as synthesis reports them. The plan expected about 57,000 cells, the 55,719 of the first four-stream
synthesis (run 001) plus the growth of the RTL since. The count is 3.2% under
it, so within 10%, and the design was neither padded nor cut. The synthesis
netlist of ``dpin`` from the changed top file is byte-identical to the
release's (``cmp`` against run 015's ``dpin.v``).

Floorplan
---------

The floorplan derives the L from the netlist exactly as for ``dpin``
(``build/dpin4/floorplan/size.txt``)::

  standard cell area       9654.4 um2
  macro area               2715.3 um2  (10 macros)
  L area needed           23339.2 um2  = (9654.4 + 2715.3) / 0.53
  bounding box            226.476 x 141.480 um  (aspect 1.601)
  notch                x > 113.238, y > 70.740 um
  L core area             23438.8 um2
  start utilization         0.528  of the L core

This is the plan's estimate of about 227 x 142 um. The L has 24,031 um2 of
die (the box less the notch). Five columns (four streams and the SDP queue)
stand in the west arm, each stream pair from y = 139.05 down to 71.01 um,
0.27 um above the notch's south face. The four stream channels need 16.2 um
each and the SDP channel 6.5 um, 71.5 um against the 46.1 um that the arm
leaves, so each stream channel gets 10.5 um and the SDP channel 4.2 um, and
the rest of the queue logic spills south of the columns.

Scheduler loop over five queues
-------------------------------

Timed after detailed placement with scan flops and clock gates in place, at
SS with 5% derates and 30 ps of setup uncertainty, on ideal clocks:

====================================================  ==========
Core path                                             Slack (ps)
====================================================  ==========
``u_scheduler.avail[113]`` to ``avail[127]``          +71.5
``u_scheduler.avail[113]`` to ``deficit[7]``          +77.4
``u_scheduler.avail[32]`` to ``avail[47]``            +79.8
====================================================  ==========

The path into ``deficit[7]`` runs through the credit compare, the rotating
pick over five queues and the winner's cost, 28 cells in all. The loop has
more slack than ``dpin``'s over four queues at the same stage (+30 ps, run
009), so it was left as it is: the one-hot restructuring that the plan holds
in reserve was not needed. After the clock tree the flow reads the core clock
at +40.6 ps on the same registers, and sign-off's figure is in run 021.

Placement
---------

=========  =========  ===================================================
Clock      WNS (ps)   Worst endpoint
=========  =========  ===================================================
core_clk   +71.5      ``u_scheduler.avail[127]``
ls_clk     -29.7      ``u_regs.u_ls_counters.count[159]``
tp_clk     +193.3     ``u_lane_dist.u_lane0.out_data[48]``
hclk       +762.6     ``u_regs.phase_addr[0]``
=========  =========  ===================================================

The one ls miss is the SDP drop counter. Its increment is the sum of the four
packers' SDP drop counts in the same cycle, and it runs 71 um from the stream
1 packer in the west arm to the register block in the south arm, then through
the 32-bit increment. At 1.9% of the period it lies within the 5% that the
placement stage allows, and timing repair after the clock tree closes it
(+171 ps on ls_clk in the tree stage), so the RTL was not changed. Doing so
would have changed ``dpin`` too.

Design area after placement is 14,447 um2 (46% of the box), global placement
overflow 0.099, and the eight chains hold core 3 x 2,495, ls 3 x 3,586, tp
862 and hclk 1,307 flops. The placement picture showed even density over both
arms and no hot spot at the column feet.

What was not checked
--------------------

Sign-off was not run on this placement. The floorplan check, equivalence and
the early sign-off of ``dpin4`` run in CI from this commit on.

.. image:: 019-dpin4-placement.png
   :width: 600
