# OWN CHECKS
# They read the routed layout as the flow left it and never rebuild it. The
# default goal is kept, because this file may be included ahead of it.
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)
CHECKS        := build/checks/$(DESIGN)
CELL_MODELS   := $(PLATFORM_DIR)/verilog/stdcell
CHECK_NETLIST ?= $(BUILD)/eco/eco.v
CHECK_DEF     ?= $(BUILD)/eco/eco.def
CHECK_SPEF    ?= $(BUILD)/eco/eco.spef
CHECK_CHAINS  ?= $(BUILD)/place/chains.txt
OPENROAD      ?= openroad
CLOCK_JOBS    ?= 3

OWN_CHECKS := scan-sim reset-xcheck clock-mux-sim clock-check spare-report

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

# Every check runs even when an earlier one fails.
own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own-checks: $$check FAILED"; status=1; }; \
	done; exit $$status

own-checks-bad:
	@status=0; for check in $(addsuffix -bad,$(OWN_CHECKS)); do \
		$(MAKE) --no-print-directory $$check || { echo "own-checks-bad: $$check FAILED"; status=1; }; \
	done; exit $$status

# SCAN SHIFT
scan-sim:
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
		--out $(CHECKS)/scan_shift --cell-models $(CELL_MODELS) --macro-models $(wildcard tb/macros/*.v)
	$(call simulate_pinned,$(CHECKS)/scan_shift/files.f,tb_scan_shift,1,$(CHECKS)/scan_shift/sim.log); \
	$(PYTHON) scripts/scan_shift.py judge --chains $(CHECK_CHAINS) --out $(CHECKS)/scan_shift --status $$?

# One SI pin of chain 3 is reconnected so that the chain skips a flop.
scan-sim-bad:
	mkdir -p $(CHECKS)/scan_shift_bad
	$(PYTHON) tests/cases/scan_si_bypass/make_case.py $(CHECK_NETLIST) $(CHECK_CHAINS) 3 $(CHECKS)/scan_shift_bad/bypassed.v
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(CHECKS)/scan_shift_bad/bypassed.v --chains $(CHECK_CHAINS) \
		--out $(CHECKS)/scan_shift_bad --cell-models $(CELL_MODELS) --macro-models $(wildcard tb/macros/*.v)
	! { $(call simulate_pinned,$(CHECKS)/scan_shift_bad/files.f,tb_scan_shift,1,$(CHECKS)/scan_shift_bad/sim.log); \
	$(PYTHON) scripts/scan_shift.py judge --chains $(CHECK_CHAINS) --out $(CHECKS)/scan_shift_bad --status $$?; } \
		> $(CHECKS)/scan_shift_bad/judge.txt
	cat $(CHECKS)/scan_shift_bad/judge.txt
	grep -q "chain 3: first known scan_out bit after edge" $(CHECKS)/scan_shift_bad/judge.txt

# RESET X
reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py prepare --out $(CHECKS)/reset_x --cell-models $(CELL_MODELS) --design $(DESIGN_JSON)
	$(call simulate_pinned,$(CHECKS)/reset_x/files.f,tb_reset_x,1,$(CHECKS)/reset_x/sim.log); \
	$(PYTHON) scripts/reset_xcheck.py judge --out $(CHECKS)/reset_x --status $$?

# The lane buffer loses the reset of its valid register.
reset-xcheck-bad:
	$(PYTHON) scripts/reset_xcheck.py prepare --out $(CHECKS)/reset_x_bad --cell-models $(CELL_MODELS) --design $(DESIGN_JSON) \
		--case tests/cases/reset_x_lane_valid/dpin_lane_buffer.patch
	! { $(call simulate_pinned,$(CHECKS)/reset_x_bad/files.f,tb_reset_x,1,$(CHECKS)/reset_x_bad/sim.log); \
	$(PYTHON) scripts/reset_xcheck.py judge --out $(CHECKS)/reset_x_bad --status $$?; } > $(CHECKS)/reset_x_bad/judge.txt
	cat $(CHECKS)/reset_x_bad/judge.txt
	grep -q "FAIL tl_lane0_valid unknown" $(CHECKS)/reset_x_bad/judge.txt

# CLOCK MUX PULSES
clock-mux-sim:
	SIM="$(SIM_COMMAND)" BUILD_DIR=$(abspath $(CHECKS))/clock_mux sh tests/clock_mux/run.sh

# The list with a plain AND gate in place of the ICG, which run.sh writes.
clock-mux-sim-bad: clock-mux-sim
	! $(call simulate_pinned,$(CHECKS)/clock_mux/plain_and_gate.f,tb_clock_mux,1,$(CHECKS)/clock_mux/plain_and_gate_bad.log)
	grep "^ERROR .* pulse" $(CHECKS)/clock_mux/plain_and_gate_bad.log | head -3
	grep -q "^ERROR .* pulse" $(CHECKS)/clock_mux/plain_and_gate_bad.log

# CLOCK SKEW AND INSERTION
CLOCK_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" $(PYTHON) scripts/clock_check.py --openroad $(OPENROAD)

clock-check:
	$(CLOCK_CHECK) --layout $(CHECK_DEF) --spef $(CHECK_SPEF) --out $(CHECKS)/clock --jobs $(CLOCK_JOBS)

# The figures of clock-check judged against a 1 ps skew target, one session
# on the clock nets renamed in the SPEF, and one on the layout with dp_ls_clk
# taken ahead of the ls tree again.
clock-check-bad:
	mkdir -p $(CHECKS)/clock_bad
	! $(CLOCK_CHECK) --judge-only --out $(CHECKS)/clock --skew-ps 1 > $(CHECKS)/clock_bad/tight.txt
	grep -q "skew .* over the 1 ps target" $(CHECKS)/clock_bad/tight.txt
	grep -c "over the 1 ps target" $(CHECKS)/clock_bad/tight.txt
	$(PYTHON) tests/cases/clock_wrong_spef/make_case.py $(CHECK_SPEF) $(CHECKS)/clock_bad/other.spef
	! $(CLOCK_CHECK) --layout $(CHECK_DEF) --spef $(CHECKS)/clock_bad/other.spef --out $(CHECKS)/clock_bad/spef \
		--modes high --corners TT --jobs 1 > $(CHECKS)/clock_bad/spef.txt
	grep "loaded drivers without parasitics" $(CHECKS)/clock_bad/spef.txt
	$(PYTHON) tests/cases/forward_untapped/make_case.py $(CHECK_DEF) $(CHECK_SPEF) \
		$(CHECKS)/clock_bad/untapped.def $(CHECKS)/clock_bad/untapped.spef
	! $(CLOCK_CHECK) --layout $(CHECKS)/clock_bad/untapped.def --spef $(CHECKS)/clock_bad/untapped.spef \
		--out $(CHECKS)/clock_bad/untapped --modes high --corners SS --jobs 1 > $(CHECKS)/clock_bad/untapped.txt
	grep "high SS dp_ls_clk: .* outside" $(CHECKS)/clock_bad/untapped.txt

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
