001 First synthesis
===================

The first synthesis of the full ``dpin`` top, RTL at commit 8be3dc5, from
``make synth`` with the flow constraints (slow corner, 1.0 GHz core clock,
5% derates and 3% setup uncertainty). A second run took the same RTL with
``NUM_STREAMS=3`` (``make synth NUM_STREAMS=3 BUILD=build/dpin/streams3``).

Results
-------

=====================  ==============  ==============
Figure                 NUM_STREAMS 4   NUM_STREAMS 3
=====================  ==============  ==============
Cells                  55,719          47,971
Registers              20,414          17,887
Area (um2)             12,292.6        10,473.2
Macros                 10              8
SLVT share             2.3%            1.4%
Estimated miss (ps)    45              88
=====================  ==============  ==============

Area includes the macros (2,660 um2 by the Liberty views, 2,715 um2 by the
LEF outlines). Flops take 5,943 um2 of the 9,577 um2 of standard cells, so
the block is register-bound: the lane FIFO, the packer rings and the
configuration copies hold most of them. There are 305 register clock gates.

The plan picks the stream count whose first synthesis comes nearest 48,000
cells. Three streams give 47,971 and four give 55,719, so by that rule the
count is 3. Runs 002 to 007 still lay out four streams and ten macros.
NUM_STREAMS was then set to 3 (RTL 5a5e51e), and run 008 lays out that
design with eight macros.

The synthesis estimate missed 1,000 ps by 45 ps. Its timing report, on ideal
clocks and before any repair, puts the worst core path at -216 ps, from
``u_lane_fifo.wr_free[5]`` to ``u_scheduler.avail[15]``, the scheduler's
credit loop. That path runs from the lane FIFO room count through the room compare, the
pick and the picked beat count into the 16-bit available-credit sum. Placement
(run 002) closes it with 43 ps to spare.

What was not checked
--------------------

The three-stream netlist was not placed.
