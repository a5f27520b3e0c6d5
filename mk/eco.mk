# ECO 1
# The functional change of release 1.4 stands in eco/ as patches against
# release 1.3's RTL, bench, model and design description, which stay as
# released. The patched copy is rebuilt whenever a patch or a patched file
# changes, and sign-off reads it through its own design description.
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(shell find rtl tb tests model -type f 2>/dev/null | sort) design.json

$(eval $(call stamp,$(ECO_DIR)/src.sha,$(ECO_PATCHES) $(ECO_ORIGINALS) scripts/eco_design.py))
$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) $@
	touch $@

eco-source: $(ECO_DIR)/design.json
.PHONY: eco-source

# CASES OF THE PATCHED COPY
# The patched model writes the cases again, and the copy's case files must
# equal them; its self-checks then replay every case of the copy.
eco-cases-check: $(ECO_DIR)/design.json
	rm -rf $(ECO_DIR)/cases
	$(PYTHON) $(ECO_SRC)/model/make_cases.py --out $(ECO_DIR)/cases
	diff -r $(ECO_SRC)/tests/cases $(ECO_DIR)/cases
	$(PYTHON) $(ECO_SRC)/model/test_model.py

.PHONY: eco-cases-check
