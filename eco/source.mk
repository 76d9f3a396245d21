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

# The copy is made again only when the hash of its inputs changes.
$(ECO_SRC).key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Fuzz is refused, so a hunk whose context has changed stops the copy.
$(ECO_SRC)/dpin.json $(ECO_SRC)/dpin4.json &: $(ECO_SRC).key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< $(ECO_PATCH) > $(ECO_SRC).patch.log 2>&1 \
		|| { cat $(ECO_SRC).patch.log; echo "eco-source: $(ECO_PATCH) does not apply cleanly"; rm -rf $(ECO_SRC); exit 1; }
	$(PYTHON) eco/design_copy.py design.json $(ECO_SRC) > $(ECO_SRC)/dpin.json
	$(PYTHON) eco/design_copy.py designs/dpin4.json $(ECO_SRC) > $(ECO_SRC)/dpin4.json
