005 Clock tree and first routes
===============================

The placement of run 002 taken on through ``make route`` (clock tree, global
and detailed routing) and then timed by ``signoff run signoff/dpin.toml
--only slack``. Three clock tree variants were tried, one change at a time.

Clock tree
----------

===============================================  ========  ======  ======  ======  ===========  ============
Tree (flow commit)                               core_clk  ls_clk  tp_clk  hclk    Hold (ps)    Hold buffers
===============================================  ========  ======  ======  ======  ===========  ============
macro pins moved to flop leaves (80d03c8)        +27       +137    +163    +647    +13 (SS)     1,493
macros left on the tree (e1d6c9e)                +92       +217    +230    +678    +10 (SS)     923
same, skew limit 80 ps, fast corner (4b4bebb)    +44       +218    +239    +704    +6 (SS, FF)  7,808
===============================================  ========  ======  ======  ======  ===========  ============

Setup in ps after the tree, by the flow's reports (slow corner, propagated
clocks, estimated wires). The first tree took each macro's clock pin off before
the tree was built and hung it on the leaf of the nearest flop of its clock.
The nearest direct sinks of the core clock were the packetizer's corner flops,
so all five top macros of a row landed on one leaf 60 um away, and their read
clock arrived at 564 ps against 325 ps at their read registers. The router's
own tree gives each macro pin a leaf of its own, which arrived at 394 ps
against 325 ps, so the pins stay on the tree.

Hold was repaired at the slow corner alone in the first two trees, and
sign-off then failed it at the fast corner (run 003: -62 ps at FF, 903
endpoints into the macro write data). From the tree on, the flow now loads
the fast corner beside the slow one, and hold repair added 7,808 buffers
after the tree and 1,132 more after global routing. Most are on the scan
shift paths (flop to flop SI on short wires) and on the macro write data.

Sign-off timing
---------------

On the layout of the third tree, routed, sign-off's slack check passed all
63 items in the three modes::

  PASS  slack        63 of 63 items passed, 323 s
  figures: period_ns=1 setup_slack_ns=0.098918 hold_slack_ns=0.004743

==========  ==================  ============================================
Clock       Setup, high SS      Worst path
==========  ==================  ============================================
core_clk    +99                 u_scheduler.total[112] to u_scheduler.avail[127]
ls_clk      +227                u_ingress.word_kind[0] to a packer word clock gate enable
tp_clk      +269                u_lane_fifo.u_write_gray_sync to u_lane_dist.u_lane0.out_data[55]
hclk        +743                ahb_hsel to u_regs.phase_addr[2]
==========  ==================  ============================================

The worst hold at FF is +4.7 ps (shift mode, into the SDP macro's write
data). After routing there are 71,331 logic cells (2.7% SLVT) and 9,011 hold
buffers.

Routing faults
--------------

Detailed routing leaves 2,847 faults and stops, so the route stage fails at
its own extraction, which refuses a layout with shorts, and writes no timing
of its own. Every fault
lies on the west edge of a 128x64 macro, 700 on each stream column: M4 metal
spacing (1,401), shorts with the macro's obstruction and rails (687) and M4
end-of-line keep-outs (606). The two 64x64 macros of the SDP column, with the
same pins, route clean.

The two abstracts differ in their M4 supply rails. In ``fakeregfile_128x64``
they start 24 nm from the 24 nm pins and come every 0.768 um, so every third
pin track ends next to a rail's corner. In ``fakeregfile_64x64`` they start at
96 nm and come every 1.536 um. Two changes were tried and left the count
unchanged:

- macro edges on a 0.432 um grid, so that each pin lies under an M5 track
  (kept, since it costs nothing);
- low-density strips west of the halos (dropped, and the DEF reader refuses a
  blockage that is both soft and partial).

Vias kept inside the pins on M4 (``-via_in_pin_bottom_layer M4``) also left
2,799 faults. This is open. The likely cures are a run-time copy of the
128x64 abstract with its rails set back as in the 64x64 one, which the
sign-off configuration would then have to name, or pin access from M5 alone.

What was not checked
--------------------

Sign-off's extraction ran on a layout with these shorts, so the timing
figures above are not those of a clean route. Clock skew, latency, DRC, LVS,
the power grid and IR drop were not run. The ECO script has run only on a trial
layout, not on this design.
