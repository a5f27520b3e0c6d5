comma := ,
FLOW_THREADS ?= 8
BUILD ?= build
# Extra options of the whole sign-off runs, such as --record after a change
# that moves their figures.
SIGNOFF_FLAGS ?=
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

TILE_RTL := $(sort $(wildcard rtl/besra_tile_*.v)) rtl/besra_tile.v
TOP_RTL := $(TILE_RTL) rtl/besra_reset_sync.v rtl/besra_clock_gate.v rtl/besra_bank.v \
           $(sort $(wildcard rtl/besra_tc_*.v)) rtl/besra_tc.v
LAYOUT_LIB := flow/lib/kit.tcl flow/lib/pins.tcl flow/lib/report.tcl flow/lib/scan.tcl flow/lib/spares.tcl
TILE_VIEWS := $(BUILD)/besra_tile/views
TILE_VIEW_FILES := $(TILE_VIEWS)/besra_tile.lef $(TILE_VIEWS)/besra_tile_ss.lib $(TILE_VIEWS)/besra_tile_clock_ff.tcl \
    $(TILE_VIEWS)/besra_tile_scan.tcl

.PHONY: FORCE
FORCE:

# A step reruns only when the content of its inputs changes: its stamp holds
# their checksums and is rewritten only when one of them differs.
# $(call stamp,STAMP,FILES)
define stamp
$(1): FORCE $(2)
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call laypnr_stage,LEVEL,STAGE,SCRIPT,NETLIST[,ENVIRONMENT])
define laypnr_stage
	@mkdir -p $(BUILD)/$(1)/logs
	cd $(CURDIR) && $(5) FLOW_BUILD=$(BUILD)/$(1) FLOW_NETLIST=$(4) FLOW_THREADS=$(FLOW_THREADS) FLOW_TILE_VIEWS=$(TILE_VIEWS) \
	    FLOW_HOLD_REPAIR=$(HOLD_REPAIR) \
	    laypnr -exit $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || (tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1)
	@grep -h '^stage\|^setup\|^hold\|^cells' $(BUILD)/$(1)/reports/$(2).summary.txt 2>/dev/null || true
endef

# SYNTHESIS
# $(call synthesis,LEVEL,RTL,BLACKBOXES,MACRO_LIBS)
define synthesis
$(eval $(call stamp,$(BUILD)/$(1)/synth/inputs.sha,$(2) flow/$(1)/func.sdc flow/$(1)/ports.sdc $(wildcard flow/$(1)/band_inputs.tcl) tools/synth.tcl $(4)))
$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha
	@mkdir -p $(BUILD)/$(1)/logs
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_THREADS=$(FLOW_THREADS) SYNTH_CACHE=$(BUILD)/liberty_cache \
	SYNTH_RTL="$(2)" SYNTH_SDC=flow/$(1)/func.sdc SYNTH_BLACKBOXES="$(3)" SYNTH_MACRO_LIBS="$(4)" \
	    gatesyn tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 || (tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1)
	@cat $(BUILD)/$(1)/synth/results.txt
synth-$(1): $(BUILD)/$(1)/synth/synth.v
.PHONY: synth-$(1)
endef

# LAYOUT STAGES
# Every stage reads the level's settings, the shared scripts and the
# constraints besides its own script and the database before it.
# $(call layout,LEVEL,NETLIST,EXTRA_INPUTS)
define layout
$(1)_SETTINGS := $(LAYOUT_LIB) $(wildcard flow/$(1)/*.sdc) flow/$(1)/setup.tcl $(3)
$(eval $(call stamp,$(BUILD)/$(1)/floorplan.sha,$(2) $$($(1)_SETTINGS) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/$(1)/pins.tcl))
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/floorplan.sha
	$(call laypnr_stage,$(1),1_floorplan,flow/$(1)/floorplan.tcl,$(2))

$(eval $(call stamp,$(BUILD)/$(1)/scan.sha,$(BUILD)/$(1)/1_floorplan.odb $$($(1)_SETTINGS) flow/$(1)/scan.tcl))
$(BUILD)/$(1)/2_scan.odb: $(BUILD)/$(1)/scan.sha
	$(call laypnr_stage,$(1),2_scan,flow/$(1)/scan.tcl,$(2))

$(eval $(call stamp,$(BUILD)/$(1)/place.sha,$(BUILD)/$(1)/2_scan.odb $$($(1)_SETTINGS) flow/$(1)/place.tcl))
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.sha
	$(call laypnr_stage,$(1),3_place,flow/$(1)/place.tcl,$(2))

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
scan-$(1): $(BUILD)/$(1)/2_scan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
.PHONY: floorplan-$(1) scan-$(1) place-$(1)
endef

# LATER STAGES
# Clock tree, routing and fill of a hardened level. They read both corners,
# so their inputs also hold the corner scripts.
# $(call later_stage,LEVEL,STAGE,PREVIOUS,SCRIPT,NETLIST)
define later_stage
$(eval $(call stamp,$(BUILD)/$(1)/$(2).sha,$(BUILD)/$(1)/$(3).odb $$($(1)_SETTINGS) flow/lib/corners.tcl flow/lib/clock_report.tcl $(4)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	$(call laypnr_stage,$(1),$(2),$(4),$(5))
endef

# VIEWS
# One session a corner, from the final database, with laypnr's timer set as
# the sign-off timer times (tools/views_timer.tcl).
VIEW_TIMER := tools/views_timer.tcl
# Options of the router's own hold repair (hold_repair.tcl).
HOLD_REPAIR := tools/hold_repair.tcl
# $(call views,LEVEL,FINAL,NETLIST)
define views
$(eval $(call stamp,$(BUILD)/$(1)/views.sha,$(BUILD)/$(1)/$(2).odb $$($(1)_SETTINGS) flow/$(1)/views.tcl $(VIEW_TIMER)))
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.sha
	$(call laypnr_stage,$(1),views_ss,flow/$(1)/views.tcl,$(3),FLOW_CORNER=SS FLOW_VIEW_TIMER=$(VIEW_TIMER))
	$(call laypnr_stage,$(1),views_tt,flow/$(1)/views.tcl,$(3),FLOW_CORNER=TT FLOW_VIEW_TIMER=$(VIEW_TIMER))
	$(call laypnr_stage,$(1),views_ff,flow/$(1)/views.tcl,$(3),FLOW_CORNER=FF FLOW_VIEW_TIMER=$(VIEW_TIMER))
$(BUILD)/$(1)/views/$(1)_ss.lib $(BUILD)/$(1)/views/$(1)_tt.lib $(BUILD)/$(1)/views/$(1)_ff.lib: $(BUILD)/$(1)/views/$(1).lef ;
views-$(1): $(BUILD)/$(1)/views/$(1).lef
.PHONY: views-$(1)
endef

$(eval $(call synthesis,besra_tile,$(TILE_RTL),,))
$(eval $(call layout,besra_tile,$(BUILD)/besra_tile/synth/synth.v,flow/lib/scan_order.tcl flow/lib/scan_ports.tcl flow/lib/scan_tree.tcl flow/lib/nets.tcl flow/lib/stream.tcl flow/lib/hold.tcl \
    flow/besra_tile/band_inputs.tcl))
TILE_NETLIST := $(BUILD)/besra_tile/synth/synth.v
$(eval $(call later_stage,besra_tile,4_cts,3_place,flow/besra_tile/cts.tcl,$(TILE_NETLIST)))
$(eval $(call later_stage,besra_tile,5_route,4_cts,flow/besra_tile/route.tcl,$(TILE_NETLIST)))
$(eval $(call later_stage,besra_tile,6_final,5_route,flow/besra_tile/finish.tcl,$(TILE_NETLIST)))
$(eval $(call views,besra_tile,6_final,$(TILE_NETLIST)))
$(TILE_VIEWS)/besra_tile_clock_ff.tcl $(TILE_VIEWS)/besra_tile_scan.tcl: $(TILE_VIEWS)/besra_tile.lef ;
$(BUILD)/besra_tile/6_final.gds $(BUILD)/besra_tile/6_final.def: $(BUILD)/besra_tile/6_final.odb ;
cts-besra_tile: $(BUILD)/besra_tile/4_cts.odb
route-besra_tile: $(BUILD)/besra_tile/5_route.odb
final-besra_tile: $(BUILD)/besra_tile/6_final.odb
.PHONY: cts-besra_tile route-besra_tile final-besra_tile
$(eval $(call synthesis,besra_tc,$(TOP_RTL),besra_tile,$(KIT_LIB)/fakeram_256x64.lib $(TILE_VIEWS)/besra_tile_ss.lib))
$(eval $(call layout,besra_tc,$(BUILD)/besra_tc/synth/synth.v,$(TILE_VIEW_FILES)))

# GLOBAL ROUTE OF THE TOP
$(eval $(call stamp,$(BUILD)/besra_tc/groute.sha,$(BUILD)/besra_tc/3_place.odb $(besra_tc_SETTINGS) flow/besra_tc/route.tcl))
$(BUILD)/besra_tc/4_groute.odb: $(BUILD)/besra_tc/groute.sha
	$(call laypnr_stage,besra_tc,4_groute,flow/besra_tc/route.tcl,$(BUILD)/besra_tc/synth/synth.v)
groute-besra_tc: $(BUILD)/besra_tc/4_groute.odb
.PHONY: groute-besra_tc

# PICTURES
# Pictures are cut to 64 colours, which keeps them small for the repository.
# $(call picture,LEVEL,STAGE,LEFS[,NAME])
define picture
runs/$(1)_$(or $(4),$(2)).png: $(BUILD)/$(1)/$(2).odb flow/lib/image.tcl
	@mkdir -p runs
	IMAGE_DEF=$(BUILD)/$(1)/$(2).def IMAGE_LEFS="$(3)" IMAGE_WIDTH=480 IMAGE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/lib/image.tcl > $(BUILD)/$(1)/logs/$(2).image.log 2>&1 || (tail $(BUILD)/$(1)/logs/$(2).image.log; exit 1)
	convert $$@ -colors 64 $$@
image-$(1): runs/$(1)_$(or $(4),$(2)).png
.PHONY: image-$(1)
endef

$(eval $(call picture,besra_tile,3_place,))
$(eval $(call picture,besra_tile,6_final,,route))
$(eval $(call picture,besra_tc,3_place,$(KIT_LEF)/fakeram_256x64.lef $(TILE_VIEWS)/besra_tile.lef))

# EQUIVALENCE
# The proof runs in the real build folder with its inputs one folder below.
EQ_LIBS := $(foreach group,SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
    AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
    SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz,$(KIT_LIB)/asap7sc7p5t_$(group))
EQ_TILE := $(shell realpath -m $(BUILD))/besra_tile/eqcheck

eqcheck-besra_tile: $(BUILD)/besra_tile/synth/synth.v
	rm -rf $(EQ_TILE)
	mkdir -p $(EQ_TILE)/in
	gatesyn ref --top besra_tile -o $(EQ_TILE)/in/ref.v --findings $(EQ_TILE)/in/findings.txt $(TILE_RTL) \
	    > $(EQ_TILE)/ref.log 2>&1 || (tail $(EQ_TILE)/ref.log; exit 1)
	cp $(BUILD)/besra_tile/synth/synth.v $(EQ_TILE)/in/net.v
	cp -r $(BUILD)/besra_tile/synth/hints $(EQ_TILE)/in/hints
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'besra_tile'"; \
	  echo "verilog_design2_top: 'besra_tile'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQ_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock_gates: as_enables"; \
	  echo "clock: ['clk_core']"; \
	  echo "hints: ['in/hints']"; \
	  echo "report_json: 'report.json'"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 3600" ) > $(EQ_TILE)/job.yaml
	cd $(EQ_TILE) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
.PHONY: eqcheck-besra_tile

# The landing checks name the proof by its step, not by its tool.
equiv-besra_tile: eqcheck-besra_tile
.PHONY: equiv-besra_tile

# FLOORPLAN CHECK
# The check reads a level's DEF with the LEFs of its macros. The spare cell
# faults of mk/checks.mk edit copies of the placed DEF with the same LEFs.
FLOORPLAN_LEFS_besra_tile :=
FLOORPLAN_LEFS_besra_tc := $(KIT_LEF)/fakeram_256x64.lef $(TILE_VIEWS)/besra_tile.lef
# $(call floorplan_check_command,LEVEL,DEF)
floorplan_check_command = FLOW_TILE_VIEWS=$(TILE_VIEWS) FLOW_HOLD_REPAIR=$(HOLD_REPAIR) CHECK_LEVEL=$(1) CHECK_DEF=$(2) \
    CHECK_LEFS="$(FLOORPLAN_LEFS_$(1))" CHECK_SYNTH=$(BUILD)/$(1)/synth/results.txt openroad -exit scripts/check_floorplan.tcl
# $(call spare_fault_command,LEVEL,FAULT,FOLDER)
spare_fault_command = SPARE_FAULT=$(2) SPARE_FAULT_DEF=$(BUILD)/$(1)/3_place.def SPARE_FAULT_OUT=$(3) \
    SPARE_FAULT_LEFS="$(FLOORPLAN_LEFS_$(1))" openroad -threads 1 -exit scripts/spare_faults.tcl

# $(call floorplan_check,LEVEL,STAGE)
define floorplan_check
check-floorplan-$(1): $(BUILD)/$(1)/$(2).odb
	$(call floorplan_check_command,$(1),$(BUILD)/$(1)/$(2).def) > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; \
	    status=$$$$?; grep -E '^(FAIL|chains on|synthesized|spare|check_floorplan|$(1):)' $(BUILD)/$(1)/logs/check_floorplan.log; \
	    grep -q '^check_floorplan: all' $(BUILD)/$(1)/logs/check_floorplan.log && exit $$$$status || exit 1
.PHONY: check-floorplan-$(1)
endef

$(eval $(call floorplan_check,besra_tile,3_place))
$(eval $(call floorplan_check,besra_tc,3_place))

# CONGESTION MAP OF THE TOP
runs/besra_tc_4_groute_congestion.png: $(BUILD)/besra_tc/4_groute.odb flow/lib/congestion.tcl
	@mkdir -p runs
	IMAGE_DEF=$(BUILD)/besra_tc/3_place.def IMAGE_LEFS="$(KIT_LEF)/fakeram_256x64.lef $(TILE_VIEWS)/besra_tile.lef" \
	IMAGE_LAYERS=M2-M7 IMAGE_MAP_LAYERS="M6 M7" IMAGE_WIDTH=480 IMAGE_THREADS=$(FLOW_THREADS) IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit flow/lib/congestion.tcl > $(BUILD)/besra_tc/logs/congestion.log 2>&1 \
	    || (tail $(BUILD)/besra_tc/logs/congestion.log; exit 1)
	for map in $@ $(@:.png=_M6.png) $(@:.png=_M7.png); do convert $$map -colors 64 $$map; done
congestion-besra_tc: runs/besra_tc_4_groute_congestion.png
.PHONY: congestion-besra_tc

# SIGN-OFF OF THE TILE
# The whole run, on the routed tile; the top's run needs it to have passed.
signoff-besra_tile: $(BUILD)/besra_tile/6_final.odb
	$(SIGNOFF) run signoff/besra_tile.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/besra_tile
.PHONY: signoff-besra_tile

# WHOLE LEVELS
flow-besra_tile: final-besra_tile check-floorplan-besra_tile image-besra_tile views-besra_tile
flow-besra_tc: groute-besra_tc check-floorplan-besra_tc image-besra_tc congestion-besra_tc
.PHONY: flow-besra_tile flow-besra_tc
