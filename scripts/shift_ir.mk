# STATIC IR DROP IN SHIFT
# Our own solve of the routed grid, first held to sign-off's IR figure on the
# high-mode power of the same layout, then run on the average shift power. The
# default goal is kept, because this file is included ahead of it.
SHIFT_IR_DEFAULT_GOAL := $(.DEFAULT_GOAL)
SIGNOFF_RUN   ?= build/signoff/$(DESIGN)
SHIFT_POWER   ?= $(CHECKS)/shift_power/instances.tsv
IR_DEF        ?= $(CHECK_DEF)
IR_SUPPLY     ?= 0.7
IR_LIMIT_PCT  ?= 2

# Sign-off adds its macro power to each register file's own Liberty power, so
# the calibration does the same. REGFILE_MODE=replaced takes the fixed power
# alone, as the specification words it.
REGFILE_POWER := fakeregfile_128x64=0.004 fakeregfile_64x64=0.0025
REGFILE_MODE  ?= added
SHIFT_IR      := $(CHECKS)/shift_ir
SHIFT_IR_BAD  := $(CHECKS)/shift_ir_bad

.PHONY: ir-calibrate ir-calibrate-bad shift-ir shift-ir-bad

# $(call shift_ir_grid,OUT_DIR,POWER_TSV,DEF[,REGISTER_FILE_POWER])
shift_ir_grid = $(PYTHON) scripts/shift_ir.py prepare --power $(2) --layout $(3) --macro-power $(or $(4),$(REGFILE_POWER)) \
		--macro-mode $(REGFILE_MODE) --rules $(PLATFORM_DIR)/rcx_patterns.rules --out $(1) && { \
	IR_DEF=$(3) IR_POWER=$(1)/power.txt IR_OUT=$(1) IR_SUPPLY=$(IR_SUPPLY) \
	$(call grid_analysis,scripts/shift_ir.tcl,$(1)/grid.log); } && \
	OMP_NUM_THREADS=$(GRID_THREADS) OPENBLAS_NUM_THREADS=$(GRID_THREADS) \
	$(PYTHON) scripts/shift_ir.py solve --out $(1) --supply $(IR_SUPPLY)

# $(call shift_ir_judge,MODE,OUT_DIR)
shift_ir_judge = $(PYTHON) scripts/shift_ir.py judge --mode $(1) --out $(2) --supply $(IR_SUPPLY) \
	--signoff $(SIGNOFF_RUN) --calibration $(SHIFT_IR)/calibration/summary.txt --limit-pct $(IR_LIMIT_PCT)

# The summary holds the lines of both steps, as far as they have run.
shift_ir_summary = cat $(SHIFT_IR)/calibration/summary.txt $(SHIFT_IR)/shift/summary.txt > $(SHIFT_IR)/summary.txt 2> /dev/null

# CALIBRATION
ir-calibrate:
	$(call shift_ir_grid,$(SHIFT_IR)/calibration,$(SIGNOFF_RUN)/power/instances.tsv,$(IR_DEF))
	$(call shift_ir_judge,calibration,$(SHIFT_IR)/calibration); status=$$?; \
		$(call shift_ir_summary); exit $$status

# Sign-off's power doubled must fall outside the tolerance, a sign-off report
# in another wording must stop the comparison, and a layout without its VDD
# block pins must stop the analysis. A grid with a pin cut off or a floating
# piece of metal must stop the solve.
REGFILE_DOUBLED := fakeregfile_128x64=0.008 fakeregfile_64x64=0.005

ir-calibrate-bad:
	mkdir -p $(SHIFT_IR_BAD)/doubled $(SHIFT_IR_BAD)/no_vdd_pins
	$(PYTHON) tests/cases/shift_ir_doubled_power/make_case.py $(SIGNOFF_RUN)/power/instances.tsv \
		$(SHIFT_IR_BAD)/doubled/instances.tsv
	$(call shift_ir_grid,$(SHIFT_IR_BAD)/doubled,$(SHIFT_IR_BAD)/doubled/instances.tsv,$(IR_DEF),$(REGFILE_DOUBLED))
	! $(call shift_ir_judge,calibration,$(SHIFT_IR_BAD)/doubled) > $(SHIFT_IR_BAD)/doubled/judge.txt
	grep "^FAIL VDD drop .* outside" $(SHIFT_IR_BAD)/doubled/judge.txt
	grep "^FAIL VSS drop .* outside" $(SHIFT_IR_BAD)/doubled/judge.txt
	$(PYTHON) tests/cases/shift_ir_unread_report/make_case.py $(SIGNOFF_RUN) $(SHIFT_IR_BAD)/unread_report
	! $(PYTHON) scripts/shift_ir.py judge --mode calibration --out $(SHIFT_IR_BAD)/doubled \
		--supply $(IR_SUPPLY) --signoff $(SHIFT_IR_BAD)/unread_report 2> $(SHIFT_IR_BAD)/unread_report/judge.txt
	grep "unread drop/VDD item" $(SHIFT_IR_BAD)/unread_report/judge.txt
	$(PYTHON) tests/cases/shift_ir_no_vdd_pins/make_case.py $(IR_DEF) $(SHIFT_IR_BAD)/no_vdd_pins/route.def
	! ( $(call shift_ir_grid,$(SHIFT_IR_BAD)/no_vdd_pins,$(SIGNOFF_RUN)/power/instances.tsv,$(SHIFT_IR_BAD)/no_vdd_pins/route.def) )
	grep "net VDD has no block pin shapes" $(SHIFT_IR_BAD)/no_vdd_pins/grid.log
	$(PYTHON) tests/cases/shift_ir_cut_pin/make_case.py $(SHIFT_IR_BAD)/doubled $(SHIFT_IR_BAD)/cut
	! $(PYTHON) scripts/shift_ir.py solve --out $(SHIFT_IR_BAD)/cut/pin --supply $(IR_SUPPLY) 2> $(SHIFT_IR_BAD)/cut/pin/solve.log
	grep "instance pins have no path to a feed" $(SHIFT_IR_BAD)/cut/pin/solve.log
	! $(PYTHON) scripts/shift_ir.py solve --out $(SHIFT_IR_BAD)/cut/island --supply $(IR_SUPPLY) 2> $(SHIFT_IR_BAD)/cut/island/solve.log
	grep "nodes have no path to a feed" $(SHIFT_IR_BAD)/cut/island/solve.log

# SHIFT
# The figure is written even when the calibration has not passed, but the
# target then fails.
shift-ir:
	$(call shift_ir_grid,$(SHIFT_IR)/shift,$(SHIFT_POWER),$(IR_DEF))
	$(call shift_ir_judge,shift,$(SHIFT_IR)/shift); status=$$?; \
		$(call shift_ir_summary); exit $$status

# The shift power with rows of placed logic cells left out must stop the
# analysis.
shift-ir-bad:
	mkdir -p $(SHIFT_IR_BAD)/missing_rows
	$(PYTHON) tests/cases/shift_ir_missing_rows/make_case.py $(SHIFT_POWER) $(SHIFT_IR_BAD)/missing_rows/instances.tsv
	! ( $(call shift_ir_grid,$(SHIFT_IR_BAD)/missing_rows,$(SHIFT_IR_BAD)/missing_rows/instances.tsv,$(IR_DEF)) )
	grep "placed cells with signal pins have no row in the power file" $(SHIFT_IR_BAD)/missing_rows/grid.log

.DEFAULT_GOAL := $(SHIFT_IR_DEFAULT_GOAL)
