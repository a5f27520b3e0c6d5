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

# EDIT LIST
# The cones of the changed and added registers, cut from the patched
# netlist, with the cells and nets that the ECO is expected to add and
# reroute.
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef) build/besra_tile/views/besra_tile.lef
$(eval $(call stamp,build/besra_tc_eco1/edits.sha,build/besra_tc_eco1/synth/synth.v build/besra_tc/synth/registers.tsv \
    eco/registers.txt scripts/eco_cones.py $(ECO_LEFS)))
build/besra_tc_eco1/edits.tcl: build/besra_tc_eco1/edits.sha
	$(PYTHON) scripts/eco_cones.py --netlist build/besra_tc_eco1/synth/synth.v \
	    --registers build/besra_tc_eco1/synth/registers.tsv --base-registers build/besra_tc/synth/registers.tsv \
	    --changes eco/registers.txt $(addprefix --lef ,$(ECO_LEFS)) --edits $@ --report build/besra_tc_eco1/edits.txt
eco-edits: build/besra_tc_eco1/edits.tcl
.PHONY: eco-edits

# START OF THE ECO
# The ECO starts from release 1.3's top as make rebuilds it. Its final DEF,
# and the tile's layout and views, must equal those of release 1.3's release
# run (runs 21 and 22, commit fcced76), whose checksums eco/release_1_3.sha256
# holds. The fault run changes one byte of a copy of the top's DEF.
check-eco-start: build/besra_tc/8_final.odb build/besra_tile/views/besra_tile.lef
	sha256sum --strict -c eco/release_1_3.sha256

check-eco-start-fault: build/besra_tc/8_final.odb
	rm -rf build/eco1/start_fault && mkdir -p build/eco1/start_fault
	sed '1s/^/#/' build/besra_tc/8_final.def > build/eco1/start_fault/8_final.def
	sed 's|build/besra_tc/8_final.def|build/eco1/start_fault/8_final.def|' eco/release_1_3.sha256 > build/eco1/start_fault/sums
	if sha256sum --strict -c build/eco1/start_fault/sums; then echo "check-eco-start-fault: a changed DEF passed"; exit 1; \
	else echo "check-eco-start-fault: the changed DEF fails the start check, as it must"; fi
.PHONY: check-eco-start check-eco-start-fault

# CHECKS AND HAND-OFF OF THE ECO'D TOP
# Every project check, on the ECO'd top's sign-off output with the released
# tile's; the idle-power run takes the patched bench. The floorplan checks
# read the placed databases of the same build, which are release 1.3's: the
# ECO keeps the floorplan and placement (its frozen check), and
# check-scan-shift holds the ECO'd chains within one flop.
ECO_CHECK_VARS := CHECK_TOP=build/signoff/besra_tc_eco1 CHECK_TOP_GDS=build/besra_tc_eco1/eco_3_final.gds \
    CHECK_TOP_VIEWS=build/besra_tc_eco1/views CHECKS_BUILD=build/checks_eco1 CHECK_BENCH=build/eco1/src/tb/besra_tc_tb.sv
checks-eco1: build/eco1/design.json
	@status=0; $(MAKE) --no-print-directory check-eco-except || status=1; \
	    $(MAKE) --no-print-directory checks $(ECO_CHECK_VARS) || status=1; exit $$status

# The hand-off folder from the ECO'd top and the released tile.
ECO_HANDOFF_VARS := HANDOFF_LAYOUTS="eco-final views-besra_tc_eco1" TOP_SIGNOFF=build/signoff/besra_tc_eco1 \
    HANDOFF_TOP_GDS=build/besra_tc_eco1/eco_3_final.gds HANDOFF_TOP_VIEWS=build/besra_tc_eco1/views
handoff-eco1:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

# The ECO after the check of its start.
eco1:
	$(MAKE) --no-print-directory check-eco-start
	$(MAKE) --no-print-directory eco-final
.PHONY: checks-eco1 handoff-eco1 eco1

# CASES OF THE PATCHED COPY
# The patched model writes the cases again, and the copy's case files must
# equal them; its self-checks then replay every case of the copy.
eco-cases-check: $(ECO_DIR)/design.json
	rm -rf $(ECO_DIR)/cases
	$(PYTHON) $(ECO_SRC)/model/make_cases.py --out $(ECO_DIR)/cases
	diff -r $(ECO_SRC)/tests/cases $(ECO_DIR)/cases
	$(PYTHON) $(ECO_SRC)/model/test_model.py

.PHONY: eco-cases-check

# EXCEPTIONS OF THE FROZEN CHECK
# The configuration lists the flops that the ECO adds and the start cells that
# it removes; check-eco-except holds that list to the ECO's own records, and
# eco-except writes it anew from them.
ECO_FROZEN = $(PYTHON) scripts/eco_frozen.py --config signoff/besra_tc_eco1.toml \
    --removed build/besra_tc_eco1/removed_cells.txt --edits build/besra_tc_eco1/edits.tcl
check-eco-except: build/besra_tc_eco1/eco_1_patch.odb
	$(ECO_FROZEN)
eco-except: build/besra_tc_eco1/eco_1_patch.odb
	$(ECO_FROZEN) --write
.PHONY: check-eco-except eco-except
