013 Forwarded clocks at the port registers
==========================================

Run 012 took ``dp_ls_clk`` and ``tl_tp_clk`` from the clock mux outputs
through one buffer, ahead of the scan muxes and the trees. The port budgets
count from the mean clock arrival at the port registers, so sign-off passed,
but the neighbours launch and sample on the forwarded clocks. Measured on the
run 012 flow, rebuilt from commit 5795a3a, the forwarded pins led their port
registers by up to 166 ps, which a display engine launching on
``dp_ls_clk`` would have turned into hold misses at our dp input registers.

Change
------

- The forwarded buffers moved behind the scan muxes into a wrapper of their
  own, ``dpin_clock_buffer``, so their input lies on the same tree as the
  port registers (commit 26f3a9f). In shift both ports now carry scan_clk,
  and the shift constraints define them from it.
- A flow stage after the clock trees (``flow/forward.tcl``, commits 0284718
  and e9b043e) finds the port registers from the timed paths, takes out the
  port buffer that port buffering had put behind the wrapper's buffer, places
  that buffer at the pin, tries every free-running tree net above the port
  registers as its input and then every buffer cell on the best net, and
  keeps the pair that puts the pin nearest the registers' mean. It judges at
  nominal delay with the slow corner alone, and stops beyond 10 ps or when
  the tap has a clock gate between it and the scan mux.
- The own clock check reports the forwarded pin, the register mean and their
  difference per corner and rate, and fails beyond 30 ps. On a copy of the
  layout with ``dp_ls_clk`` moved back ahead of the tree it fails with::

    FAIL high SS dp_ls_clk: -213.1 ps from the mean of its 136 port registers, outside +-30 ps

The tree builder already took each wrapper buffer as a sink of its tree, which
left the pins 45 to 48 ps behind the registers (the stage's report). The stage
then chose::

  dp_ls_clk tap clknet_5_0__f_u_ls_fwd_buf_clk_in buffer BUFx16f_ASAP7_75t_R difference_ps 0.4
  tl_tp_clk tap clknet_2_0__f_u_tp_fwd_buf_clk_in buffer BUFx16f_ASAP7_75t_R difference_ps -0.7

Results
-------

Pin less register mean in ps, nominal delay, from the own clock check on the
routed layouts (``make clock-check``). The figures at the low rate equal those
at the high rate to 0.1 ps, except before the change, where they are equal.

=========  ======  ======  ======  ======  ======  ======
Port       Before                  After (commit e9b043e)
---------  ----------------------  ----------------------
\          SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
dp_ls_clk  -165.7  -127.5  -106.4  +0.9    -1.1    -2.5
tl_tp_clk  -86.1   -69.9   -61.2   +1.7    +0.9    +0.2
=========  ======  ======  ======  ======  ======  ======

The port register counts are 136 (dp) and 149 (tl) in both layouts.

Port buffers
------------

The first sign-off run on a layout with the stage (``--out`` trial1, 56 min
with other work beside it) passed every group but one::

  FAIL  electrical   18 of 19 items passed, 1110 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: tl_lane0_ready

Timing repair after the clock tree had removed the port buffer of
``tl_lane0_ready``, whose ready path to the lane 0 output register enable is
short of slack. Run 012 had kept it by chance. The placement stage now holds
the net between each port and its buffer (clock ports and forwarded clocks
aside), and every switching port of the routed layout has its buffer again.
The flow's own extraction then reads the core clock at +15.8 ps setup
(+32.1 ps before), on the scheduler's credit loop.

Other figures of the layout (own clock check, SS, nominal): ls_clk insertion
401.5 ps against 420 (366.4 in run 012), core_clk 321.8 ps against 350, skew
at most 42.9 ps. The rise in ls_clk insertion came with the RTL change, which
moved the synthesis netlist and so the placement; the review of the change
rebuilt the tree on one placement with and without the forwarded buffers as
sinks and found no difference that explains it, and its cause is not known.

Not checked here
----------------

The full sign-off of this layout is the closure run's (run 015). The balance
was not judged with loads other than the constraints' 5 fF; the review of
the change gives the slopes (interface specification, section Forwarded
clocks).

.. image:: 013-forwarded-clocks.png
   :width: 600
