# TOOLS
SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck
LAYOUT_HOOKS ?= tools/hooks.tcl

# SYNTHESIS
SIGNOFF_SDC_DIR ?= /opt/signoff

# $(call synthesize,OUT_DIR,SDC,PARAMS)
synthesize = mkdir -p $(1) && \
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(1) SYNTH_SDC=$(2) SYNTH_PARAMS="$(3)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_MACROS="$(MACROS)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# LAYOUT
# $(call layout,SCRIPT,INPUT,OUT_DIR,NAME)
layout = mkdir -p $(3) && \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(FLOW_SDC) \
	FLOW_INPUT=$(2) FLOW_OUT=$(3) FLOW_NAME=$(4) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(3)/$(4).log $(1) > /dev/null \
	|| { tail -20 $(3)/$(4).log; exit 1; }

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# EQUIVALENCE
# The reference is the RTL as word-level cells with the scan outputs taken
# off; the candidate is a copy of a layout netlist without them. The checker
# refuses inputs in its working folder and paths through links, so it runs in
# the real folder with its inputs one level below.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach kind,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# $(call equivalence,WORK_DIR,NETLIST,STAGES_DIR,PARAMS)
equivalence = rm -rf $(1) && mkdir -p $(1)/ref $(1)/net && \
	cp -r $(3) $(1)/stages && \
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach p,$(4),-G $(p)) \
		$(foreach l,$(EQUIV_LIBS),--lib $(l)) --remove-port scan_out \
		-o $(1)/ref/$(DESIGN).v $(RTL_FILES) > $(1)/ref.log 2>&1 && \
	$(PYTHON) scripts/drop_port.py scan_out $(2) $(1)/net/$(DESIGN).v && \
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' \
		-e "s|@LIBS@|$(foreach l,$(EQUIV_LIBS),'$(l)',)|" tools/equivalence.yaml.in \
		| sed -e "s|,\]|]|" > $(1)/job.yaml && \
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1; \
	status=$$?; tail -5 $(1)/equivalence.log; \
	if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
