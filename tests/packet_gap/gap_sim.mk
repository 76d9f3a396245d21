# PACKET_GAP OWN SIMULATION
# The bench with its probes (GAP_PROBES) on the RTL of each cell, in the
# runs that hold the cycle-exact PACKET_GAP cases. The probes reach inside
# the design, so this bench stays out of sign-off.
GAP_SIM       := build/checks/gap_sim
GAP_SIM_CELLS := dpin dpin4
GAP_SIM_RUNS  := registers reset_core reset_hclk credits workload low_rate
GAP_SIM_CASE  := tests/packet_gap/capture_count_in_closing.patch

.PHONY: gap-sim gap-sim-bad

# $(call gap_sim_cell,CELL,OUT_DIR[,CASE])
gap_sim_cell = $(PYTHON) scripts/gap_sim.py prepare --design $(if $(filter dpin,$(1)),design.json,designs/$(1).json) --cell-models $(CELL_MODELS) \
		--out $(2) --runs "$(GAP_SIM_RUNS)" $(if $(3),--case $(3)) && \
	for run in $(GAP_SIM_RUNS); do \
		$(call simulate_pinned,$(2)/$$run.f,dpin_tb,1,$(2)/$$run.log); echo $$? > $(2)/$$run.status; \
	done; \
	$(PYTHON) scripts/gap_sim.py judge --out $(2) --runs "$(GAP_SIM_RUNS)"

# Every cell runs even when the first fails.
gap-sim:
	@status=0; \
	{ $(call gap_sim_cell,dpin,$(GAP_SIM)/dpin); } || status=1; \
	{ $(call gap_sim_cell,dpin4,$(GAP_SIM)/dpin4); } || status=1; \
	exit $$status

# The held copy also takes the capture cycle's own count, so the interval that a
# capture closes takes in that cycle. The placed cases must catch it.
gap-sim-bad:
	@mkdir -p $(GAP_SIM)/bad_dpin $(GAP_SIM)/bad_dpin4
	! { $(call gap_sim_cell,dpin,$(GAP_SIM)/bad_dpin,$(GAP_SIM_CASE)); } > $(GAP_SIM)/bad_dpin/judge.txt
	! { $(call gap_sim_cell,dpin4,$(GAP_SIM)/bad_dpin4,$(GAP_SIM_CASE)); } > $(GAP_SIM)/bad_dpin4/judge.txt
	cat $(GAP_SIM)/bad_dpin/judge.txt $(GAP_SIM)/bad_dpin4/judge.txt
	grep -m 1 "BENCH FAIL PACKET_GAP is [0-9]* after a placed snapshot, expected [0-9]*" $(GAP_SIM)/bad_dpin/registers.log
	grep -m 1 "BENCH FAIL PACKET_GAP is [0-9]* after a placed snapshot, expected [0-9]*" $(GAP_SIM)/bad_dpin4/registers.log
