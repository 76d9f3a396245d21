# DESIGN selects the cell: dpin (three streams, the release) or dpin4 (four
# streams), both from the same RTL. Each has its own design file, sign-off
# configuration and build folder.
DESIGN       ?= dpin
DESIGN_JSON  := $(if $(filter dpin,$(DESIGN)),design.json,designs/$(DESIGN).json)
BUILD        := build/$(DESIGN)
export FLOW_DESIGN := $(DESIGN)
THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
MACROS       := fakeregfile_128x64 fakeregfile_64x64

# The 128x64 register file is laid out with a run-time copy of its view whose
# supply rails stand back from the pins (scripts/macro_lef.py).
MACRO_LEFS   := $(BUILD)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

RTL_FILES    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
RTL_DEFINES  := $(shell $(PYTHON) -c "import json; print(' '.join(f'{k}={v}' for k, v in (json.load(open('$(DESIGN_JSON)')).get('defines') or {}).items()))")
FLOW_SDC     ?= constraints/dpin_flow.sdc
SIGNOFF      ?= signoff

include tools/tools.mk
include scripts/checks.mk
include scripts/shift_power.mk
include scripts/shift_ir.mk
include scripts/spares.mk
include tests/packet_gap/gap_sim.mk

.PHONY: all synth floorplan place-global place cts forward route eco gds floorplan-image views views-bad equivalence fpcheck fpcheck-bad vt-share-bad \
        metal-check metal-check-bad \
        ci-flow ci ci-level check early signoff signoff-level signoff-run clean FORCE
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

FLOW_COMMON := flow/setup.tcl flow/settings.tcl tools/hooks.tcl $(wildcard flow/settings_$(DESIGN).tcl)

$(eval $(call stage_key,$(BUILD)/synth/.key,$(RTL_FILES) $(FLOW_SDC) $(wildcard constraints/*.tcl) tools/synth.tcl,,$(RTL_DEFINES)))
$(eval $(call stage_key,$(BUILD)/floorplan/.floorplan.key,$(FLOW_COMMON) flow/floorplan.tcl scripts/macro_lef.py,$(BUILD)/synth/.key))
$(eval $(call stage_key,$(BUILD)/floorplan/.pdn.key,flow/pdn.tcl,$(BUILD)/floorplan/.floorplan.key))
$(eval $(call stage_key,$(BUILD)/floorplan/.scan.key,flow/scan_swap.tcl,$(BUILD)/floorplan/.pdn.key))
$(eval $(call stage_key,$(BUILD)/place/.global.key,flow/place.tcl,$(BUILD)/floorplan/.scan.key))
$(eval $(call stage_key,$(BUILD)/place/.spares.key,flow/spares.tcl flow/scan_domains.tcl,$(BUILD)/place/.global.key))
$(eval $(call stage_key,$(BUILD)/place/.stitched.key,flow/scan_stitch.tcl flow/scan_domains.tcl,$(BUILD)/place/.spares.key))
$(eval $(call stage_key,$(BUILD)/place/.placed.key,flow/detail_place.tcl,$(BUILD)/place/.stitched.key))
$(eval $(call stage_key,$(BUILD)/cts/.key,flow/cts.tcl,$(BUILD)/place/.placed.key))
$(eval $(call stage_key,$(BUILD)/forward/.key,flow/forward.tcl,$(BUILD)/cts/.key))
$(eval $(call stage_key,$(BUILD)/route/.key,flow/route.tcl,$(BUILD)/forward/.key))
$(eval $(call stage_key,$(BUILD)/eco/.key,flow/eco.tcl,$(BUILD)/route/.key))
$(eval $(call stage_key,$(BUILD)/gds/.key,scripts/gds_merge.py,$(BUILD)/eco/.key))

# SYNTHESIS
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/.key
	$(call synthesize,$(BUILD)/synth,$(FLOW_SDC),$(RTL_DEFINES))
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

# Spare cell clusters go in after global placement, so that their flops
# join the chains and the clock trees.
$(BUILD)/place/spares.odb: $(BUILD)/place/.spares.key $(BUILD)/place/global.odb
	$(call layout,flow/spares.tcl,$(BUILD)/place/global.odb,$(BUILD)/place,spares)

$(BUILD)/place/stitched.odb: $(BUILD)/place/.stitched.key $(BUILD)/place/spares.odb
	$(call layout,flow/scan_stitch.tcl,$(BUILD)/place/spares.odb,$(BUILD)/place,stitched)

$(BUILD)/place/placed.odb: $(BUILD)/place/.placed.key $(BUILD)/place/stitched.odb
	$(call layout,flow/detail_place.tcl,$(BUILD)/place/stitched.odb,$(BUILD)/place,placed)
	$(PYTHON) scripts/vt_share.py $(BUILD)/place/placed.v

$(BUILD)/place/placed.png: $(BUILD)/place/placed.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" \
		IMAGE_DEF=$(BUILD)/place/placed.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 \
		openroad -exit -no_splash scripts/layout_image.tcl > $(BUILD)/place/image.log 2>&1

# The routed picture for the README.
route-image: $(BUILD)/eco/route.png

$(BUILD)/eco/route.png: $(BUILD)/eco/.key scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" \
		IMAGE_DEF=$(BUILD)/eco/eco.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 IMAGE_ROUTES=1 \
		openroad -exit -no_splash scripts/layout_image.tcl > $(BUILD)/eco/image.log 2>&1

# The floorplan picture for the README, drawn from a copy of the routed DEF
# with the routing left out.
floorplan-image: $(BUILD)/picture/floorplan.png

$(BUILD)/picture/floorplan.png: $(BUILD)/eco/eco.odb scripts/floorplan_image.py flow/settings.tcl
	mkdir -p $(@D)
	cp $(BUILD)/eco/eco.def $(@D)/route.def
	$(PYTHON) scripts/floorplan_image.py $(@D)/route.def $@ $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(MACRO_LEFS)

# CLOCK TREE, ROUTING AND GDS
cts: $(BUILD)/cts/cts.odb

$(BUILD)/cts/cts.odb: $(BUILD)/cts/.key $(BUILD)/place/placed.odb
	$(call layout,flow/cts.tcl,$(BUILD)/place/placed.odb,$(BUILD)/cts,cts)

# The forwarded clock ports are tapped from the trees at the arrival of
# their port registers.
forward: $(BUILD)/forward/forward.odb

$(BUILD)/forward/forward.odb: $(BUILD)/forward/.key $(BUILD)/cts/cts.odb
	$(call layout,flow/forward.tcl,$(BUILD)/cts/cts.odb,$(BUILD)/forward,forward)

route: $(BUILD)/route/route.odb

$(BUILD)/route/route.odb: $(BUILD)/route/.key $(BUILD)/forward/forward.odb
	$(call layout,flow/route.tcl,$(BUILD)/forward/forward.odb,$(BUILD)/route,route)

# The last round of timing repair, on the routed layout with its extracted
# wires. Its layout is the one that sign-off reads and the views come from.
eco: $(BUILD)/eco/eco.odb

$(BUILD)/eco/eco.odb: $(BUILD)/eco/.key $(BUILD)/route/route.odb
	$(call layout,flow/eco.tcl,$(BUILD)/route/route.odb,$(BUILD)/eco,eco)

gds: $(BUILD)/gds/$(DESIGN).gds

$(BUILD)/gds/$(DESIGN).gds: $(BUILD)/gds/.key $(BUILD)/eco/eco.odb
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" $(PYTHON) scripts/gds_merge.py $(BUILD)/eco/eco.def $@ > $(@D)/gds.log 2>&1

# HAND-OFF VIEWS
# Every view comes from the routed database that sign-off reads. The timing
# views are written one corner a session, in the high and the low mode.
HANDOFF_ODB  = $(BUILD)/eco/eco.odb
HANDOFF_DEF  = $(BUILD)/eco/eco.def
HANDOFF_SPEF = $(BUILD)/eco/eco.spef
HANDOFF_GDS  = $(BUILD)/gds/$(DESIGN).gds
VIEWS        := $(BUILD)/views
VIEW_WORK    := $(BUILD)/viewgen
VIEW_CORNERS := SS TT FF
VIEW_MODES   := high low shift
HANDOFF_SDC  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner)_low.lib)
VIEW_FILES   := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).def $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
                $(TIMING_VIEWS) $(HANDOFF_SDC) $(VIEWS)/pins.rst $(VIEWS)/spares.rst

views: $(VIEW_FILES) $(VIEW_WORK)/check.log

$(VIEWS)/$(DESIGN).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# The routed DEF is the start of any later metal-only change (signoff/NAME_metal.toml).
$(VIEWS)/$(DESIGN).def: $(HANDOFF_ODB)
	mkdir -p $(@D)
	cp $(HANDOFF_DEF) $@

$(VIEWS)/$(DESIGN).spef: $(HANDOFF_ODB)
	mkdir -p $(@D)
	cp $(HANDOFF_SPEF) $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(HANDOFF_ODB) flow/abstract.tcl flow/settings.tcl
	mkdir -p $(VIEWS)
	export VIEWS_DIR=$(VIEWS); $(call layout,flow/abstract.tcl,$(HANDOFF_ODB),$(VIEW_WORK),abstract)

$(VIEWS)/spares.rst: $(HANDOFF_ODB) scripts/spare_report.py
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_report.py table --def $(HANDOFF_DEF) --out $@ $(SPARE_INPUTS)

$(VIEWS)/pins.rst: $(HANDOFF_ODB) scripts/pin_table.py
	mkdir -p $(@D)
	$(PYTHON) scripts/pin_table.py $(HANDOFF_DEF) > $@

# The hand-off constraints stand alone. Each mode's constraints are read on
# the routed layout at one corner, and every port budget is written against
# the register pin that the sign-off procedures chose at that corner, so
# there is one file per mode and corner. openroad reads the DEF here, as
# sign-off does, because the layout tool takes another branch of those
# procedures, which chose other pins.
# $(call handoff_sdc,MODE,CORNER)
define handoff_sdc
$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(HANDOFF_ODB) $(wildcard constraints/*) flow/handoff_sdc.tcl flow/settings.tcl
	mkdir -p $$(@D) $(VIEW_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_FILE=$$@ \
		VIEW_DEF=$(HANDOFF_DEF) VIEW_SPEF=$(HANDOFF_SPEF) \
		openroad -exit -no_splash -threads 1 -log $(VIEW_WORK)/sdc_$(1)_$(2).log flow/handoff_sdc.tcl > /dev/null \
		|| { tail -20 $(VIEW_WORK)/sdc_$(1)_$(2).log; exit 1; }
	! grep -E 'WARNING STA-[0-9]+\] .*not found' $(VIEW_WORK)/sdc_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# The timing views are written from a copy of the hand-off constraints of
# their mode and corner without the input driving cell, because the model
# would count that cell into every arc and the top adds its own driver.
MODEL_SDC := $(VIEW_WORK)/sdc

$(MODEL_SDC)/%.sdc: $(VIEWS)/%.sdc
	mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

# $(call timing_view,CORNER,MODE,FILE)
define timing_view
$(VIEWS)/$(3): $(HANDOFF_ODB) $(MODEL_SDC)/$(DESIGN)_$(2)_$(1).sdc flow/timing_model.tcl flow/settings.tcl
	mkdir -p $$(@D)
	export VIEW_CORNER=$(1) VIEW_SDC=$(MODEL_SDC)/$(DESIGN)_$(2)_$(1).sdc VIEW_SPEF=$(HANDOFF_SPEF) VIEW_FILE=$$@; \
	$$(call layout,flow/timing_model.tcl,$(HANDOFF_ODB),$(VIEW_WORK),$(basename $(3)))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner),high,$(DESIGN)_$(corner).lib)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner),low,$(DESIGN)_$(corner)_low.lib)))

# VIEW CHECKS
# openroad reads the abstract back and sta the timing views and the netlist.
# The pin table in the hand-off notes must be the one the layout gives.
VIEW_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach kind,SEQ INVBUF SIMPLE AO OA,\
	$(lastword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*))))) \
	$(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The hand-off constraints are read back in sessions of VIEW_JOBS at a time,
# each with about 1.3 GB.
VIEW_JOBS ?= 9

# $(call check_views,VIEWS_DIR,WORK_DIR)
check_views = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" $(PYTHON) scripts/check_views.py --def $(HANDOFF_DEF) \
	--design $(DESIGN) --settings flow/settings.tcl --views $(1) --work $(2) --cell-libs $(VIEW_CELL_LIBS) \
	--mode high $(foreach corner,$(VIEW_CORNERS),$(corner)=$(1)/$(DESIGN)_$(corner).lib) \
	--mode low $(foreach corner,$(VIEW_CORNERS),$(corner)=$(1)/$(DESIGN)_$(corner)_low.lib) \
	--sdc-modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --constraints constraints --hidden $(SIGNOFF_SDC_DIR) --jobs $(VIEW_JOBS)

# The hand-off notes keep each cell's pin table.
HANDOFF_PINS := doc/handoff_pins$(if $(filter-out dpin,$(DESIGN)),_$(DESIGN)).rst

$(VIEW_WORK)/check.log: $(VIEW_FILES) $(HANDOFF_PINS) scripts/check_views.py scripts/lef_readback.tcl scripts/liberty_readback.tcl \
	scripts/sdc_readback.tcl $(wildcard constraints/*)
	cmp $(VIEWS)/$(DESIGN).gds $(HANDOFF_GDS)
	diff -u $(HANDOFF_PINS) $(VIEWS)/pins.rst || { echo "views: $(HANDOFF_PINS) is not the layout's pin table"; exit 1; }
	$(call check_views,$(VIEWS),$(VIEW_WORK)/check) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The same checks on a copy must fail. The copy has an obstruction over the
# notch, the slow view in place of the fast one, and hand-off constraints
# that source the sign-off procedures, change a budget, name a missing port,
# end short or are missing.
VIEWS_BAD := $(VIEW_WORK)/bad

views-bad: views
	rm -rf $(VIEWS_BAD) && cp -r $(VIEWS) $(VIEWS_BAD)
	$(PYTHON) tests/cases/views_notch_obstruction/make_case.py $(VIEWS)/$(DESIGN).lef $(VIEWS_BAD)/$(DESIGN).lef
	cp $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS_BAD)/$(DESIGN)_FF.lib
	sed -i 's/^library ($(DESIGN)_SS)/library ($(DESIGN)_FF)/' $(VIEWS_BAD)/$(DESIGN)_FF.lib
	$(PYTHON) tests/cases/views_handoff_sdc/make_case.py $(VIEWS_BAD) $(DESIGN)
	! $(call check_views,$(VIEWS_BAD),$(VIEWS_BAD)/check) > $(VIEWS_BAD)/check.log 2>&1
	grep "obstructions lie in the notch" $(VIEWS_BAD)/check.log
	grep "high mode: .* clock-to-output arcs out of corner order" $(VIEWS_BAD)/check.log
	grep "constraints high SS: line [0-9]*: not an SDC command: source" $(VIEWS_BAD)/check.log
	grep "constraints high SS: line [0-9]*: not an SDC command: at_mean_arrival" $(VIEWS_BAD)/check.log
	grep "constraints low FF: dp_inputs setup slack" $(VIEWS_BAD)/check.log
	grep "constraints high TT: .*'ahb_hsel_n' not found" $(VIEWS_BAD)/check.log
	grep "constraints shift FF: lines from [0-9]* on are not read" $(VIEWS_BAD)/check.log
	grep "no hand-off constraints $(VIEWS_BAD)/$(DESIGN)_shift_TT.sdc" $(VIEWS_BAD)/check.log

# EQUIVALENCE
# The stitched netlist of global placement against the RTL, by way of the
# synthesis netlist.
EQ_NETLIST ?= $(BUILD)/place/stitched.v

equivalence: $(BUILD)/place/stitched.odb $(BUILD)/synth/$(DESIGN).v
	@$(call equivalence,$(shell realpath -m $(BUILD))/equivalence,$(abspath $(BUILD)/synth/$(DESIGN).v),$(abspath $(EQ_NETLIST)),$(abspath $(BUILD)/synth/stages),$(RTL_DEFINES))

# UNREAD INSTANCES
# The instances of a layout proof's candidate that reach no output port, box
# pin or read register pin with the proof's inputs held, by kind. The count is
# held against the proof's own figures and reads the netlists that the proof
# took, so make equivalence must run first.
# $(call unread_instances,PROOF_DIR,OUT_DIR,CANDIDATE)
unread_instances = mkdir -p $(2) && $(call equivalence_figures,$(1),layout) > $(2)/layout.figures && \
	$(PYTHON) scripts/unread_instances.py --figures $(2)/layout.figures --golden $(1)/synth/$(DESIGN).v \
		--candidate $(3) > $(2)/unread.log

.PHONY: unread-instances unread-instances-bad

unread-instances:
	$(call unread_instances,$(BUILD)/equivalence,$(BUILD)/unread,$(BUILD)/equivalence/layout/$(DESIGN).v) \
		|| { cat $(BUILD)/unread/unread.log; exit 1; }
	cat $(BUILD)/unread/unread.log

# A copy of the placement proof's candidate in which one spare flop drives a
# register's D pin must fail, because one more register is then read than in
# the golden.
unread-instances-bad:
	mkdir -p $(BUILD)/unread_bad
	$(PYTHON) tests/cases/unread_spare_flop_read/make_case.py $(BUILD)/equivalence/layout/$(DESIGN).v \
		$(BUILD)/unread_bad/read.v
	! { $(call unread_instances,$(BUILD)/equivalence,$(BUILD)/unread_bad,$(BUILD)/unread_bad/read.v); }
	cat $(BUILD)/unread_bad/unread.log
	grep "FAIL registers read: " $(BUILD)/unread_bad/unread.log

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

# The SLVT share check must refuse a netlist with 40% of its cells in SLVT.
vt-share-bad: $(BUILD)/synth/$(DESIGN).v
	mkdir -p $(BUILD)/vt_share_bad
	$(PYTHON) tests/cases/vt_share_slvt/make_case.py $< $(BUILD)/vt_share_bad/slvt.v
	! $(PYTHON) scripts/vt_share.py $(BUILD)/vt_share_bad/slvt.v > $(BUILD)/vt_share_bad/vt_share.log
	grep "FAIL, SLVT above" $(BUILD)/vt_share_bad/vt_share.log

# CONTINUOUS INTEGRATION
ci-flow:
	$(MAKE) synth
	$(MAKE) place-global
	$(MAKE) equivalence
	$(MAKE) fpcheck
	$(MAKE) fpcheck-bad
	$(MAKE) vt-share-bad

check:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).check

early: $(BUILD)/place/placed.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/place/placed.def

# Both cells, one after the other, so that each keeps the threads it is given.
LEVELS ?= dpin dpin4

ci-level:
	$(MAKE) check
	$(MAKE) ci-flow
	$(MAKE) early

ci:
	@status=0; for level in $(LEVELS); do \
		$(MAKE) --no-print-directory ci-level DESIGN=$$level || { echo "ci: $$level FAILED"; status=1; }; \
	done; exit $$status

# SIGN-OFF
# Every stage whose key has changed is rebuilt, up to the GDS and the views,
# then the own checks and the full sign-off run follow, in that order, since
# the own checks read the layout without rebuilding it. With make -k the sign-off run still follows a
# failed own check.
# The run is kept out of any recipe line that calls make, because make -n runs
# such lines.
ifeq ($(CI),true)
ifneq ($(filter signoff signoff-level signoff-run,$(MAKECMDGOALS)),)
$(error make signoff runs the full sign-off, which CI leaves out)
endif
endif

# make signoff takes every level in turn; DESIGN=NAME with signoff-level
# takes one.
.NOTPARALLEL: signoff signoff-level
signoff-level: views own-checks layout-checks signoff-run

signoff:
	@status=0; for level in $(LEVELS); do \
		$(MAKE) --no-print-directory -k signoff-level DESIGN=$$level || { echo "signoff: $$level FAILED"; status=1; }; \
	done; exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run's figures.
SIGNOFF_ARGS ?=

signoff-run: views
	$(SIGNOFF) run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_ARGS)

# The floorplan and scan check and the SLVT share on the routed layout, and
# the cycle-exact PACKET_GAP cases.
.PHONY: layout-checks

layout-checks: $(BUILD)/eco/eco.odb
	@status=0; \
	$(MAKE) --no-print-directory fpcheck FPCHECK_DEF=$(BUILD)/eco/eco.def || status=1; \
	$(PYTHON) scripts/vt_share.py $(BUILD)/eco/eco.v || status=1; \
	$(MAKE) --no-print-directory gap-sim || status=1; \
	exit $$status

# METAL-ONLY CONFIGURATION
# Each cell's metal-only configuration is run on the released layout and on
# a copy with one spare cell moved by one site, which must fail. Sign-off
# refuses a start that is the final layout itself, so the released layout
# is given as a copy that differs by one DEF comment line.
METAL_WORK := build/metal/$(DESIGN)

metal-check: $(BUILD)/eco/eco.odb
	mkdir -p $(METAL_WORK)
	sed '/^DESIGN /a # copy of the released layout, no change' $(BUILD)/eco/eco.def > $(METAL_WORK)/unchanged.def
	$(SIGNOFF) run signoff/$(DESIGN)_metal.toml --only frozen -D layout_def=$(METAL_WORK)/unchanged.def -D released_def=$(BUILD)/eco/eco.def \
		--out build/signoff/$(DESIGN)_metal.unchanged

metal-check-bad: $(BUILD)/eco/eco.odb
	mkdir -p $(METAL_WORK)
	$(PYTHON) tests/cases/metal_spare_moved/make_case.py $(BUILD)/eco/eco.def $(METAL_WORK)/moved.def
	! $(SIGNOFF) run signoff/$(DESIGN)_metal.toml --only frozen -D layout_def=$(METAL_WORK)/moved.def -D released_def=$(BUILD)/eco/eco.def \
		--out build/signoff/$(DESIGN)_metal.moved > $(METAL_WORK)/moved.log 2>&1
	cat $(METAL_WORK)/moved.log
	grep -q "^FAIL  *frozen" $(METAL_WORK)/moved.log
	grep -q "fail base_layers: .*spare_" $(METAL_WORK)/moved.log

clean:
	rm -rf $(BUILD)
