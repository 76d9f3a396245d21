011 First full sign-off
=======================

Run 010 brought the static drop under its limit, and the structure check
now lists HRESP and the AHB inputs that no register reads. This run takes
commit bad168b through ``make gds`` into ``build/dpin`` (1 min 28 s at 8
threads from the power grid stage on) and runs the whole sign-off command on
it (``signoff run signoff/dpin.toml -j 8 --record``, 2,119 s), then the own
checks (``make own-checks``).

An earlier whole run on the layout of run 009 had failed three checks:
structure (the unlisted constant and unread ports), ir (2.88% on VDD at the
SDP macros, the cause of run 010) and record (no ``runs/signoff.csv`` yet).

Sign-off
--------

Every check passed::

  PASS  slack        63 of 63 items passed, 567 s
  PASS  ir           2 of 2 items passed, 1452 s
  PASS  drc          3 of 3 items passed, 1624 s
  PASS  gatesim      24 of 24 items passed, 1708 s
  PASS  mutants      2 of 2 items passed, 1932 s
  SIGNOFF PASS dpin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==============  ==============
Figure                            Layout of 009   This run
================================  ==============  ==============
Setup slack, worst (high, SS)     +49.9 ps        +49.0 ps
Hold slack, worst (FF)            +8.5 ps         +7.5 ps
Static drop VDD / VSS             2.88% / 2.62%   1.69% / 1.13%
Router faults, DRC markers        0 / 0           0 / 0
Power (workload)                  76.9 mW         76.9 mW
Lines / branches covered          99.2% / 98.6%   99.2% / 98.6%
Mutants caught (all / control)    90% / 75%       90% / 75%
================================  ==============  ==============

Own checks
----------

The scan shift simulation, the four-state reset simulation and the clock mux
pulse simulation passed. The clock check did not::

  high   SS  ls_clk  ls_clk_uhbr20  8681  8  32.7  80  424.3  420  34.3  445.5  miss insertion
  low    SS  ls_clk  ls_clk_uhbr10  8681  8  32.7  80  422.8  420  34.3  443.9  miss insertion

The ls tree's latest sink is a packer ring word in the north of the west arm,
the farthest point from the ls source pins on the south edge, and the tree is
built from RVT buffers. Skew and every other domain met their targets. Run
012 builds the tree from LVT buffers.

Layout picture
--------------

``011-full-signoff.png`` is the routed layout drawn by
``scripts/layout_image.tcl`` with the signal layers shown (``make
route-image``).
