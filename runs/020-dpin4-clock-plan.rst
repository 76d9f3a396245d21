020 dpin4: clock trees planned by domain
========================================

The first pass of ``dpin4`` (run 019) built its trees with the flow of
release 1.0, one tree call for every clock. The own clock check on that
routed layout passed, but ls insertion stood at 394.2 ps against 420 at SS
and ls skew at 64.4 ps against 80. Run 018 showed where the ls tree loses
time in ``dpin``: the placer leaves the ls clock mux and scan mux far from
the ls ports. This run plans each domain's root and trunk from where its
sinks lie (commit cb94fc5).

Sinks
-----

Sink counts and spread come from the placed ``dpin4`` database, walking each
scan mux output through buffers and clock gates to register and macro clock
pins:

=========  ======  =====  ==================  ==================================
Domain     Sinks   Gates  Centroid (um)       Where
=========  ======  =====  ==================  ==================================
ls_clk     10,770  264    (57.3, 49.2)        west arm, most of it below y = 75,
                                              the queue write sides up the
                                              channels, 785 ls sinks of the
                                              register block in the south-east
core_clk   7,496   37     (135.8, 58.9)       south arm, and the read side of
                                              the columns up to y = 140
tp_clk     864     0      (190.6, 55.5)       inner corner of the L, lane 0
                                              output registers along the notch
hclk       1,315   0      (172.7, 18.3)       round the register block
=========  ======  =====  ==================  ==================================

The ls ports lie at x = 9.8 and 11.3 um on the south edge. After the first
placement the ls mux and scan mux stood at (86, 1), 75 um east of them and
29 um east of the sinks' centroid, so the ls clock ran 75 um as a port net
tree before it reached the mux.

Plan
----

- ls root: the mux and scan mux cells (``u_ls_mux.*``, ``u_ls_scan_mux.*``)
  are moved after global placement to the south edge halfway between the ls
  ports and the middle of the west arm, and legalized there
  (``flow/detail_place.tcl``, set in ``flow/settings_dpin4.tcl``). In this
  layout that is (33.85, 1.35) um.
- Trunks: the first tree call builds every tree, because only a call that
  finds the gated branches itself balances them. A call per domain with the
  gated nets listed left ls skew at 211 ps and core skew at 169 ps at the
  tree stage. Each domain's trunk is then built again from its scan mux
  output alone (``clock_tree_synthesis -clk_nets``), so that it does not wait
  for the other trees.
- Clustering (24 sinks, 40 um), buffers (BUFx16f root, BUFx12 tree, both
  LVT) and the clock wire estimate on M5 stay as in ``dpin`` for every
  domain. At the tree stage, 32-sink clusters put the latest ls sink at
  449.8 ps against 423.7 (derated). In a second set of tree-stage estimates
  at nominal delay, against 403.8 ps for the release settings, a BUFx24
  root gave 418.1 ps, 16-sink clusters 403.2 ps with 30.8 ps of spread,
  and M6 wire estimates the same tree, since the trunks already route on M6
  and M7.

Tree-stage estimates, latest sink at SS with the constraints' derates (ps):

=====================================  =====  =====  =====  =====
Tree                                   core   ls     tp     hclk
=====================================  =====  =====  =====  =====
One call (release flow)                329.8  423.7  261.7  230.8
ls root moved, one call                329.9  383.5  259.9  230.8
ls root moved, trunks rebuilt          317.1  383.6  260.7  218.6
=====================================  =====  =====  =====  =====

Results
-------

Own clock check on the routed layouts, high mode at SS, nominal delay (ps):

=========  ==================  ==================  ========  ========
Domain     Insertion before    Insertion after     Skew      Skew
                                                   before    after
=========  ==================  ==================  ========  ========
core_clk   315.0               311.4               36.7      23.4
hclk       201.1               202.7               5.9       5.5
ls_clk     394.2               365.2               64.4      56.4
tp_clk     244.4               249.4               14.9      10.6
=========  ==================  ==================  ========  ========

The forwarded clocks stay within 3 ps of their port registers' mean at SS,
TT and FF in both modes (``dp_ls_clk`` -1.1 ps at SS, ``tl_tp_clk`` +1.4 ps).
The flow reads the routed layout at +34.6 ps setup and +8.8 ps hold.

The gain is the ls root. Its 29 ps match the 25 ps that run 018 put on the
port route in ``dpin``. The rebuilt trunks took 13 ps off core's estimate at
the tree stage but only 4 ps after routing, where they mainly narrowed core
skew.

``dpin`` is left as released. Its settings leave both steps off, and the
flow rebuilt it through routing to the same route DEF as run 015 (SHA-256
``f53a28a2...``, at 6 threads a stage).

What was not checked
--------------------

The tree-stage figures are the flow's estimates and only rank the options.
The low mode and the TT and FF corners were read from the routed layouts by
the own clock check, not compared at the tree stage. Sign-off's own clock
figures are in run 021.
