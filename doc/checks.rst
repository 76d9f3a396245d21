===========================
Vryheid-DPIN own checks
===========================

The routed ``dpin`` layout has eight scan chains, four clock domains behind
two glitch-free muxes and four scan muxes, and a reset port for each domain.
Sign-off times the layout and runs the testbench, but it does not shift the
chains, start the RTL from unknown values, measure the clock trees against our
per-domain targets or hold the forwarded clocks to their port registers. Four
checks of our own cover these, and a fifth the spare cells. Each one reads
what the flow has built and never rebuilds it, writes under ``build/checks``
and fails when it can't read its inputs. Each has a bad-input target that must
fail.

The figures below are from the routed layout of run 009 (the one-cycle
scheduler loop) with its SPEF and chain list, except where a later run is
named.

Scan shift
==========

``scripts/scan_shift.py`` writes a testbench for the routed netlist
(``eco.v``, written with ``eco.def`` by the last stage of the layout) from the chain
list of the stitch step (``place/chains.txt``). The simulator runs it from X
with the PDK's cell models where they lie. The PDK models only its RVT cells,
so the script also writes a module for each LVT and SLVT cell used, holding
its RVT twin. The macros run on the models in ``tb/macros``.

The bench holds ``scan_mode`` and ``scan_en`` at 1, the resets released and
the functional clocks low, and clocks ``scan_clk`` at 10 ns. Each
``scan_in[k]`` gets a 12-bit marker with the chain number, then 0011 repeated,
for the longest chain plus 64 cycles. The check then requires, for every
chain:

- ``scan_out[k]`` stays unknown until exactly the edge that equals the chain
  length,
- from that edge on, ``scan_out[k]`` equals the input delayed by the chain
  length and inverted when the length is odd, since the ASAP7 scan flop has
  only QN,
- after the last edge every flop holds the bit that its place in the chain
  list gives, so a chain that shifts right with its flops in another order
  also fails,
- a structural trace from ``scan_out[k]`` back to ``scan_in[k]`` through
  buffers and inverters meets the listed flops in the listed order.

The hold buffers on the chains include inverter pairs. The trace counts them,
and every chain has an even number, so the polarity follows the length
alone.

Results (simulator seed 1, 2,955 shift cycles):

=====  ======  ======  ======  ===========  =========  ============
Chain  Domain  Flops   Parity  First known  Inverters  Wrong bits
=====  ======  ======  ======  ===========  =========  ============
0      core    2,393   odd     2,393        60         0
1      core    2,393   odd     2,393        20         0
2      core    2,392   even    2,392        48         0
3      ls      2,891   odd     2,891        10         0
4      ls      2,891   odd     2,891        42         0
5      ls      2,889   odd     2,889        16         0
6      tp      862     even    862          34         0
7      hclk    1,183   odd     1,183        0          0
=====  ======  ======  ======  ===========  =========  ============

The chains hold 17,894 flops, every scan flop of the netlist. Wrong bits
counts both the ``scan_out`` stream and the flop states at the end.

Bad input
---------

``tests/cases/scan_si_bypass/make_case.py`` copies the netlist into the build
folder and reconnects the SI pin of flop 1,447 of chain 3 to the net that
feeds flop 1,446, so the chain skips one flop. ``make scan-sim-bad`` passes
only when the check fails on chain 3. It does: the first known bit comes
after edge 2,890, 34 of the 64 tail bits are wrong, 723 flops hold another
place's bit, and the trace leaves the list at flop 1,446.

Reset X simulation
==================

``tests/reset_x/tb_reset_x.sv`` runs the RTL in four states from X, with the
PDK's models for the cells that the wrappers instantiate.
``scripts/reset_xcheck.py`` writes its file list from the design's file list
and judges the log. Every source clock runs from time 0 at a random phase, so
both mux sources run during power-on. The sequence is:

#. all four resets low together for 60 ns (power-on), then released,
#. an AHB read of ID, then a write of CTRL that selects both high rates,
#. ``core_rst_n``, ``ls_rst_n``, ``tp_rst_n`` and ``hresetn`` alone, each low
   for 30 ns and followed by an ID read 100 ns after release,
#. a second power-on at the high rates, which turns both muxes back to low,
   and a last ID read.

The inputs are held known throughout:

=========================================  =====================================
Inputs                                     Held at
=========================================  =====================================
``scan_mode``, ``scan_en``, ``scan_in``    0
``dp_lane*`` (data, ctrl, valid)           0
``tl_lane0_ready``, ``tl_lane1_ready``     0
``tl_credit_*``                            0
``ahb_hready``                             ``ahb_hreadyout``, as with one slave
AHB master signals                         idle (0) outside the transfers above
=========================================  =====================================

From 40 ns into the first power-on reset to the end of the run, the
control outputs (``tl_lane0_valid``, ``tl_lane1_valid``, ``ahb_hreadyout``,
``ahb_hresp``, ``ahb_irq``, ``dp_ls_clk``, ``tl_tp_clk``, ``scan_out``) are
sampled every 25 ps, 12 ps off the clock edges, and any X or Z fails the
run. Lane data may be unknown only while its valid is low, and every ID read
must return the ID value. To show that the run starts from X, the register
outputs ``tl_lane0_valid``, ``tl_lane1_valid``, ``ahb_hreadyout`` and
``ahb_irq`` must be unknown before the first clock edge.

With seed 1 the run took 38,832 samples and 8 AHB transfers, and no control
output was unknown. Seeds 2 to 5 gave the same result outside ``make``, and
no run record keeps them. Note that the RTL ties ``scan_out`` to 0 until the
chains are stitched, so at RTL this output can't be unknown, and the scan
shift simulation covers it on the netlist.

Bad input
---------

``tests/cases/reset_x_lane_valid/dpin_lane_buffer.patch`` removes the reset
of ``out_valid`` in ``dpin_lane_buffer``. ``make reset-xcheck-bad`` applies it
to a copy in the build folder, runs the same bench on it and passes only
when the check fails on ``tl_lane0_valid``. Both lane valids are unknown from
the first sample at 40.012 ns to the end of the run.

Clock mux pulses
================

``tests/clock_mux/run.sh`` switches both muxes each way over five seeds and
fails on an output pulse under 720 ps. ``make clock-mux-sim`` runs it with the
project's simulator command. The shortest pulse was 0.800 ns here and
0.801 ns in run 012. The script also runs a copy with a plain AND gate in
place of the ICG and requires a pulse error there, and
``make clock-mux-sim-bad`` runs that copy once more on its own and requires
it to fail with a pulse error.

Clock skew and insertion
========================

``scripts/clock_check.tcl`` reads the routed DEF, one corner of the PDK
libraries (SS, FF or TT, with the macros' typical view), the mode's
constraints and the last layout stage's SPEF in one openroad session, with
propagated clocks. ``scripts/clock_check.py`` runs one session for each
corner and mode (high, low and shift, nine sessions, three at a time on one
thread each), prints the table and fails on a miss.

A domain's sinks are the clock pins of its edge-triggered registers and the
macro clock pins that its clock reaches. The mux select flops and the
per-source reset synchronizers are clocked by the sources and belong to no
domain. For each domain the check reads the latest rising arrival at every sink:

- skew is the latest arrival less the earliest one, against 80 ps,
- insertion is the latest arrival from the source port, against 350 ps from
  ``core_clk`` and ``hclk`` and 420 ps from each ls and tp source through
  both muxes, since a generated clock's arrival includes the mux path,
- in shift the domain is ``scan_clk`` over all registers. The specification
  gives it the skew target and no insertion target.

The targets are judged on the corner's own cell and wire delays, without the
5% analysis derates of the constraints, because they describe the tree as
built. The arrivals with the derates are read in the same session and
printed beside them. The check also fails on a sink without an arrival, on a
missing clock, and on any driver with loads that the SPEF does not annotate.
The layout's SPEF leaves 54 drivers unannotated, all unused full adder
outputs (CON) with no net.

Note that in shift the timer takes the ICG's unconditional clock arc as
disabled by the constant 1 on SE, which leaves 11,787 of the 17,924 shift
sinks with no rising arrival. The session takes the case analysis off
``scan_en`` in shift, because clock paths do not depend on it.

Results in ps on the layout of run 015, the release 1.0 layout of ``dpin``
(route DEF SHA-256 ``f53a28a2...``), from the run's ``make signoff``:

=====  ======  ========  =======  =====  =========  ==============  =================
Mode   Corner  Domain    Sinks    Skew   Insertion  Skew, derated   Insertion, derated
=====  ======  ========  =======  =====  =========  ==============  =================
high   SS      core_clk  7,188    42.9   321.8      45.1            337.8
high   SS      hclk      1,191    5.4    188.6      5.6             198.1
high   SS      ls_clk    8,681    29.7   401.5      31.2            421.6
high   SS      tp_clk    864      11.7   243.2      12.3            255.4
high   FF      core_clk  7,188    24.2   191.5      25.4            201.1
high   FF      hclk      1,191    4.1    111.7      4.3             117.3
high   FF      ls_clk    8,681    18.4   238.0      19.3            249.9
high   FF      tp_clk    864      10.6   141.8      11.1            148.9
high   TT      core_clk  7,188    30.0   237.8      31.5            249.7
high   TT      hclk      1,191    3.9    139.5      4.1             146.4
high   TT      ls_clk    8,681    20.4   296.6      21.4            311.5
high   TT      tp_clk    864      11.0   177.9      11.5            186.8
low    SS      core_clk  7,188    42.9   321.8      45.1            337.8
low    SS      hclk      1,191    5.4    188.6      5.6             198.1
low    SS      ls_clk    8,681    29.7   399.8      31.2            419.8
low    SS      tp_clk    864      11.7   242.8      12.3            255.0
low    FF      core_clk  7,188    24.2   191.5      25.4            201.1
low    FF      hclk      1,191    4.1    111.7      4.3             117.3
low    FF      ls_clk    8,681    18.4   237.8      19.3            249.7
low    FF      tp_clk    864      10.6   141.8      11.1            148.9
low    TT      core_clk  7,188    30.0   237.8      31.5            249.7
low    TT      hclk      1,191    3.9    139.5      4.1             146.4
low    TT      ls_clk    8,681    20.4   295.9      21.4            310.7
low    TT      tp_clk    864      11.0   177.8      11.5            186.7
shift  SS      scan_clk  17,924   42.9   385.5      45.1            404.8
shift  FF      scan_clk  17,924   25.7   232.5      27.0            244.1
shift  TT      scan_clk  17,924   30.0   287.1      31.5            301.4
=====  ======  ========  =======  =====  =========  ==============  =================

Every target is met on this layout. The ls tree at SS has 18.5 ps to spare in
high (401.5 ps) and 20.2 ps in low, and 421.6 ps with the derates. The core
and ls domains each hold their eight macro clock pins (rclk and wclk). The
hclk domain holds 1,191 sinks: its chain of 1,183, its reset synchronizer and
the three power-on synchronizers of the registers (``u_regs.u_*_por_sync``),
which are off the chains.

The ls insertion moved between layouts. It was 424.3 ps in high on the layout
of run 011, a miss, and LVT clock buffers took it to 366.4 ps in run 012. It
rose to 401.5 ps in run 013, because the placer moved the ls clock mux 90 um
east of its ports (run 018).

Results in ps on the layout of run 021, ``dpin4`` (route DEF SHA-256
``fb31ae27...``), from the run's ``make signoff``:

=====  ======  ========  =======  =====  =========  ==============  =================
Mode   Corner  Domain    Sinks    Skew   Insertion  Skew, derated   Insertion, derated
=====  ======  ========  =======  =====  =========  ==============  =================
high   SS      core_clk  7,496    23.4   311.4      24.6            326.9
high   SS      hclk      1,315    5.5    202.7      5.8             212.8
high   SS      ls_clk    10,770   56.4   365.2      59.2            383.5
high   SS      tp_clk    864      10.6   249.4      11.1            261.9
high   FF      core_clk  7,496    19.3   193.9      20.2            203.6
high   FF      hclk      1,315    4.4    123.9      4.7             130.1
high   FF      ls_clk    10,770   30.6   206.3      32.1            216.7
high   FF      tp_clk    864      9.6    149.3      10.0            156.7
high   TT      core_clk  7,496    20.1   234.9      21.1            246.7
high   TT      hclk      1,315    4.0    152.1      4.2             159.7
high   TT      ls_clk    10,770   37.9   261.2      39.8            274.3
high   TT      tp_clk    864      10.0   185.1      10.5            194.3
low    SS      core_clk  7,496    23.4   311.4      24.6            326.9
low    SS      hclk      1,315    5.5    202.7      5.8             212.8
low    SS      ls_clk    10,770   56.4   365.1      59.2            383.3
low    SS      tp_clk    864      10.6   247.4      11.1            259.8
low    FF      core_clk  7,496    19.3   193.9      20.2            203.6
low    FF      hclk      1,315    4.4    123.9      4.7             130.1
low    FF      ls_clk    10,770   30.6   206.5      32.1            216.9
low    FF      tp_clk    864      9.6    148.6      10.0            156.0
low    TT      core_clk  7,496    20.1   234.9      21.1            246.7
low    TT      hclk      1,315    4.0    152.1      4.2             159.7
low    TT      ls_clk    10,770   37.9   261.2      39.8            274.3
low    TT      tp_clk    864      10.0   183.9      10.5            193.1
shift  SS      scan_clk  20,445   58.8   380.4      61.7            399.4
shift  FF      scan_clk  20,445   48.5   239.1      50.9            251.1
shift  TT      scan_clk  20,445   50.8   288.7      53.3            303.2
=====  ======  ========  =======  =====  =========  ==============  =================

Every target is met on this layout, with the clock plan of run 020. The ls
tree at SS has 54.8 ps to spare in high (365.2 ps) and 383.5 ps with the
derates. The core and ls domains each hold their ten macro clock pins, and
the hclk domain 1,315 sinks.

Forwarded clocks
----------------

In high and low each session also reads the arrival of ``dp_ls_clk`` and
``tl_tp_clk`` at their pins and the mean arrival of their port registers,
which it finds from the timed paths of the interface's ports as the flow
stage does. The pin less the mean is printed at nominal delay and with the
derates, and the check fails when it lies outside 30 ps, the window that
sign-off holds the port registers to. The figures of run 013 are given in the
interface specification, section Forwarded clocks.

Bad input
---------

``make clock-check-bad`` does three things, and each must fail:

- it judges the figures above against a skew target of 1 ps
  (``--skew-ps 1``), which fails on all 27 rows,
- ``tests/cases/clock_wrong_spef/make_case.py`` copies the SPEF and renames
  its 1,439 clock tree nets (``clknet_*``) in the name map, as another
  layout's extraction would name them, and one session (high, TT) on that
  copy must fail on loaded drivers without parasitics,
- ``tests/cases/forward_untapped/make_case.py`` moves the input of the
  ``dp_ls_clk`` buffer back to the ls scan mux output, ahead of the tree, in
  copies of the DEF and SPEF, and one session (high, SS) on that copy must
  fail on the forwarded clock. In run 013 it read -213.1 ps from the mean of
  the 136 port registers.

Spare cells
===========

``scripts/spare_report.py`` reads the routed DEF, the spare stage's region
file (``place/spares.txt``: the notch, the pin strips, the control areas and
each cluster with its grid point) and the chain list. It fails when a listed
cluster is incomplete or missing, a spare cell is not fixed or not where its
cluster stands, a spare input has no driven net, or a spare flop's clock does
not trace back through the tree to its domain's scan mux or the flop is not
on a chain of that domain. It counts the spare cells by function and by grid
region, their area against the function's standard-cell area, and the
largest distance from a cell of the function to the centre of its nearest
cluster:

- cells in the control areas and all other cells, against the 15 um reach
  of the flow settings,
- cells in the pin strips, against the reach plus the widest strip and the
  widest macro column with its halos, because a channel that is strip
  throughout is served from across its neighbouring column.

On the layouts of release 1.2 (run 026):

=======  ========  =====  =========  ======  =======  =======  ===========
Cell     Clusters  Cells  Area       Share   Reach    Reach    Reach, pin
                          (um2)                       control  strips
=======  ========  =====  =========  ======  =======  =======  ===========
dpin     73        986    141.69     1.32%   14.29    13.67    23.21
dpin4    91        1229   176.59     1.42%   14.77    13.16    19.65
=======  ========  =====  =========  ======  =======  =======  ===========

Reaches are in um. The bound for the pin strips is 32.71 um in ``dpin`` and
30.98 um in ``dpin4``. The same script writes the spare cell table of the
hand-off views (``spare_report.py table``), and refuses to when a structural
check fails.

The bad input (``tests/cases/spare_cluster_removed``) is a copy of the layout
without the cluster whose cells would then lie furthest from any other. The
report must name the missing cluster and fail the reach on the cell that the
case generator found worst. On the first layouts of release 1.2 with the
final spare stage (run 024) the removed cluster (``spare_034`` in ``dpin``, ``spare_040`` in ``dpin4``) left
152 cells of ``dpin`` up to 25.06 um and 234 cells of ``dpin4`` up to
28.52 um from a cluster.

After a metal-only change the report also sorts every spare into used and
free, by function and by cluster, and gives the reach of each function's
free spares. A spare is used once its output drives a pin and the inputs it
is judged by are on signal nets, free while those inputs are on its
cluster's tie net and its output drives nothing, and any other state fails
the check. A spare flop is judged by D and by its QN loads other than its
chain. The hand-off table marks each used spare and the net it drives. A
second bad input (``tests/cases/spare_used_input_tied``) is a copy of an ECO
layout in which a used gate keeps one input on the tie net, which must fail.

On the ECO layouts of release 1.3 (run 028), in um:

=======  ====  =====  =======================  =======================
Cell     Used  Free   Reach of free INV, NOR2  Reach of free AOI22, OAI22
=======  ====  =====  =======================  =======================
dpin     19    967    19.97, 21.32             24.19
dpin4    18    1211   18.49, 21.09             23.91
=======  ====  =====  =======================  =======================

The functions that the change did not use keep the reach of release 1.2.
No bar is set on the reach of a free function.

The metal-only rule is sign-off's, not ours: ``make metal-check`` runs
``signoff/NAME_metal.toml`` with ``--only frozen`` on the released layout, and
``make metal-check-bad`` on a copy with one spare cell moved by one site,
which must fail its ``base_layers`` item. No own base-layer compare is made.


Shift power
===========

Sign-off's testbench runs hold ``scan_en`` and ``scan_mode`` at 0, so scan
shift power is measured by ``make shift-power``. ``scripts/shift_activity.py``
writes a testbench for the routed netlist that holds the ports at the
tester's values (integration notes, section Shift conditions), drives random
data on all eight ``scan_in`` bits and clocks ``scan_clk`` at 10 ns. The
chains are filled once, then two loads of the longest chain are recorded,
with every net read at settled points of each cycle, so the toggles are those
of a zero-delay simulation without glitches. The bench also counts each
register file's write and read enables at its clock edges. OpenSTA then
measures the window at TT under the hand-off shift constraints with the
flow's extraction (``scripts/shift_power.tcl``), with the four link source
clocks removed, because the tester holds their ports still. Every cycle is
ranked by its toggles weighted with net capacitance, and the three heaviest
are measured alone over their own 10 ns; the peak is the highest of them.

The measurement fails when less than 95% of the pins are annotated, when a
pin that scan_clk reaches has no activity, when a loaded driver has no
parasitics, and on a report it cannot read or instances that do not add up
to the total. Four bad inputs must fail it (``make shift-power-bad``): a
cut-short activity file, an activity without the clock tree buffers, renamed
cells (45% annotated) and a group report without its register file row,
and each did on the layouts of run 024. The figures of release 1.2 are in
run 026.

Static IR drop in shift
=======================

``make ir-calibrate`` and ``make shift-ir`` analyse the static drop of each
rail on the routed DEF. The layout tool writes the resistive network of each
rail (``scripts/shift_ir.tcl``), with the kit's layer file for M1 to M7 and
the vias and its extraction rules for M8 and M9, which the layer file lacks.
``scripts/shift_ir.py`` puts each instance's power divided by 0.7 V on its
supply pin, adds the register files' 4 mW (128x64) and 2.5 mW (64x64) to
their own power as sign-off does, holds every grid node on the rail's own
M9 block pins at the rail, and solves the network by a sparse LU
factorisation (SciPy). It stops on a placed cell without a power row, a row
for no placed instance, a pin or node with no path to a feed, a singular
matrix, a residual over 1e-9 or a current balance off by more than 1e-6.

The analysis must first reproduce sign-off's ``ir`` figure of the same
layout from sign-off's per-instance high-mode power: each rail's drop within
10% of sign-off's and its worst point within 5 um of sign-off's. The
tolerance was set before the first comparison. The 10% keeps the error of a
figure near the 2% limit under 1.4 mV, and 5 um is under half the smallest
spacing of two register file centres. Only behind a passed calibration on
the same route DEF does ``make shift-ir`` count a shift figure, against 2%
per rail. ``make ir-calibrate-bad`` must fail on a doubled power, a reworded
sign-off report, a layout without VDD pins, a pin cut from the grid and a
floating piece of grid, and ``make shift-ir-bad`` on a power table with rows
missing.

On the first layouts of release 1.2 (run 024) the calibration passed for
``dpin4`` and for ``dpin``'s VSS, and failed ``dpin``'s VDD: at the same
worst point, a spare flop in the top row under the notch, the analysis read
11.52 mV against sign-off's 8.38 mV. That row's VDD rail was fed from one
end, because the M5 straps above it had been cut short by the notch-face
pins, and sign-off's grid model carries about a third of such a rail's
current through the M1 to M2 via arrays, where our network joins both ends
of each cut at one point. With the straps reaching the face (run 026) every
calibration passes: ``dpin`` -4.2% on VDD and -2.8% on VSS, ``dpin4`` +2.5%
and +3.0%, each at sign-off's worst point, and both shift figures count.


Make targets
============

========================  ===================================================
Target                    Runs
========================  ===================================================
``scan-sim``              scan shift simulation on ``eco.v``
``reset-xcheck``          four-state reset simulation of the RTL
``clock-mux-sim``         ``tests/clock_mux/run.sh``
``clock-check``           skew, insertion and forwarded clocks, nine sessions
``spare-report``          spare cell report on ``eco.def``
``own-checks``            the five above, each run even when one fails
``*-bad``                 the bad input of each, which passes only when the
                          check fails with the expected message
``own-checks-bad``        the five bad-input targets
``layout-checks``         floorplan and scan check and SLVT share on the
                          routed layout, and ``gap-sim``
``shift-power``           shift activity and power at TT, outside make signoff
``ir-calibrate``          own IR analysis against sign-off's figure
``shift-ir``              own IR analysis in shift, behind a passed calibration
========================  ===================================================

The targets are defined in ``scripts/checks.mk``. ``CHECK_NETLIST``,
``CHECK_DEF``, ``CHECK_SPEF`` and ``CHECK_CHAINS`` point them at another
layout. The simulator runs on at most four threads and each timing session on
one.

What is not checked
===================

- The scan simulation has no delays, so it shows connection, length, order
  and polarity, not shift timing.
- The reset simulation is of the RTL. It sends no lane traffic, so lane data
  under valid is not exercised, and the scan outputs are tied off there.
- The clock check reads one SPEF for all corners, since the PDK has one set
  of extraction rules.
- The forwarded clocks are judged with the constraints' 5 fF load on their
  pins alone.
- Pulse width at the clock mux select gates and outputs is not in sign-off's
  timing reports. The clock mux pulse simulation stands in for it, in RTL
  with the cell models and without layout delays.
