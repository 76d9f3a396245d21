DESIGN       := dpin
BUILD        := build/$(DESIGN)
THREADS      ?= 8
NUM_STREAMS  ?= 3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
MACROS       := fakeregfile_128x64 fakeregfile_64x64

# The 128x64 register file is laid out with a run-time copy of its view whose
# supply rails stand back from the pins (scripts/macro_lef.py).
MACRO_LEFS   := $(BUILD)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

RTL_FILES    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC     ?= constraints/dpin_flow.sdc
SIGNOFF      ?= signoff

include tools/tools.mk

.PHONY: all synth floorplan place-global place cts route eco gds eqcheck fpcheck fpcheck-bad \
        ci-flow ci check early clean FORCE
.DELETE_ON_ERROR:

all: place

# STAGE KEYS
# A stage reruns only when its key changes. The key is a hash of its input
# files, its settings and the key of the stage before it, so a touched but
# unchanged file reruns nothing.
# $(call stage_key,KEY_FILE,FILES,UPSTREAM_KEY,WORDS)
define stage_key
$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@{ cat $(3) /dev/null; sha256sum $(2); echo "$(4)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/setup.tcl flow/settings.tcl tools/hooks.tcl

$(eval $(call stage_key,$(BUILD)/synth/.key,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl,,NUM_STREAMS=$(NUM_STREAMS)))
$(eval $(call stage_key,$(BUILD)/floorplan/.floorplan.key,$(FLOW_COMMON) flow/floorplan.tcl scripts/macro_lef.py,$(BUILD)/synth/.key))
$(eval $(call stage_key,$(BUILD)/floorplan/.pdn.key,flow/pdn.tcl,$(BUILD)/floorplan/.floorplan.key))
$(eval $(call stage_key,$(BUILD)/floorplan/.scan.key,flow/scan_swap.tcl,$(BUILD)/floorplan/.pdn.key))
$(eval $(call stage_key,$(BUILD)/place/.global.key,flow/place.tcl,$(BUILD)/floorplan/.scan.key))
$(eval $(call stage_key,$(BUILD)/place/.stitched.key,flow/scan_stitch.tcl,$(BUILD)/place/.global.key))
$(eval $(call stage_key,$(BUILD)/place/.placed.key,flow/detail_place.tcl,$(BUILD)/place/.stitched.key))
$(eval $(call stage_key,$(BUILD)/cts/.key,flow/cts.tcl,$(BUILD)/place/.placed.key))
$(eval $(call stage_key,$(BUILD)/route/.key,flow/route.tcl,$(BUILD)/cts/.key))
$(eval $(call stage_key,$(BUILD)/gds/.key,scripts/gds_merge.py,$(BUILD)/route/.key))

# SYNTHESIS
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/.key
	$(call synthesize,$(BUILD)/synth,$(FLOW_SDC),NUM_STREAMS=$(NUM_STREAMS))
	$(PYTHON) scripts/vt_share.py $@ > $(BUILD)/synth/vt_share.txt || { cat $(BUILD)/synth/vt_share.txt; exit 1; }
	cat $(BUILD)/synth/vt_share.txt

# FLOORPLAN, POWER GRID AND SCAN SWAP
floorplan: $(BUILD)/floorplan/scan.odb

$(BUILD)/lef/fakeregfile_128x64.lef: scripts/macro_lef.py
	mkdir -p $(@D)
	$(PYTHON) scripts/macro_lef.py $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $@

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/.floorplan.key $(BUILD)/synth/$(DESIGN).v $(BUILD)/lef/fakeregfile_128x64.lef
	$(call layout,flow/floorplan.tcl,$(BUILD)/synth/$(DESIGN).v,$(BUILD)/floorplan,floorplan)

$(BUILD)/floorplan/pdn.odb: $(BUILD)/floorplan/.pdn.key $(BUILD)/floorplan/floorplan.odb
	$(call layout,flow/pdn.tcl,$(BUILD)/floorplan/floorplan.odb,$(BUILD)/floorplan,pdn)

$(BUILD)/floorplan/scan.odb: $(BUILD)/floorplan/.scan.key $(BUILD)/floorplan/pdn.odb
	$(call layout,flow/scan_swap.tcl,$(BUILD)/floorplan/pdn.odb,$(BUILD)/floorplan,scan)

# PLACEMENT
place-global: $(BUILD)/place/stitched.odb

place: $(BUILD)/place/placed.png

$(BUILD)/place/global.odb: $(BUILD)/place/.global.key $(BUILD)/floorplan/scan.odb
	$(call layout,flow/place.tcl,$(BUILD)/floorplan/scan.odb,$(BUILD)/place,global)

$(BUILD)/place/stitched.odb: $(BUILD)/place/.stitched.key $(BUILD)/place/global.odb
	$(call layout,flow/scan_stitch.tcl,$(BUILD)/place/global.odb,$(BUILD)/place,stitched)

$(BUILD)/place/placed.odb: $(BUILD)/place/.placed.key $(BUILD)/place/stitched.odb
	$(call layout,flow/detail_place.tcl,$(BUILD)/place/stitched.odb,$(BUILD)/place,placed)
	$(PYTHON) scripts/vt_share.py $(BUILD)/place/placed.v

$(BUILD)/place/placed.png: $(BUILD)/place/placed.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" \
		IMAGE_DEF=$(BUILD)/place/placed.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 \
		openroad -exit -no_splash scripts/layout_image.tcl > $(BUILD)/place/image.log 2>&1

# CLOCK TREE, ROUTING AND GDS
cts: $(BUILD)/cts/cts.odb

$(BUILD)/cts/cts.odb: $(BUILD)/cts/.key $(BUILD)/place/placed.odb
	$(call layout,flow/cts.tcl,$(BUILD)/place/placed.odb,$(BUILD)/cts,cts)

route: $(BUILD)/route/route.odb

$(BUILD)/route/route.odb: $(BUILD)/route/.key $(BUILD)/cts/cts.odb
	$(call layout,flow/route.tcl,$(BUILD)/cts/cts.odb,$(BUILD)/route,route)

# A round of timing repair on the routed layout, with sign-off's extraction
# when ECO_SPEF names it.
ECO_SPEF ?=
export ECO_SPEF

eco: $(BUILD)/route/route.odb
	$(call layout,flow/eco.tcl,$(BUILD)/route/route.odb,$(BUILD)/eco,eco)

gds: $(BUILD)/gds/$(DESIGN).gds

$(BUILD)/gds/$(DESIGN).gds: $(BUILD)/gds/.key $(BUILD)/route/route.odb
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" $(PYTHON) scripts/gds_merge.py $(BUILD)/route/route.def $@ > $(@D)/gds.log 2>&1

# EQUIVALENCE
# The stitched netlist of global placement against the RTL, by way of the
# synthesis netlist.
EQ_NETLIST ?= $(BUILD)/place/stitched.v

eqcheck: $(BUILD)/place/stitched.odb $(BUILD)/synth/$(DESIGN).v
	@$(call equivalence,$(shell realpath -m $(BUILD))/eqcheck,$(abspath $(BUILD)/synth/$(DESIGN).v),$(abspath $(EQ_NETLIST)),$(abspath $(BUILD)/synth/stages),NUM_STREAMS=$(NUM_STREAMS))

# FLOORPLAN AND SCAN TARGETS
# Keep-outs and halos are read on the legal placement, since global
# placement still lets cells overlap the macros.
FPCHECK_DEF ?= $(BUILD)/place/placed.def

fpcheck: $(BUILD)/place/placed.odb
	$(PYTHON) scripts/fpcheck.py --def $(FPCHECK_DEF) --floorplan $(BUILD)/floorplan/floorplan.def \
		--size $(BUILD)/floorplan/size.txt --chains $(BUILD)/place/chains.txt \
		--settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

# The same check on a copy with one macro rotated must fail.
fpcheck-bad: $(BUILD)/place/placed.odb
	mkdir -p $(BUILD)/fpcheck_bad
	$(PYTHON) tests/cases/fpcheck_rotated_macro/make_case.py $(FPCHECK_DEF) $(BUILD)/fpcheck_bad/rotated.def
	! $(PYTHON) scripts/fpcheck.py --def $(BUILD)/fpcheck_bad/rotated.def --floorplan $(BUILD)/floorplan/floorplan.def \
		--size $(BUILD)/floorplan/size.txt --chains $(BUILD)/place/chains.txt \
		--settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef > $(BUILD)/fpcheck_bad/fpcheck.log
	grep "only R0 (N) and MY (FN) are allowed" $(BUILD)/fpcheck_bad/fpcheck.log

# CONTINUOUS INTEGRATION
ci-flow:
	$(MAKE) synth
	$(MAKE) place-global
	$(MAKE) eqcheck
	$(MAKE) fpcheck
	$(MAKE) fpcheck-bad

check:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out build/signoff/$(DESIGN).check

early: $(BUILD)/place/placed.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/place/placed.def

ci:
	$(MAKE) check
	$(MAKE) ci-flow
	$(MAKE) early

clean:
	rm -rf $(BUILD)
