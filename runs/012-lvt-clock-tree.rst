012 LVT clock tree
==================

Run 011 passed the whole sign-off, but the own clock check read ls_clk
insertion at 424.3 ps (high) and 422.8 ps (low) at SS against the 420 ps
target through a mux. The latest ls sink is a packer ring word in the north
of the west arm, the farthest point from the ls source pins on the south
edge, and every tree buffer was RVT.

Fix
---

``flow/settings.tcl`` now builds the clock trees from LVT buffers
(``BUFx12_ASAP7_75t_L``, root ``BUFx16f_ASAP7_75t_L``), commit f2e2c39. Nothing
else changed. The layout was built from empty with ``make BUILD=build/lvt
THREADS=6 gds`` (1 min 58 s), checked with ``make own-checks`` and signed off
with the whole run (``signoff run -j 8 --record``, 1,954 s) on a copy of the
configuration that points at that build folder. ``runs/signoff.csv`` holds
that run's figures.

Results
-------

::

  PASS  slack        63 of 63 items passed, 699 s
  PASS  ir           2 of 2 items passed, 1921 s
  PASS  mutants      2 of 2 items passed, 1954 s
  SIGNOFF PASS dpin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ================  ================
Figure                                 Run 011           This run
=====================================  ================  ================
ls_clk insertion at SS, high / low     424.3 / 422.8 ps  366.4 / 366.2 ps
core_clk insertion at SS               331.8 ps          296.8 ps
tp_clk / hclk insertion at SS          305.0 / 232.5 ps  269.5 / 189.2 ps
Worst skew, functional domains, SS     35.0 ps           35.1 ps
Setup slack, worst (SS)                +49.0 ps          +42.7 ps
Hold slack, worst (FF)                 +7.5 ps           +7.0 ps
Static drop VDD / VSS                  1.69% / 1.13%     1.67% / 1.13%
Power (workload)                       76.9 mW           77.2 mW
Placed logic cells, SLVT share         57,759, 2.8%      57,704, 2.6%
=====================================  ================  ================

Insertion is judged on the corner's own delays; with the 5% derate ls_clk
reads 384.8 ps, inside the target too. The scan shift simulation (8 chains),
the four-state reset simulation and the clock mux pulse simulation (shortest
pulse 0.801 ns) passed on this layout as well.

Not checked
-----------

The hand-off views were checked on the run 011 layout and not written again
for this one. The picture ``012-lvt-clock-tree.png`` is drawn from this
layout by ``scripts/layout_image.tcl``.
