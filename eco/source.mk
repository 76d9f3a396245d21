# RELEASE 1.3 SOURCES
# The committed RTL, model, bench and documents are release 1.2. Release 1.3 is
# a copy of them with eco/packet_gap.patch applied, and design files whose
# paths point into the copy.
ECO_SRC    ?= build/eco/src
ECO_PATCH  ?= eco/packet_gap.patch
ECO_COPIED := rtl model tb doc designs design.json
ECO_INPUTS  = $(ECO_PATCH) eco/source.mk eco/design_copy.py $(sort $(shell find $(ECO_COPIED) -type f))

.PHONY: eco-source

eco-source: $(ECO_SRC)/dpin.json $(ECO_SRC)/dpin4.json

# The copy is made again only when the hash of its inputs changes. Both
# cells share it, so two makes in one tree take turns through a lock, and the
# second finds the copy made and leaves it.
ECO_LOCK = $(ECO_SRC).lock

$(ECO_SRC).key: FORCE
	@mkdir -p $(@D)
	@flock $(ECO_LOCK) sh -c 'sha256sum $(ECO_INPUTS) | sha256sum > $@.new; \
		if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi'

# Fuzz is refused, so a hunk whose context has changed stops the copy.
$(ECO_SRC)/dpin.json $(ECO_SRC)/dpin4.json &: $(ECO_SRC).key
	flock $(ECO_LOCK) $(MAKE) --no-print-directory -f eco/source.mk eco-copy PYTHON=$(PYTHON) ECO_SRC=$(ECO_SRC) ECO_PATCH=$(ECO_PATCH)

.PHONY: eco-copy

eco-copy:
	if cmp -s $(ECO_SRC).key $(ECO_SRC)/made.key; then echo "eco-source: the copy is current"; exit 0; fi; \
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
	{ patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< $(ECO_PATCH) > $(ECO_SRC).patch.log 2>&1 \
		|| { cat $(ECO_SRC).patch.log; echo "eco-source: $(ECO_PATCH) does not apply cleanly"; rm -rf $(ECO_SRC); exit 1; }; } && \
	$(PYTHON) eco/design_copy.py design.json $(ECO_SRC) > $(ECO_SRC)/dpin.json && \
	$(PYTHON) eco/design_copy.py designs/dpin4.json $(ECO_SRC) > $(ECO_SRC)/dpin4.json && \
	cp $(ECO_SRC).key $(ECO_SRC)/made.key
