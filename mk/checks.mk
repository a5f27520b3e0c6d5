# INPUTS
# Each level's sign-off output holds its final netlist, DEF, parasitics and
# report.
CHECKS_BUILD ?= build/checks
CHECK_TOP ?= build/signoff/besra_tc
CHECK_TILE ?= build/signoff/besra_tile
CHECK_VIEWS ?= build/besra_tile/views
CHECK_TILE_SYNTH ?= build/besra_tile/synth/results.txt
CHECK_THREADS ?= 3
CHECK_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The cell models for simulation come from the typical Liberty of the
# flavours that the netlists use.
CHECK_MODEL_LIBS := $(foreach flavour,LVT SLVT RVT,$(CHECK_NLDM)/asap7sc7p5t_SEQ_$(flavour)_TT_nldm_220123.lib \
    $(CHECK_NLDM)/asap7sc7p5t_INVBUF_$(flavour)_TT_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(CHECK_NLDM)/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_211120.lib.gz))
CHECK_BANK_MODEL := tb/models/fakeram_256x64.v
CHECK_BENCH ?= tb/besra_tc_tb.sv

# The floorplan checks read each level's placed DEF of the same build; their
# rules stand with the flow's.
PROJECT_CHECKS := flat-timing tile-inputs tile-inputs-fault clock-insertion layout-targets idle-power ir-drop pin-pairs liberty-ports liberty-ports-fault scan-shift seam seam-fault \
    floorplan-besra_tile floorplan-besra_tc spares-fault-besra_tile spares-fault-besra_tc

.PHONY: checks $(addprefix check-,$(PROJECT_CHECKS))

# $(call check_log,NAME,COMMAND) runs COMMAND with its output kept in the build
# folder, and shows it.
define check_log
	@mkdir -p $(CHECKS_BUILD)
	@$(2) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; cat $(CHECKS_BUILD)/$(1).log; \
	    grep -q '^$(1): PASS' $(CHECKS_BUILD)/$(1).log && exit $$status || exit 1
endef

# FLAT TIMING
# Besides the aligned clocks, the macro is timed with the clk_fabric pin
# arriving before and after clk_core by the amounts that the integration notes
# allow (ps).
CHECK_CLOCK_EARLY ?= 25
CHECK_CLOCK_LATE ?= 25

check-flat-timing:
	$(call check_log,flat_timing,FLAT_TOP=$(CHECK_TOP) FLAT_TILE=$(CHECK_TILE) FLAT_BUILD=$(CHECKS_BUILD)/flat_timing \
	    FLAT_JOBS=$(CHECK_THREADS) FLAT_CLOCK_OFFSETS="0 -$(CHECK_CLOCK_EARLY) $(CHECK_CLOCK_LATE)" \
	    sta -no_splash -exit scripts/flat_timing.tcl)

# BAND INPUTS OF THE TILES
# The tile's minimum input delays hold only while the top delivers its band
# inputs no earlier than they say, with the margin of band_inputs.tcl.
# check-tile-inputs-fault claims 20 ps more for every group, and passes only
# when the check then fails.
TILE_INPUT_CHECK = FLAT_TOP=$(CHECK_TOP) FLAT_TILE=$(CHECK_TILE) TILE_INPUTS=flow/besra_tile/band_inputs.tcl \
    sta -no_splash -threads 1 -exit scripts/tile_input_arrival.tcl

check-tile-inputs:
	$(call check_log,tile_input_arrival,FLAT_BUILD=$(CHECKS_BUILD)/tile_inputs $(TILE_INPUT_CHECK))

check-tile-inputs-fault:
	@mkdir -p $(CHECKS_BUILD)
	@FLAT_BUILD=$(CHECKS_BUILD)/tile_inputs_fault TILE_INPUT_CLAIM_PS=20 $(TILE_INPUT_CHECK) > $(CHECKS_BUILD)/tile_inputs_fault.log 2>&1; \
	    status=$$?; grep -v '^Warning' $(CHECKS_BUILD)/tile_inputs_fault.log; \
	    if [ $$status -ne 0 ] && grep -q '^tile_input_arrival: FAIL .* groups arrive earlier' $(CHECKS_BUILD)/tile_inputs_fault.log; then \
	        echo "tile_inputs_fault: PASS the check fails with 20 ps more claimed"; \
	    else echo "tile_inputs_fault: FAIL the check did not fail with 20 ps more claimed"; exit 1; fi
.PHONY: check-tile-inputs-fault

check-clock-insertion:
	$(call check_log,clock_insertion,FLAT_TOP=$(CHECK_TOP) FLAT_TILE=$(CHECK_TILE) \
	    FLAT_BUILD=$(CHECKS_BUILD)/clock_insertion sta -no_splash -threads 1 -exit scripts/clock_insertion.tcl)

# FLOORPLAN, THRESHOLD VOLTAGES AND LAYERS
check-layout-targets:
	$(call check_log,layout_targets,$(PYTHON) scripts/layout_targets.py --tile-netlist $(CHECK_TILE)/layout/final.v \
	    --top-netlist $(CHECK_TOP)/layout/final.v --tile-def $(CHECK_TILE)/layout/final.def \
	    --top-def $(CHECK_TOP)/layout/final.def --tile-synth $(CHECK_TILE_SYNTH))

check-pin-pairs:
	$(call check_log,pin_pairs,$(PYTHON) scripts/pin_pairs.py --def $(CHECK_TOP)/layout/final.def)

# POWER
check-idle-power:
	$(call check_log,idle_power,$(PYTHON) scripts/idle_power.py --top $(CHECK_TOP) --tile $(CHECK_TILE) \
	    --liberty $(CHECK_MODEL_LIBS) --rtl $(CHECK_BENCH) $(CHECK_BANK_MODEL) --build $(CHECKS_BUILD)/idle_power \
	    --threads $(CHECK_THREADS))

check-ir-drop:
	$(call check_log,ir_drop,$(PYTHON) scripts/ir_drop.py --tile $(CHECK_TILE)/report.json --top $(CHECK_TOP)/report.json)

# VIEWS
# Each level's Liberty views against its own routed layout, the top with the
# tile views of the same corner, at a transition of 0 and in use. In use the
# tile takes the slews that the top gives at its pins, and the top the
# transitions that the integration notes give under Hand-off folder,
# Transitions at the pins (ps by corner).
# check-liberty-ports-fault reads the tile's FF view with 15 ps more on every
# entry away from a clock transition of 0, and passes only when the check
# then fails in use and still passes at 0.
CHECK_TOP_VIEWS ?= build/besra_tc/views
CHECK_CLOCK_TRANSITION ?= SS:100 TT:60 FF:45
CHECK_INPUT_TRANSITION ?= SS:65 TT:40 FF:30
CHECK_PORTS_FAULT ?= besra_tile:FF:15
LIBERTY_PORTS = $(PYTHON) scripts/liberty_ports.py --tile $(CHECK_TILE) --tile-views $(CHECK_VIEWS) \
    --top $(CHECK_TOP) --top-views $(CHECK_TOP_VIEWS) --clock-transition '$(CHECK_CLOCK_TRANSITION)' \
    --input-transition '$(CHECK_INPUT_TRANSITION)' --jobs $(CHECK_THREADS)

check-liberty-ports:
	$(call check_log,liberty_ports,$(LIBERTY_PORTS) --build $(CHECKS_BUILD)/liberty_ports)

check-liberty-ports-fault:
	@mkdir -p $(CHECKS_BUILD)
	@$(LIBERTY_PORTS) --build $(CHECKS_BUILD)/liberty_ports_fault --fault $(CHECK_PORTS_FAULT) \
	    > $(CHECKS_BUILD)/liberty_ports_fault.log 2>&1; \
	    status=$$?; cat $(CHECKS_BUILD)/liberty_ports_fault.log; \
	    if [ $$status -ne 0 ] && grep -q '^liberty_ports: FAIL at a transition of 0 largest .* with 0 faults, in use largest .* with [1-9][0-9]* faults, over 12 of 12 views' \
	        $(CHECKS_BUILD)/liberty_ports_fault.log; then \
	        echo "liberty_ports_fault: PASS the check fails in use and passes at 0 with the view shifted ($(CHECK_PORTS_FAULT) ps)"; \
	    else echo "liberty_ports_fault: FAIL the check did not fail in use alone with the view shifted ($(CHECK_PORTS_FAULT) ps)"; exit 1; fi

# SCAN
check-scan-shift:
	$(call check_log,scan_shift,$(PYTHON) scripts/scan_shift.py --top $(CHECK_TOP)/layout/final.v \
	    --tile $(CHECK_TILE)/layout/final.v --liberty $(CHECK_MODEL_LIBS) --models $(CHECK_BANK_MODEL) \
	    --build $(CHECKS_BUILD)/scan_shift --threads $(CHECK_THREADS) --balanced 0-38)

# SEAM BETWEEN TWO CORES
# Two copies of the final top abutted east edge to west edge, a strip of
# CHECK_SEAM_MARGIN um either side of the shared edge, and the flow's KLayout
# DRC deck over the pair and over each copy alone; the stream pins must meet
# their partners and nothing else. check-seam-fault moves one stream pin by
# one track first, and passes only when the seam check then fails.
CHECK_TOP_GDS ?= build/besra_tc/8_final.gds
CHECK_SEAM_MARGIN ?= 5
CHECK_SEAM_FAULT_PIN ?= stream_out_data[100]
SEAM_DRC = $(PYTHON) scripts/seam_drc.py --gds $(CHECK_TOP_GDS) --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
    --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --margin $(CHECK_SEAM_MARGIN)

check-seam:
	$(call check_log,seam_drc,$(SEAM_DRC) --build $(CHECKS_BUILD)/seam_drc)

check-seam-fault:
	@mkdir -p $(CHECKS_BUILD)
	@$(SEAM_DRC) --build $(CHECKS_BUILD)/seam_fault --move-pin '$(CHECK_SEAM_FAULT_PIN)' > $(CHECKS_BUILD)/seam_fault.log 2>&1; \
	    status=$$?; cat $(CHECKS_BUILD)/seam_fault.log; \
	    if [ $$status -ne 0 ] && grep -q '^seam_drc: FAIL .* [1-9][0-9]* pin faults' $(CHECKS_BUILD)/seam_fault.log; then \
	        echo "seam_fault: PASS the seam check fails with $(CHECK_SEAM_FAULT_PIN) moved by one track"; \
	    else echo "seam_fault: FAIL the seam check did not fail on the moved pin"; exit 1; fi

# SPARE CELL FAULTS
# Each fault of scripts/spare_faults.tcl edits a copy of the level's placed
# DEF, or of its spares report, and names the FAIL lines that the floorplan
# check must then print. A fault passes only when the check on its copy ends
# failed with every one of those lines, none of which the check prints on the
# placed DEF itself.
SPARE_FAULTS := gate_removed gate_renamed cell_swapped cell_moved output_loaded input_moved tie_doubled \
    dont_touch_cleared report_missing report_unparsed cluster_removed flop_unchained enable_moved clock_moved

# $(call spares_fault,LEVEL)
define spares_fault
check-spares-fault-$(1): $(BUILD)/$(1)/3_place.odb
	@rm -rf $(CHECKS_BUILD)/spares_fault/$(1)
	@mkdir -p $(CHECKS_BUILD)/spares_fault/$(1)/placed
	@$(call floorplan_check_command,$(1),$(BUILD)/$(1)/3_place.def) > $(CHECKS_BUILD)/spares_fault/$(1)/placed/check_floorplan.log 2>&1; \
	    echo "spares_fault $(1) placed: $$$$(grep '^check_floorplan:' $(CHECKS_BUILD)/spares_fault/$(1)/placed/check_floorplan.log)"
	@failed=""; \
	for fault in $(SPARE_FAULTS); do \
	    folder=$(CHECKS_BUILD)/spares_fault/$(1)/$$$$fault; \
	    if ! $(call spare_fault_command,$(1),$$$$fault,$$$$folder) > $(CHECKS_BUILD)/spares_fault/$(1)/$$$$fault.log 2>&1; then \
	        echo "spares_fault $(1) $$$$fault: FAIL the fault was not made"; failed="$$$$failed $$$$fault"; continue; \
	    fi; \
	    $(call floorplan_check_command,$(1),$$$$folder/3_place.def) > $$$$folder/check_floorplan.log 2>&1; \
	    status=$$$$?; missing=""; first=""; \
	    while read -r pattern; do \
	        line=$$$$(grep -E -m1 -- "$$$$pattern" $$$$folder/check_floorplan.log); \
	        if [ -z "$$$$line" ] || grep -Eq -- "$$$$pattern" $(CHECKS_BUILD)/spares_fault/$(1)/placed/check_floorplan.log; then \
	            missing="$$$$missing '$$$$pattern'"; \
	        fi; \
	        first=$$$${first:-$$$$line}; \
	    done < $$$$folder/expected.txt; \
	    if [ $$$$status -ne 0 ] && [ -s $$$$folder/expected.txt ] && [ -z "$$$$missing" ] && grep -Eq '^check_floorplan: [0-9]+ of [0-9]+ checks FAILED' $$$$folder/check_floorplan.log; then \
	        echo "spares_fault $(1) $$$$fault: PASS $$$$first"; \
	    else \
	        echo "spares_fault $(1) $$$$fault: FAIL the check did not fail with$$$$missing"; failed="$$$$failed $$$$fault"; \
	    fi; \
	done; \
	if [ -n "$$$$failed" ]; then echo "spares_fault_$(1): FAIL$$$$failed"; exit 1; fi; \
	echo "spares_fault_$(1): PASS $(words $(SPARE_FAULTS)) faults"
.PHONY: check-spares-fault-$(1)
endef

$(eval $(call spares_fault,besra_tile))
$(eval $(call spares_fault,besra_tc))

# HOLD BEHIND THE TILES
# A measurement, not a check: hold at FF of the top's ends behind a tile,
# through the tile's view against the flat design. The top takes no extra hold
# margin on those ends while the two agree within its ECO margin.
view-hold-ends:
	$(PYTHON) scripts/view_hold_ends.py --top $(CHECK_TOP) --tile $(CHECK_TILE) --tile-views $(CHECK_VIEWS) \
	    --build $(CHECKS_BUILD)/view_hold_ends --threads $(CHECK_THREADS)
.PHONY: view-hold-ends

# ALL
# One check after another, so that none takes more than its share of
# threads; every check runs even after one has failed.
checks:
	@failed=""; \
	for check in $(addprefix check-,$(PROJECT_CHECKS)) reset-x-test restart-test mutant-faults; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS"
