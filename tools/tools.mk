# TOOLS
SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck
LAYOUT_HOOKS ?= tools/hooks.tcl

# SYNTHESIS
SIGNOFF_SDC_DIR ?= /opt/signoff

# $(call synthesize,OUT_DIR,SDC,DEFINES)
synthesize = mkdir -p $(1) && \
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(1) SYNTH_SDC=$(2) SYNTH_DEFINES="$(3)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_MACROS="$(MACROS)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# A cone of an ECO, synthesized on the given cells alone.
# $(call synthesize_cone,OUT_DIR,TOP,FILES,CELLS)
synthesize_cone = mkdir -p $(1) && \
	CONE_OUT=$(1) CONE_TOP=$(2) CONE_FILES="$(3)" CONE_CELLS="$(4)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_TOOL) --run-record $(1)/cone.run.json tools/cone.tcl > $(1)/cone.log 2>&1 \
	|| { tail -20 $(1)/cone.log; exit 1; }

# LAYOUT
# A stage fails where laypnr fails, and where OpenSTA warns that a constraint
# names an object that is not there or does nothing.
# $(call layout,SCRIPT,INPUT,OUT_DIR,NAME)
layout = mkdir -p $(3) && \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(FLOW_SDC) MACRO_LEFS="$(MACRO_LEFS)" \
	FLOW_INPUT=$(2) FLOW_OUT=$(3) FLOW_NAME=$(4) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(3)/$(4).log $(1) > /dev/null \
	|| { tail -20 $(3)/$(4).log; exit 1; }; \
	if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing)' $(3)/$(4).log; then \
		echo "layout: a constraint names what the design lacks"; exit 1; fi

# GRID ANALYSIS
# A static IR drop session on a routed DEF. The script takes its other inputs
# from the environment.
# $(call grid_analysis,SCRIPT,LOG)
GRID_THREADS ?= 4
grid_analysis = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(GRID_THREADS) -log $(2) $(1) > /dev/null \
	|| { tail -20 $(2); exit 1; }

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# The same on at most SIM_THREADS threads. Scripts that run the simulator
# themselves take SIM_COMMAND and add -f FILE_LIST --top TOP --seed SEED.
SIM_THREADS ?= 4
SIM_COMMAND = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call simulate_pinned,FILE_LIST,TOP,SEED,LOG)
simulate_pinned = $(SIM_COMMAND) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# EQUIVALENCE
# Two proofs: the synthesis netlist against the RTL, guided by the synthesis
# stages, and the layout netlist against the synthesis netlist, register by
# register. Both take scan_out off (the reference by --remove-port, the
# netlists by a copy) and hold scan_en and scan_mode at 0. The checker refuses
# inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one level below.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach kind,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

equivalence_job = sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' \
	-e "s|@LIBS@|$(foreach l,$(EQUIV_LIBS),'$(l)',)|" tools/equivalence_$(1).yaml.in | sed -e "s|,\]|]|"

# The RTL files are the design file's unless RTL_FILES is given.
# $(call equivalence,WORK_DIR,SYNTH_NETLIST,LAYOUT_NETLIST,STAGES_DIR,DEFINES[,RTL_FILES])
equivalence = rm -rf $(1) && mkdir -p $(1)/ref $(1)/synth $(1)/layout && \
	cp -r $(4) $(1)/stages && \
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach d,$(5),-D $(d)) \
		$(foreach l,$(EQUIV_LIBS),--lib $(l)) --remove-port scan_out --findings $(1)/ref.findings \
		-o $(1)/ref/$(DESIGN).v $(or $(6),$(RTL_FILES)) > $(1)/ref.log 2>&1 && \
	$(PYTHON) scripts/drop_port.py scan_out $(2) $(1)/synth/$(DESIGN).v && \
	$(PYTHON) scripts/drop_port.py scan_out $(3) $(1)/layout/$(DESIGN).v && \
	$(call equivalence_job,rtl) > $(1)/rtl.yaml && \
	$(call equivalence_job,layout) > $(1)/layout.yaml && \
	cd $(1) && for proof in rtl layout; do \
		$(EQUIV_TOOL) --config $$proof.yaml > $$proof.log 2>&1; status=$$?; \
		grep "Verdict" $$proof.log; \
		if [ $$status -ne 0 ]; then echo "equivalence $$proof: exit $$status, not proved"; exit 1; fi; \
	done

# The figures that a layout proof's unread instances are held against, in
# words of our own: the job's libraries and held inputs, and the report's
# dropped instances and stores, golden first.
# $(call equivalence_figures,WORK_DIR,PROOF)
equivalence_figures = $(PYTHON) -c 'import json, sys, yaml; \
	job = yaml.safe_load(open(sys.argv[1] + ".yaml")); counted = json.load(open(sys.argv[1] + ".json"))["counted"]; \
	print("\n".join(["library " + path for path in job["liberty_files"]] \
		+ [f"held {name} {value}" for name, value in job["constants"].items()] \
		+ ["dropped %d %d" % tuple(counted["instances_dropped"]), "stores %d %d" % tuple(counted["stores"])]))' $(1)/$(2)

# TOOLS PRESENT
# CI asks for this before it builds anything. The default goal is kept,
# because this file is included ahead of it.
TOOLS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: tools-present
tools-present:
	@status=0; for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; status=1; }; done; exit $$status

.DEFAULT_GOAL := $(TOOLS_DEFAULT_GOAL)
