Run 028: first ECO layouts of release 1.3
=========================================

Release 1.3 changes PACKET_GAP to the largest gap of the snapshot interval
as a metal-only ECO on the spare cells of both release 1.2 layouts
(specification, section Release 1.3). This run made the first ECO layouts
with ``make eco-layout`` at 8 threads, on the 1.2 layouts that ``make``
rebuilt in the working tree (route DEF SHA-256 ``5a440138...`` and
``d8a261df...``, checked by the stage), and timed and proved them with
``signoff run signoff/NAME_eco.toml --only
frozen,equiv,rtl,structure,constrained,clocks,slack``. It ran on the
15-core, 47 GB machine of run 027, with the two cells side by side.

Mapping
-------

The cone (``eco/packet_gap_select.sv``) synthesizes to 27 gates on the
spare masters: 12 inverters, 6 NOR2, 1 NAND2, 4 AOI22 and 4 OAI22. Nine of
the inverters sit on inputs (the gap register bits and the capture), and
their loads tap nets that already carry the complement, so each cell uses
19 or 18 spare gates. In ``dpin`` the register's bit 1 has no complement
net on M4 and below, so its inverter stays.

========  ====  ====  =====  ====  =====  =====  ========================================
Cell      INV   NAND  NOR2   AOI   OAI22  Total  Clusters (cells used)
========  ====  ====  =====  ====  =====  =====  ========================================
dpin      4     1     6      4     4      19     spare_016 (7), 045 (6), 044 (4), 038 (2)
dpin4     3     1     6      4     4      18     spare_018 (7), 017 (5), 007 (3), 054 (3)
========  ====  ====  =====  ====  =====  =====  ========================================

The AND3 that formed the 1.2 load select takes the new ``take`` on its
first-beat and ``gap_armed`` inputs, and the eight AO32 muxes of the
register take ``hold``. No logic is left without a load. ``gap_armed`` keeps
its chain and its own D logic, and no function reads it any more.

The pictures ``028-dpin-eco-floorplan.png`` and
``028-dpin4-eco-floorplan.png`` (``make eco-image``, drawn by
``scripts/floorplan_image.py`` from each ECO route DEF) mark the used spares
in red among the clusters.

Nets edited and masks changed (``scripts/eco_masks.py`` against the 1.2 route
DEF):

========  =============  ========  ======================================
Cell      Existing nets  New nets  Masks changed
========  =============  ========  ======================================
dpin      25             19        M1 V1 M2 V2 M3 V3 M4
dpin4     25             18        M1 V1 M2 V2 M3 V3 M4
========  =============  ========  ======================================

Of the existing nets, 18 in ``dpin`` gain taps (gap count, gap register,
capture and reset) and 7 lose pins (the four clusters' tie nets, first
beat, ``gap_armed`` and the old hold select).

Attempts at the mask target
---------------------------

The target is M5 and above and V4 and above unchanged. Each attempt below
was a different change to the routing of the new branches, made on what
the one before showed.

1. Connections inside the incremental global route, guides on M2 to M4.
   The router keeps a net's wiring and joins a new pin to it, but it joined
   ``dpin``'s gap register bit 0 to that net's M5 wiring through a new V4
   via, and took parts of other tapped nets' M5 wiring off::

     _025956_: removed M5 ( 158940 28236 ) ( * 38268 )
               added   M4 ( 158940 34236 ) VIA45

   With ``detailed_route -top_routing_layer M4`` the router instead routed
   again the 9,155 nets that have wire above M4. Rejected.
2. Per-net layers on M2 to M4 for the changed nets (the router's own
   setting, ``hook_eco_net_layers``), with every new pin connected ahead of
   the incremental session. The new wiring stayed on M4 and below, but the
   three tapped nets whose 1.2 wiring used M5 (gap register bit 1, a
   capture net and a reset net of 115 elements) were routed down onto M2 to
   M4, which removed their M5 and V4 shapes. Fix: a tap goes only on a net
   whose 1.2 wiring lies on M4 and below, and an input inverter stays where
   no such complement net exists.
3. With that rule ``dpin`` passed ``frozen``, but ``dpin4``'s first layout
   failed five layer items through a neighbour::

     FAIL  frozen       10 of 15 items passed, 152 s
           fail layer/M5: 1 changes: net5806 (VIA56 new at 176.844 33.04)
           fail layer/V6: 1 changes: net5806 (VIA67 gone from 174.992 33.04)

   The router had moved ``net5806`` to make way for a new branch. Fix: each
   neighbour that moved is put back as it was and held as special wiring,
   and the branches are routed again from the cut nets. ``dpin4`` needed
   three rounds (4, then 2, then 0 neighbours moved: ``_028813_``,
   ``_029995_``, a core clock leaf net and ``net5806``, then ``_028801_``
   and ``_030011_``), ``dpin`` none. The ECO's own report then finds no
   wire of an unchanged net changed on any layer.

Sign-off of the first layouts
-----------------------------

Both layouts as the last attempt left them, each in its own output folder
(``build/signoff/NAME_eco.first2``), 41 and 47 minutes side by side at 6
threads each, most of it in ``clocks`` and ``constrained``, with other runs
on the same cores.

::

  dpin_eco:  PASS  structure    7 of 7 items passed, 53 s
             PASS  frozen       15 of 15 items passed, 168 s
             PASS  equiv        6 of 6 items passed, 384 s
             PASS  rtl          6 of 6 items passed, 452 s
             PASS  slack        63 of 63 items passed, 564 s
             PASS  clocks       27 of 27 items passed, 2437 s
             PASS  constrained  26 of 26 items passed, 2437 s
  figures: period_ns=1 setup_slack_ns=0.033232 hold_slack_ns=0.00932
  dpin4_eco: PASS  structure    7 of 7 items passed, 58 s
             PASS  frozen       15 of 15 items passed, 211 s
             PASS  equiv        6 of 6 items passed, 384 s
             PASS  rtl          6 of 6 items passed, 526 s
             PASS  slack        63 of 63 items passed, 668 s
             PASS  clocks       27 of 27 items passed, 2803 s
             PASS  constrained  26 of 26 items passed, 2803 s
  figures: period_ns=1 setup_slack_ns=0.049991 hold_slack_ns=0.009837

``frozen`` gives 0 cells added, removed, resized or moved and 44 (``dpin``)
and 43 (``dpin4``) nets routed again, the edited nets above. ``equiv``
proves each layout against the synthesis of the patched RTL, and ``rtl``
against the patched RTL. ``gap_armed``, which the patched RTL lacks, has no
partner and reads into nothing that is compared.

The new paths run from the gap register and the gap count through the
comparator (up to ten spare gates over four clusters) to the register's
muxes. In ``dpin`` the flow's own timing puts the worst of them at 137 ps
of slack at SS, so each cell's worst core path stays the scheduler loop.
``make eco-slack`` times both layouts on sign-off's extraction, per clock
group, mode and corner, against release 1.2 (``scripts/clock_slack.py``).
No clock moves by more than 0.3 ps in either cell:

======  ======  =========  ===================  ===================
Mode    Corner  Clock      dpin: 1.2 / 1.3 ps   dpin4: 1.2 / 1.3 ps
======  ======  =========  ===================  ===================
high    SS      core_clk   +33.2 / +33.2        +50.0 / +50.0
high    SS      ls_clk     +167.4 / +167.4      +181.7 / +181.7
high    SS      tp_clk     +261.0 / +261.0      +207.7 / +207.7
high    SS      hclk       +736.0 / +736.1      +720.3 / +720.2
high    FF      (hold)     +9.4 / +9.3 (hclk)   +9.8 / +9.8 (core)
low     SS      core_clk   +33.2 / +33.2        +50.0 / +50.0
low     FF      (hold)     +9.4 / +9.3 (hclk)   +9.8 / +9.8 (core)
shift   SS      scan_clk   +5271.3 / +5271.3    +5350.0 / +5349.9
shift   FF      (hold)     +10.7 / +10.7        +9.8 / +9.8
======  ======  =========  ===================  ===================

Setup is at SS and hold at FF, the worst hold of any clock group in the
mode. The 1.2 figures are those of run 027's sign-off extraction, and equal
its recorded ones.

What was not run here: the bench, coverage, mutants, power, IR drop, DRC
and LVS of the ECO layouts, which the full runs take (run 029).
