# SPARE CELLS
# Like the other own checks, these read the routed layout as the flow left it.
SPARES_DEFAULT_GOAL := $(.DEFAULT_GOAL)
SPARES_FILE   ?= $(BUILD)/place/spares.txt
SPARE_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
SPARE_INPUTS   = --spares $(SPARES_FILE) --chains $(CHECK_CHAINS) \
	--settings flow/settings.tcl $(wildcard flow/settings_$(DESIGN).tcl) --lef $(SPARE_LEFS)

.PHONY: spare-report spare-report-bad spare-report-used-bad spare-table

spare-report:
	$(PYTHON) scripts/spare_report.py check --def $(CHECK_DEF) --out $(CHECKS)/spares/report.txt $(SPARE_INPUTS)

# The cluster whose cells would be left furthest from the others is taken
# out of a copy of the layout. The report must miss the cluster and fail the
# reach on the very cell that the case generator found worst.
spare-report-bad:
	mkdir -p $(CHECKS)/spares_bad
	$(PYTHON) tests/cases/spare_cluster_removed/make_case.py $(CHECK_DEF) $(SPARES_FILE) \
		$(CHECKS)/spares_bad/removed.def $(CHECKS)/spares_bad/expect.txt $(SPARE_LEFS)
	! $(PYTHON) scripts/spare_report.py check --def $(CHECKS)/spares_bad/removed.def $(SPARE_INPUTS) \
		> $(CHECKS)/spares_bad/report.txt
	grep "^FAIL" $(CHECKS)/spares_bad/report.txt
	cluster=$$(sed -n 's/^cluster //p' $(CHECKS)/spares_bad/expect.txt); \
	region=$$(sed -n 's/^region //p' $(CHECKS)/spares_bad/expect.txt); \
	cell=$$(sed -n 's/^cell //p' $(CHECKS)/spares_bad/expect.txt); \
	grep -qF "FAIL cluster $$cluster (" $(CHECKS)/spares_bad/report.txt && \
	grep -F "FAIL reach $$region: " $(CHECKS)/spares_bad/report.txt | grep -qF "($$cell at "

# One used spare gate of a layout after a metal-only change gets one input
# back on its cluster's tie net in a copy of the layout, while its output
# still drives its net. The report must fail that very cell as neither free
# nor used. CHECK_DEF must hold a used spare (the release layouts hold none,
# and the case generator then stops, which fails the target).
spare-report-used-bad:
	mkdir -p $(CHECKS)/spares_used_bad
	$(PYTHON) tests/cases/spare_used_input_tied/make_case.py $(CHECK_DEF) \
		$(CHECKS)/spares_used_bad/tied.def $(CHECKS)/spares_used_bad/expect.txt $(SPARE_LEFS)
	! $(PYTHON) scripts/spare_report.py check --def $(CHECKS)/spares_used_bad/tied.def $(SPARE_INPUTS) \
		> $(CHECKS)/spares_used_bad/report.txt
	grep "^FAIL" $(CHECKS)/spares_used_bad/report.txt
	cell=$$(sed -n 's/^cell //p' $(CHECKS)/spares_used_bad/expect.txt); \
	pin=$$(sed -n 's/^pin //p' $(CHECKS)/spares_used_bad/expect.txt); \
	tie=$$(sed -n 's/^tie //p' $(CHECKS)/spares_used_bad/expect.txt); \
	test -n "$$cell" && test -n "$$pin" && test -n "$$tie" && \
	grep -F "FAIL $$cell " $(CHECKS)/spares_used_bad/report.txt | \
		grep -qF "but its input $$pin is still on the tie net $$tie: neither free nor used"

spare-table:
	$(PYTHON) scripts/spare_report.py table --def $(CHECK_DEF) --out $(CHECKS)/spares/spares.rst $(SPARE_INPUTS)

.DEFAULT_GOAL := $(SPARES_DEFAULT_GOAL)
