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
ls_clk     -29.2      ``u_regs.u_ls_counters.count[159]``
tp_clk     +192.7     ``u_lane_dist.u_lane0.out_data[48]``
hclk       +762.6     ``u_regs.phase_addr[0]``
=========  =========  ===================================================

The one ls miss is the SDP drop counter. Its increment is the sum of the four
packers' SDP drop counts in the same cycle, and it runs 71 um from the stream
1 packer in the west arm to the register block in the south arm, then through
the 32-bit increment. At 1.8% of the period it lies within the 5% that the
placement stage allows, and timing repair after the clock tree closes it
(+171 ps on ls_clk in the tree stage), so the RTL was not changed. Doing so
would have changed ``dpin`` too.

Design area after placement is 14,447 um2 (46% of the box), global placement
overflow 0.099, and the eight chains hold core 2 x 2,495 and 2,494, ls
3 x 3,586, tp 862 and hclk 1,307 flops. The placement picture shows even
density over both arms and no hot spot at the column feet, and the floorplan
picture shows each queue's logic spilling from its channel into the south
arm below the columns.

The pictures and the early sign-off below are of the placement after the
clock plan of run 020 (commit cb94fc5), which differs from this one only in
the 13 cells of the ls clock root: ls then reads -29.7 ps and tp +193.3 ps.

Early sign-off
--------------

The early sign-off run on the placed DEF (``make early DESIGN=dpin4``, which
CI runs) holds the constraints and taps to the limits in every mode and
corner with ideal clocks::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 14 s
  PASS  exceptions   3 of 3 items passed, 658 s
  PASS  sdc          35 of 35 items passed, 658 s
  PASS  constrained  26 of 26 items passed, 658 s
  SIGNOFF PARTIAL dpin4 (not signed off): 5 passed; not run: design, bench, ...

The floorplan check (``make fpcheck DESIGN=dpin4``) passed: 0.528 of the L
core, the notch clear on rows, cells, supply wires and blockages, 395 pins on
their sides, ten macros in five columns with their orientations and halos,
and the eight chains.

What was not checked
--------------------

Sign-off's slack, clock and layout checks need a routed layout and were not
run on this placement, and there is no clock tree to hold to the clock
targets yet. Run 020 builds and measures the trees, and run 021 signs the
cell off. The equivalence of the stitched netlist runs in CI.

.. image:: 019-dpin4-placement.png
   :width: 600

.. image:: 019-dpin4-floorplan.png
   :width: 600
