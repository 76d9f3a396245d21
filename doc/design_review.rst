==========================
Vryheid-DPIN design review
==========================

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. Each fault below was shown with a
failing case, and the plan was fixed. Findings R1 to R9 come from the review
of the plan, and S1 to S6 from a second review of the interfaces that those
fixes settled. F1 comes from a review of the constraints, flow and run records
after the first full sign-off, and C1 to C8 from a review of the change that
fixed F1, by a reviewer who had no part in it and had the requirements, the
specification's clocking section and the change. D1 to D3 come from the
review of the plan for the four-stream cell ``dpin4``, which had the
requirements and the plan alone, and F8 to F11 from the review of
release 1.0. E1 to E4 come from the review of the plan for release 1.2
(spare cells and scan shift power), and K1 to K5 from the review of the plan
for release 1.3 (PACKET_GAP changed as a metal-only ECO), each of which had
the requirements and the plan alone. I1 is a weakness of the flow's own
layout proof that release 1.2 left open.

The last column names what covers each finding now: a run of the testbench
(``test=NAME``), one of our scripts, or a sign-off check. The runs are
described in the verification notes.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 29 29

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A return of 17 credits changes three bits of a Gray count at once. A
       core sample mid-change reads 31 and grants 17 credits against 5.
     - high
     - Binary counts, held stable while a handshake carries them to the
       core, compared as a signed difference.
     - ``test=credits`` (returns of 9, 17 and 31 at random tp cycles, router
       pool check). The planned assertion that the held counts stay stable
       is not written.
   * - R2
     - With ready in a pin flop, the lane output register must move before
       it knows whether its beat was taken, so a one-cycle drop of ready
       loses or repeats a beat.
     - high
     - Each lane's ready drives its output register enable directly.
     - ``test=lanes`` (random ready per lane at Gen4 and Gen3). Sign-off
       port budget on ``tl_lane*_ready``.
   * - R3
     - Five queues on one path each see 34 free credits and charge 85.
     - high
     - Credits are counted per credit path, and each queue names its path.
     - ``test=credits`` (five queues on one path with a 34-credit window).
   * - R4
     - A core reset forgets 34 credits held in the router and cuts the packet
       in flight. An ls reset during a queue read cuts a packet too.
     - high
     - Sent and returned credits are kept in tp_clk and the core
       re-baselines from them. A started packet is always finished or
       padded.
     - ``test=reset_core`` (reset swept over a packet in flight, credit
       probe) and ``test=reset_ls`` (resets during queue reads).
   * - R5
     - An hclk reset after one COMMIT makes the receivers capture reset
       values, and slot writes on consecutive cycles change data that a
       receiver is capturing.
     - high
     - Frozen committed copy, handshake cleared without a capture, copy sent
       again after a receiver's reset, writes held during a transfer.
     - ``test=reset_hclk`` and ``test=reset_ls`` (after one and after two
       COMMITs), ``test=registers`` (writes on the four cycles after a
       COMMIT, at low rate).
   * - R6
     - An ls or tp reset alone returns its mux to the low rate, and nothing
       selects the high rate again.
     - high
     - Mux and rate select are reset only by the domain's reset and
       ``hresetn`` together.
     - ``test=reset_ls``, ``test=reset_tp`` and ``test=reset_hclk`` (clock
       periods after each reset). ``tests/clock_mux`` (pulses at reset
       assertion and release).
   * - R7
     - A 16-entry lane FIFO fills during the second packet of a burst, so
       the throughput figure has almost nothing to measure, and full UHBR20
       allocation exceeds the tunnel's payload.
     - high
     - 32-entry lane FIFO, burst measurement from an empty FIFO, idle lane
       check, allocation rule and whole-packet drops with a count.
     - ``test=workload`` (``packet_cycles`` 17, idle lane check) and
       ``test=low_rate``.
   * - R8
     - A stacked pair of 128x64 macros is taller than the northwest quarter
       of the planned box.
     - medium
     - Columns run from the north edge below the notch's south face, with
       the read pipeline south of them. Channels are sized from synthesis.
     - ``scripts/fpcheck`` (each macro against its region and halo, in CI).
   * - R9
     - With all AHB inputs registered, either reads return stale data or
       every write takes a wait state.
     - medium
     - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite`` and ``ahb_hready`` feed
       the HREADYOUT and access-enable flops directly.
     - ``test=registers`` (write, read, write back to back under protocol
       assertions). Sign-off port budgets.
   * - S1
     - Control and data words with the same bits reach the queue as the
       same bytes.
     - high
     - A packet closes at a change of kind, and the PDF carries the kind.
     - ``test=workload`` (control words that repeat the data word before
       them).
   * - S2
     - SDPs of different streams cannot be told apart and can interleave.
     - high
     - A 16-word buffer per stream, whole SDPs written in turn, the stream
       in the descriptor.
     - ``test=workload`` (SDPs on every stream) and ``test=errors`` (long,
       cut and back-to-back SDPs, full SDP queue).
   * - S3
     - A tp reset restores credits still in use and cuts a packet that
       cannot be finished.
     - high
     - ``tp_rst_n`` also resets the transport layer's receiver and pool,
       and the lane FIFO is flushed.
     - ``test=reset_tp``.
   * - S4
     - The neighbours have no copy of the muxed clocks.
     - high
     - Forwarded clocks ``dp_ls_clk`` and ``tl_tp_clk``.
     - Every run clocks its neighbour models from them, and
       ``test=rate_switch`` switches both under traffic. Their balance is
       F1.
   * - S5
     - AHB writes in the reset window are acknowledged and lost.
     - medium
     - The AHB front end is reset by ``hresetn`` itself, which AHB-Lite
       releases just after an hclk edge and the constraints time like the
       other AHB inputs. HREADYOUT is high while ``hresetn`` is low, and a
       transfer taken before the synchronized reset ends is held with wait
       states and performed.
     - ``test=reset_hclk`` (writes and reads sampled at the first and second
       edges after ``hresetn`` rises, with their wait states and read-back,
       a HopID written there reaching the headers after a COMMIT, and
       transfers while ``hresetn`` is low).
   * - S6
     - Clearing a FIFO pointer in reset can send a phantom packet.
     - high
     - The resetting side clears its pointers only after the other side has
       let go of them.
     - ``test=reset_core``, ``test=reset_ls`` and ``test=reset_tp`` (short
       resets at random phase).
   * - F1
     - The forwarded clocks left the mux ahead of the trees. At SS the dp
       port registers were clocked 166 ps after ``dp_ls_clk`` left its pin
       and the tl port registers 86 ps after ``tl_tp_clk``, so a lane bit
       launched on the forwarded edge could change before our registers took
       the previous one, and the lead came off the transport layer's setup
       budget. Sign-off counts from the register mean and did not see it.
     - high
     - The forwarded buffers sit behind the scan muxes, and a flow stage
       after the trees taps each from the net and with the cell that put
       the pin at the mean arrival of its port registers.
     - The own clock check, per corner and rate, fails beyond 30 ps and on
       a layout with the tap moved ahead of the tree (run 013).
   * - C1
     - The tap search dropped the free-running nets above a clock gate and
       offered the gated ones below it, so a port register behind a gate
       could have put the tap where the gate stops the forwarded clock. No
       port register is gated today.
     - medium
     - Nets below a gate are dropped, and the stage stops when the chosen
       tap has a gate between it and the scan mux.
     - The stage's own tap check (run 013).
   * - C2
     - The interface and integration notes still told the neighbours of an
       advance to cover for hold, and that the forwarded pins carry the mux
       outputs in shift.
     - medium
     - Both rewritten with the measured balance and scan_clk in shift.
     - Read against run 013.
   * - C3
     - A change of ``scan_mode`` cuts a pulse at both forwarded pins (50 ps
       high, then 120 ps low in simulation), since the scan mux is no
       glitch-free mux.
     - low
     - None in the design, because ``scan_mode`` is static in every mode.
       The integration notes require the neighbours' logic on these clocks
       to be in reset or in test while it changes.
     - No run. The clock mux simulation keeps ``scan_mode`` at 0.
   * - C4
     - The stage aims at the mean of the port registers, while the budgets
       count from the register nearest the mean of the whole domain. The
       two differ by 2 to 4 ps here, and sign-off's window would let that
       grow to 30 ps unseen.
     - low
     - None. The port registers are the ones the neighbours meet, and both
       differences are stated in the interface notes.
     - Figures from the review on the run 013 layout.
   * - C5
     - The stage and the clock check found different port registers (145
       against 149 on tl), because the stage walked at most six gates.
     - low
     - Both find them from the timed paths.
     - Run 013: 136 dp and 149 tl registers in both.
   * - C6
     - The balance holds at the constrained 5 fF load. At SS ``dp_ls_clk``
       moves 1.2 ps a femtofarad and ``tl_tp_clk`` 0.5, so 40 fF puts
       ``dp_ls_clk`` outside the window.
     - low
     - The interface notes state the 5 fF condition and the slope.
     - Figures from the review.
   * - C7
     - The figures in the change's first record came from an earlier state
       of the stage.
     - low
     - The run record quotes the committed stage only.
     - Run 013.
   * - C8
     - The mux select flops have no reset. If they power up with both
       branches on, the forwarded pins carry low phases down to 50 ps for
       about 5 ns of power-on reset. This was so before the change too.
     - low
     - None in the design. The integration notes tell the neighbours to
       hold their interface logic in reset until the block's power-on reset
       has ended.
     - No run.
   * - D1
     - The ``dpin4`` outline is not at 53%: 57,000 cells at the plan's
       0.13 um2 each and 2,715 um2 of macros fill 41.9% of a 227 x 142 um
       L.
     - medium
     - Not upheld as stated, because the cells average 0.17 um2 here. The
       floorplan sizes the L from the netlist's own cell and macro area,
       which gives 226.476 x 141.480 um at 52.8% of the L's core.
     - The floorplan's size report and the floorplan check of ``dpin4`` in
       CI (run 019), and the die-area goal of the frozen outline in
       ``dpin4``'s limits (run 022).
   * - D2
     - The scheduler's one-cycle loop over five queues gains one or two
       logic levels over ``dpin``'s four, where it met by 21.8 ps.
     - high
     - Timed at the first placement before other work, with the one-hot
       restructuring held in reserve. It met by 71.5 ps there, so the loop
       was kept.
     - Run 019 (placement), run 021 (sign-off slack of ``dpin4``).
   * - D3
     - A change to shared RTL or flow files for ``dpin4`` moves the
       released ``dpin``.
     - high
     - The define that makes ``dpin4`` leaves ``dpin``'s synthesis netlist
       byte-identical, and ``dpin4``'s clock plan is set in its own
       settings file.
     - ``dpin`` rebuilt through routing gives run 015's route DEF
       (SHA-256 ``f53a28a2...``, runs 020 and 022). Release 1.2 changes
       ``dpin`` on purpose (spare cells and ``dpin4``'s clock plan), with
       its RTL unchanged: it is laid out and signed off again (runs 024 and
       026).
   * - F8
     - The power table's low row was the high-rate activity timed with the
       low mode's constraints.
     - low
     - The low row is a power-only sign-off run with the low mode and the
       bench's low-rate run. Shift power is not measured, because no bench
       run gives a shift activity.
     - Integration notes, section Power (run 021).
   * - F9
     - Documents said that a person had done the checks ("we read", "we
       found", "we keep").
     - low
     - Reworded to say what was run or read.
     - No run.
   * - F10
     - The clock check table in the own-check notes named no layout and was
       not the one of the run that the README cites.
     - low
     - The table is run 015's, with its route DEF, and ``dpin4``'s comes
       from its closing run.
     - Run 015 and run 021.
   * - F11
     - The ls insertion of ``dpin`` rose from 366.4 to 401.5 ps at SS with
       the forwarded clock change, for a reason not found, and ``dpin4``'s
       larger ls domain could cross 420 ps.
     - medium
     - The rise comes from the placer's choice of the ls mux position, 90 um
       east of the ls ports. ``dpin4`` places its ls root, and ``dpin``
       stays as released at 401.5 ps.
     - Run 018 (cause), run 020 (``dpin4``: 365.2 ps at SS), run 024
       (``dpin`` on ``dpin4``'s clock plan: 350.0 ps at SS), run 026 (347.4 ps
       on the final layout).
   * - E1
     - About 100 spare scan flops with the clock tied low are register clock
       pins without a clock, which the timing checks refuse in every mode,
       and a later use must add a sink to a balanced leaf against hold
       margins of +6.0 ps (``dpin``) and +4.3 ps (``dpin4``).
     - high
     - Each spare flop is clocked from the root of the nearest domain
       before clock tree synthesis, balanced as a sink and stitched into
       that domain's chain. A metal-only change connects D and QN only.
     - The flow's constraint check after stitching, sign-off's
       ``constrained``, ``clocks`` and ``slack`` on the first routed
       layouts with spare cells (run 023), and the own clock check with the
       added sinks.
   * - E2
     - A refusal of the spare cells by sign-off filed as a pending row
       leaves the run open and fails the release run.
     - high
     - A refusal is a fault of the spare cell form, to be fixed by changing
       the form or by a setting that the sign-off help names for the case.
       No pending row is added for spare cells.
     - The early sign-off run on the first routed layouts with spare cells
       (run 023), and both release runs with only the existing gating row
       pending (run 027).
   * - E3
     - An own static IR analysis with its own feed points and resistances
       can disagree with sign-off, as a grid rebuild already did at the row
       under the notch, so its shift figure has no basis.
     - medium
     - The own analysis is first run on the high-mode power of the same
       layout with sign-off's per-instance power, feed points and the kit's
       resistances, and must reproduce sign-off's figure per rail and its
       worst point within a tolerance stated beforehand. Only then is the
       shift figure taken.
     - ``make ir-calibrate`` and ``make shift-ir``, with both figures side
       by side per cell. In run 024 ``dpin`` failed on VDD (+37.5% at the
       same worst point, in the row under the notch, whose rail was fed
       from one end because the notch-face pins had cut its straps short).
       With the grid fixed, run 026 passes both cells (``dpin`` -4.2% VDD,
       -2.8% VSS; ``dpin4`` +2.5%, +3.0%; same worst points), and both
       shift figures count.
   * - E4
     - An own GDS compare of the base layers duplicates sign-off's frozen
       check, passes a moved signal pin, and compares only abstracts of the
       register files.
     - medium
     - A metal-only configuration per cell with ``[frozen]`` from the
       released route DEF, keeping base layers, pins, pin order and outline.
       No own compare.
     - ``make metal-check`` passes on the released layout and
       ``make metal-check-bad`` fails on a copy with one spare cell moved by
       one site, for each cell.

   * - K1
     - A net that gains a load is routed again in full, so any of its M5 to
       M7 wiring or V4 vias moves, and a new branch can land on M5 or M6.
     - high
     - A changed net is edited: the wiring that served a removed pin is cut
       on M4 and below, new pins are joined on M2 to M4 to nets whose 1.2
       wiring lies on M4 and below, and a neighbour that the router moved
       is put back and held. The interval rule keeps the nets from the gap
       register to the snapshot copy.
     - ``frozen`` of each ECO configuration, with M5 to M9 and V4 to V9
       frozen (run 028): no change above M4 in either cell. The first
       ``dpin4`` layout failed it through a neighbour moved on M5 to M7,
       the second passed. The release runs pass it again on the layouts
       that a clean clone rebuilt (run 030).
   * - K2
     - With every gap 17 cycles a first beat on the capture cycle reads 17
       in both intervals whichever side the RTL puts it on, and a gap of
       exactly 255 reads 255 from a count that wraps at 256.
     - high
     - One long gap (100 among 17s) ends in the capture cycle, one cycle
       before and one after it, with both intervals read. Saturation uses
       gaps of 256 and 1,000.
     - The own simulation of the patched bench with probes at the capture
       cycle, both cells (``make gap-sim``), which a copy whose held copy
       takes the capture cycle's count fails (``make gap-sim-bad``). No port
       shows the capture cycle, so the sign-off bench cannot place a gap
       against it. The mutant runs of both ECO configurations (run 029).
   * - K3
     - Capture, a 240-cycle gap, a core reset and gaps of 17: "every gap
       counts in one interval" gives 240, a reset that clears the running
       value gives 17, and the in-flight resets have no stated result.
     - high
     - A core reset clears the running value and ends the open interval
       without a report. The patched interface specification gives the
       results of a core reset between request and capture, between
       capture and copy, and of an hclk reset after a capture.
     - The patched bench's reset cases at three and four streams, placed
       from the ports in the sign-off bench and against the capture in
       ``make gap-sim`` (run 029). The reading after the reset also holds the
       count from the end of the reset to the first beat after it, which the
       definition includes (102 cycles in ``dpin``, 142 in ``dpin4``), so
       it is not 17.
   * - K4
     - Under "gaps that ended" a stall of 10 us with snapshots every 1 us
       reads 0 nine times, like an idle link.
     - high
     - The register reads the largest value that the gap count reached, so
       an open gap counts with its elapsed part. A stall reads 255 once it
       has lasted 255 cycles, and so does an idle link, which the
       integration notes explain.
     - A stall across three snapshots and an idle link in the patched bench
       (run 029).
   * - K5
     - The 1.2 notes prove one procedure (nearest cluster, M2 to M7, base
       layers kept) while 1.3 runs another (M1 to M4, upper layers frozen,
       equivalence against a patched RTL, a cone over several clusters).
     - medium
     - The integration notes give the procedure that 1.3 ran, and each
       cell's ECO configuration is handed off as the form for later
       changes.
     - Both ECO runs (runs 028 and 029), the release runs on the ECO
       configurations (run 030) and the integration notes, section Spare
       cells and metal-only changes.
   * - I1
     - The flow's own layout proof runs in mode settled since release 1.2
       and reports 3,893 instances of ``dpin`` as dropped without listing
       them, so a dropped functional cell would go unseen.
     - medium
     - The unread instances are counted by kind, and the count of cells
       without a library view must equal the proof's dropped figure. The
       3,893 are the tap cells, and the spare cells are kept by the proof
       (tools notes, section on equivalence).
     - ``make eco-equivalence`` and ``make eco-unread-instances`` on both
       ECO layouts, with ``make unread-instances-bad`` failing on a spare
       flop that drives a register. An unused gate that drives a register
       changes none of the proof's figures, so only the proof itself catches
       it.

The review's one open point, the margin for the second packet of a Gen4 burst,
is closed. The workload run measures 17 cycles between the two packets.
