# SHIFT POWER
# The default goal is kept, because this file is included ahead of it.
SHIFT_POWER_DEFAULT_GOAL := $(.DEFAULT_GOAL)
SHIFT_POWER_DIR := $(CHECKS)/shift_power
SHIFT_POWER_BAD := $(CHECKS)/shift_power_bad
SHIFT_SDC       ?= $(BUILD)/views/$(DESIGN)_shift_TT.sdc
SHIFT_LIBS      := $(foreach vt,RVT LVT SLVT,$(foreach kind,AO OA SIMPLE INVBUF SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_*.lib*))) \
	$(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
SHIFT_HELD_CLOCKS := ls_clk_uhbr20 ls_clk_uhbr10 tp_clk_gen4 tp_clk_gen3
STA             ?= sta

.PHONY: shift-power shift-power-bad

# $(call shift_session,SAIF,OUT_PREFIX,WITH_INSTANCES)
shift_session = SHIFT_LIBS="$(SHIFT_LIBS)" SHIFT_TOP=$(DESIGN) SHIFT_NETLIST=$(CHECK_NETLIST) SHIFT_SPEF=$(CHECK_SPEF) \
	SHIFT_SDC=$(SHIFT_SDC) SHIFT_HELD_CLOCKS="$(SHIFT_HELD_CLOCKS)" SHIFT_SAIF=$(1) SHIFT_OUT=$(2) \
	SHIFT_MIN_ANNOTATED=95 SHIFT_INSTANCES=$(3) $(STA) -no_init -exit scripts/shift_power.tcl > $(2).log 2>&1

# The window and each candidate cycle are measured side by side, one thread
# each, because a single power update takes minutes.
shift-power:
	$(PYTHON) scripts/shift_activity.py prepare --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --spef $(CHECK_SPEF) \
		--liberty $(SHIFT_LIBS) --out $(SHIFT_POWER_DIR) --cell-models $(CELL_MODELS) --macro-models $(wildcard tb/macros/*.v)
	$(call simulate_pinned,$(SHIFT_POWER_DIR)/files.f,tb_shift_power,1,$(SHIFT_POWER_DIR)/sim.log); \
	$(PYTHON) scripts/shift_activity.py activity --netlist $(CHECK_NETLIST) --out $(SHIFT_POWER_DIR) --status $$?
	pids=""; for saif in $(SHIFT_POWER_DIR)/window.saif $(SHIFT_POWER_DIR)/cycle_*.saif; do \
		name=$$(basename $$saif .saif); \
		instances=$$(test $$name = window && echo 1 || echo 0); \
		( $(call shift_session,$$saif,$(SHIFT_POWER_DIR)/$$name,$$instances) ) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "shift_power:" $(SHIFT_POWER_DIR)/window.log $(SHIFT_POWER_DIR)/cycle_*.log; exit $$status
	$(PYTHON) scripts/shift_report.py --out $(SHIFT_POWER_DIR) --design $(DESIGN) --netlist $(CHECK_NETLIST)

# Four bad inputs, each for one step: the bench's net figures cut short, the
# activity without the clock tree buffers, the activity with the generated
# cell names of another netlist, and a group report without its register
# file row. They are made from the outputs of shift-power.
shift-power-bad:
	test -f $(SHIFT_POWER_DIR)/summary.txt || { echo "shift-power-bad: run shift-power first"; exit 1; }
	rm -rf $(SHIFT_POWER_BAD)
	mkdir -p $(SHIFT_POWER_BAD)
	$(PYTHON) tests/cases/shift_power_short_activity/make_case.py $(SHIFT_POWER_DIR) $(SHIFT_POWER_BAD)/short
	! $(PYTHON) scripts/shift_activity.py activity --netlist $(CHECK_NETLIST) --out $(SHIFT_POWER_BAD)/short --status 0 \
		> $(SHIFT_POWER_BAD)/short.txt 2>&1
	cat $(SHIFT_POWER_BAD)/short.txt
	grep -q "window_nets.txt gives .* nets, the bench watched" $(SHIFT_POWER_BAD)/short.txt
	$(PYTHON) tests/cases/shift_power_clock_tree/make_case.py $(SHIFT_POWER_DIR)/window.saif $(SHIFT_POWER_BAD)/clock_tree.saif
	$(PYTHON) tests/cases/shift_power_renamed_cells/make_case.py $(SHIFT_POWER_DIR)/window.saif $(SHIFT_POWER_BAD)/renamed.saif
	( $(call shift_session,$(SHIFT_POWER_BAD)/clock_tree.saif,$(SHIFT_POWER_BAD)/clock_tree,0) ) & first=$$!; \
	( $(call shift_session,$(SHIFT_POWER_BAD)/renamed.saif,$(SHIFT_POWER_BAD)/renamed,0) ) & second=$$!; \
	wait $$first; first=$$?; wait $$second; second=$$?; test $$first -ne 0 && test $$second -ne 0
	grep -h "shift_power: FAIL" $(SHIFT_POWER_BAD)/clock_tree.log $(SHIFT_POWER_BAD)/renamed.log
	grep -q "clock pins without activity" $(SHIFT_POWER_BAD)/clock_tree.log
	grep -q "pins annotated, at least 95% needed" $(SHIFT_POWER_BAD)/renamed.log
	$(PYTHON) tests/cases/shift_power_report_cut/make_case.py $(SHIFT_POWER_DIR) $(SHIFT_POWER_BAD)/report
	! $(PYTHON) scripts/shift_report.py --out $(SHIFT_POWER_BAD)/report --design $(DESIGN) --netlist $(CHECK_NETLIST) \
		> $(SHIFT_POWER_BAD)/report.txt 2>&1
	cat $(SHIFT_POWER_BAD)/report.txt
	grep -q "no Macro row in" $(SHIFT_POWER_BAD)/report.txt

.DEFAULT_GOAL := $(SHIFT_POWER_DEFAULT_GOAL)
