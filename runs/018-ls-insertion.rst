018 ls_clk insertion after the forwarded clock change
=====================================================

The ls_clk tree starts at the ``ls_clk_uhbr20`` and ``ls_clk_uhbr10`` ports
on the south edge (x = 9.1 and 10.5 um), passes the glitch-free clock mux
``u_ls_mux`` and the scan mux ``u_ls_scan_mux`` and reaches 8,681 sinks: 8,671
flops, the 8 register file write ports and 2 reset synchronizer flops. The own
clock check read its insertion at SS, nominal, as 366.4 ps on the run 012
layout and 401.5 ps on the run 013 and 015 layout, against 420 ps in the
specification (Clocks and modes, Uncertainty, insertion and skew). Run 013
left the rise unexplained.

The two routed layouts were compared read-only: the run 012 flow rebuilt from
commit 5795a3a, and the release layout of run 015. Each DEF was read with its
SPEF, the SS libraries alone and the high-mode constraints behind the tree,
with the derates taken off as the clock check does. The tree was walked from
the scan mux output to every sink, and the clock path to the latest sink was
reported with ``report_checks -format full_clock_expanded``. Wire lengths are
the routed lengths from the DEF.

Cause
-----

The tree below the scan mux is the same in both layouts. It has the same
sinks in the same box, the same buffer cells, the same 207 clock gates and the
same depth, and the spread of sink arrivals hardly changed (32.1 against
29.7 ps). The whole distribution moved up by 36 ps, so the change sits on the
path that every sink shares.

In run 015 the clock mux and the scan mux are placed at x = 100 to 104 um, at
the east end of the west arm's south edge, where run 012 had them at x = 22
to 26 um next to the ports. The clock now runs 90.8 um on M6 from the port
buffer to a second BUFx16f before it reaches the mux, which costs 23.6 ps up
to the clock gate of the mux. The root buffer then starts 54 um east of the
sink centroid, so the trunk to the second level grew from 47 to 67 um. Of
the 35.1 ps at the latest sink, 25.0 ps are spent before the scan mux output
and 13.5 ps in the root buffer and the two levels below it, and the leaf
stage and the packer's own clock gate give back 3.4 ps. The
trunks are on M6 and M7 in both layouts, so no layer change is involved. The
route from port through root to the sink centroid is 97 um in run 012, which
is the direct distance, and 204 um in run 015.

The placer moved the mux because nothing held it to the west any more. In
run 012 the mux output also drove the forwarded buffer ``u_ls_mux.u_fwd_buf``,
whose output net ran to ``dp_ls_clk`` on the west edge at y = 76 um, and the
scan mux select came straight from the ``scan_mode`` input buffer at x = 13
um. In run 015 the forwarded buffer hangs on the 8,681-pin tree net, which
placement does not weigh, and the buffering done in global placement gave the
ls scan mux the same ``scan_mode`` nets as the hclk, tp and core scan muxes at
x = 107 to 155 um. The synthesis netlist still gives each scan mux its own
select inverter. The ls mux cells already sit at x = 93 to 104 um in the
global placement of run 015.

To confirm the cause, the 18 cells of ``u_ls_mux`` and ``u_ls_scan_mux`` were
shifted along the south edge on a copy of the run 015 placement and
legalized, and the tree was rebuilt with the flow's own options. Nothing else
was changed. Timer figures on the tree stage's estimated parasitics (SS,
nominal, flops only):

=============================  ===========  ===========  =========
Scan mux at x                  Earliest     Latest       Spread
=============================  ===========  ===========  =========
110 um (run 015, legalized)    391.6 ps     416.8 ps     25.2 ps
52 um                          366.7 ps     394.6 ps     27.9 ps
30 um                          352.5 ps     380.7 ps     28.2 ps
=============================  ===========  ===========  =========

The move back to x = 30 um takes off 36.1 ps at the latest sink, which is the
size of the rise. A wider sweep over seven positions from x = 20 to 104 um,
read from the tree builder's own summary, gives between 374 and 415 ps at
the latest sink, lowest with the scan mux at x = 30 to 46 um. The core_clk tree, whose inputs these moves did not touch, moved by
up to 28 ps between those runs, so a single position can be off by that much.

Results
-------

Run 012 against run 015 on the routed layouts, SS, nominal. Positions are
cell centers in um.

============================================  =========================  =========================
Figure                                        Run 012                    Run 015
============================================  =========================  =========================
ls_clk insertion (own clock check)            366.4 ps                   401.5 ps
Earliest sink, mean, spread                   334.3, 351.3, 32.1 ps      371.8, 387.6, 29.7 ps
Standard deviation of sink arrivals           5.6 ps                     5.9 ps
Clock gate, OR, scan mux                      (26.0, 2.6) (25.5, 2.8)    (101.1, 2.6) (100.3, 1.5)
                                              (22.1, 2.3)                (104.3, 1.8)
Root buffer (BUFx16f_L)                       (23.5, 2.3)                (104.6, 2.0)
Second level buffer (BUFx16f_L)               (34.9, 39.3)               (73.8, 37.1)
Sink centroid                                 (50.7, 56.0)               (50.0, 54.2)
Sink box                                      x 1.9-199.3, y 1.2-130.0   x 1.9-199.2, y 1.2-130.0
Port to root buffer, Manhattan                16.7 um                    97.4 um
Root buffer to sink centroid, Manhattan       80.9 um                    106.8 um
Tree buffers below the scan mux               1,002                      1,016
BUFx12_L / BUFx16f_L                          894 / 108                  900 / 116
Sinks behind 5 / 6 / 7 buffers                64 / 8,287 / 330           134 / 8,323 / 224
Latest sink                                   packer ring row 4 word 2   packer ring row 6 word 1
                                              of stream 0, (2.1, 118.1)  of stream 0, (9.4, 95.4)
============================================  =========================  =========================

The path to the latest sink, stage by stage (cell delay + wire delay, routed
length of the stage's output net over all its branches, arrival at the next
stage):

======================================  ===============================  ===============================
Stage                                   Run 012                          Run 015
======================================  ===============================  ===============================
Port ``ls_clk_uhbr20``                  16.0 ps, 19.5 um M6/M7, 16.0     8.9 ps, 1.7 um, 8.9
Port buffer BUFx16f_L                   26.4 + 0.3, 3.3 um, 42.7         24.7 + 7.9, 90.8 um M6, 41.4
Second port buffer BUFx16f_L            none                             24.7 + 0.2, 2.0 um, 66.3
Mux clock gate, OR and scan mux         63.4, 106.1                      64.8, 131.1
Root buffer BUFx16f_L                   23.0 + 3.7, 47.3 um, 132.9       24.6 + 5.5, 67.1 um, 161.4
Second level BUFx16f_L                  26.3 + 5.3, 108.4 um, 164.4      28.7 + 8.1, 135.2 um, 198.2
Third level BUFx12_L                    37.5 + 8.4, 129.5 um, 210.4      42.6 + 8.2, 138.5 um, 248.9
Leaf BUFx12_L (17 and 14 loads)         49.8 + 8.1, 69.2 um, 268.4       47.5 + 5.1, 44.3 um, 301.5
Ring word clock gate and its two        98.0, 366.4                      100.0, 401.5
buffers
======================================  ===============================  ===============================

Run 012, from the timer's report::

     2    3.6   11.2   26.5   42.4 ^ clkbuf_0_ls_clk_uhbr20/Y (BUFx16f_ASAP7_75t_L)
                11.2    0.3   42.7 ^ u_ls_mux.u_gate_high.u_icg/CLK (ICGx1_ASAP7_75t_R)
     1    2.3   18.9   23.4  106.1 ^ u_ls_scan_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                17.1    1.0  366.4 ^ g_stream[0].u_packer.g_ring_row[4].g_ring_word[2].stored[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Run 015::

     1   12.6   18.5   24.7   33.6 ^ clkbuf_0_ls_clk_uhbr20/Y (BUFx16f_ASAP7_75t_L)
                30.4    7.9   41.4 ^ clkbuf_leaf_0_ls_clk_uhbr20/A (BUFx16f_ASAP7_75t_L)
     2    3.5   10.6   24.7   66.1 ^ clkbuf_leaf_0_ls_clk_uhbr20/Y (BUFx16f_ASAP7_75t_L)
     1    2.4   23.7   23.3  131.1 ^ u_ls_scan_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                15.1    0.9  401.5 ^ g_stream[0].u_packer.g_ring_row[6].g_ring_word[1].stored[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Fix
---

The ls clock mux and scan mux cells should be placed before global placement
on the south edge between the ls clock ports and the x of the sink centroid
(x = 20 to 50 um in this outline), with a firm status so that the placer
keeps them there. No flow file was changed in this run, so the release
layout keeps its 401.5 ps. The four-stream cell takes the fix up after
global placement instead, where the cells are moved and legalized (run 020).

The pictures of runs 012 and 015 show those layouts. The first was drawn
from run 012's own build, not from the rebuild of its flow read here:

.. image:: 012-lvt-clock-tree.png
   :width: 400

.. image:: 015-closure.png
   :width: 400

Not checked
-----------

- Which of the two netlist changes pulled the mux east, the forwarded buffer
  behind the scan mux or the shared ``scan_mode`` nets, was not separated.
- The moved positions were taken to the tree stage only. Timing repair,
  routing, the own checks and sign-off were not run on them, so their routed
  insertion and their effect on setup and hold are not known. The routed
  figure of the unmoved layout is 15 ps below its tree-stage estimate.
- The low-rate source (``ls_clk_uhbr10``) and the TT and FF corners were not
  compared stage by stage. The figures of the moved positions leave out the
  8 register file write ports.
