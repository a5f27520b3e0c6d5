# ECO 1 OF THE TOP
# The patched copy is synthesized with the top's own script and settings, into
# a build folder of its own; the ECO's stages start from release 1.3's routed
# top as make rebuilds it.
ECO_BUILD := $(BUILD)/besra_tc_eco1
ECO_RTL := $(addprefix build/eco1/src/,$(TOP_RTL))

$(ECO_RTL): build/eco1/design.json ;

$(eval $(call stamp,$(ECO_BUILD)/synth/inputs.sha,$(ECO_RTL) flow/besra_tc/func.sdc flow/besra_tc/ports.sdc tools/synth.tcl \
    $(KIT_LIB)/fakeram_256x64.lib $(TILE_VIEWS)/besra_tile_ss.lib))
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth/inputs.sha
	@mkdir -p $(ECO_BUILD)/logs
	SYNTH_TOP=besra_tc SYNTH_OUT=$(ECO_BUILD)/synth SYNTH_THREADS=$(FLOW_THREADS) SYNTH_CACHE=$(BUILD)/liberty_cache \
	SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=flow/besra_tc/func.sdc SYNTH_BLACKBOXES="besra_tile" \
	SYNTH_MACRO_LIBS="$(KIT_LIB)/fakeram_256x64.lib $(TILE_VIEWS)/besra_tile_ss.lib" \
	    gatesyn tools/synth.tcl > $(ECO_BUILD)/logs/synth.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/synth.log; exit 1)
	@cat $(ECO_BUILD)/synth/results.txt
synth-besra_tc_eco1: $(ECO_BUILD)/synth/synth.v
.PHONY: synth-besra_tc_eco1

# ECO STAGES
# Each from the database of the one before; the first from release 1.3's
# final top.
ECO_SETTINGS = $(besra_tc_SETTINGS) $(TOP_LAYOUT_LIB) $(HOLD_REPAIR) tools/eco_route.tcl flow/lib/eco.tcl flow/besra_tc_eco1/setup.tcl \
    $(TILE_VIEWS)/besra_tile_ff.lib $(TILE_VIEWS)/besra_tile_clock_ff.tcl flow/besra_tile/band_inputs.tcl
ECO_ENV := FLOW_ECO_START=$(TOP_BUILD)/8_final.odb FLOW_ECO_EDITS=$(ECO_BUILD)/edits.tcl FLOW_ECO_ROUTE=tools/eco_route.tcl

# $(call eco_stage,STAGE,BEFORE_FILE,SCRIPT,TARGET[,EXTRA_INPUTS])
define eco_stage
$(eval $(call stamp,$(ECO_BUILD)/$(1).sha,$(2) $$(ECO_SETTINGS) $(3) $(5)))
$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).sha
	$$(call laypnr_stage,besra_tc_eco1,$(1),$(3),$(ECO_BUILD)/synth/synth.v,$(ECO_ENV))
$(4): $(ECO_BUILD)/$(1).odb
.PHONY: $(4)
endef

$(eval $(call eco_stage,eco_1_patch,$(TOP_BUILD)/8_final.odb $(ECO_BUILD)/edits.tcl,flow/besra_tc_eco1/patch.tcl,eco-patch))
$(eval $(call eco_stage,eco_2_repair,$(ECO_BUILD)/eco_1_patch.odb,flow/besra_tc_eco1/repair.tcl,eco-repair))
$(eval $(call eco_stage,eco_3_final,$(ECO_BUILD)/eco_2_repair.odb,flow/besra_tc_eco1/final.tcl,eco-final,$(TILE_GDS)))
$(ECO_BUILD)/eco_3_final.gds $(ECO_BUILD)/eco_3_final.def: $(ECO_BUILD)/eco_3_final.odb ;

# SIGN-OFF OF THE ECO'D TOP
signoff-besra_tc_eco1: $(ECO_BUILD)/eco_3_final.odb
	$(SIGNOFF) run signoff/besra_tc_eco1.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/besra_tc_eco1
.PHONY: signoff-besra_tc_eco1

# VIEWS OF THE ECO'D TOP
# As the released top's, from the ECO's final database and the parasitics of
# its whole sign-off run.
ECO_SIGNOFF_SPEF := $(BUILD)/signoff/besra_tc_eco1/parasitics
ECO_VIEW_ENV := $(ECO_ENV) FLOW_VIEW_TIMER=$(VIEW_TIMER)
$(eval $(call stamp,$(ECO_BUILD)/views.sha,$(ECO_BUILD)/eco_3_final.odb $$(ECO_SETTINGS) $(TILE_VIEWS)/besra_tile_tt.lib flow/besra_tc_eco1/views.tcl \
    $(VIEW_TIMER) $(ECO_SIGNOFF_SPEF)/SS.spef $(ECO_SIGNOFF_SPEF)/TT.spef $(ECO_SIGNOFF_SPEF)/FF.spef))
$(ECO_BUILD)/views/besra_tc.lef: $(ECO_BUILD)/views.sha
	$(call laypnr_stage,besra_tc_eco1,views_ss,flow/besra_tc_eco1/views.tcl,$(ECO_BUILD)/synth/synth.v,$(ECO_VIEW_ENV) FLOW_CORNER=SS FLOW_SPEF=$(ECO_SIGNOFF_SPEF)/SS.spef)
	$(call laypnr_stage,besra_tc_eco1,views_tt,flow/besra_tc_eco1/views.tcl,$(ECO_BUILD)/synth/synth.v,$(ECO_VIEW_ENV) FLOW_CORNER=TT FLOW_SPEF=$(ECO_SIGNOFF_SPEF)/TT.spef)
	$(call laypnr_stage,besra_tc_eco1,views_ff,flow/besra_tc_eco1/views.tcl,$(ECO_BUILD)/synth/synth.v,$(ECO_VIEW_ENV) FLOW_CORNER=FF FLOW_SPEF=$(ECO_SIGNOFF_SPEF)/FF.spef)
$(ECO_BUILD)/views/besra_tc_ss.lib $(ECO_BUILD)/views/besra_tc_tt.lib $(ECO_BUILD)/views/besra_tc_ff.lib: $(ECO_BUILD)/views/besra_tc.lef ;
views-besra_tc_eco1: $(ECO_BUILD)/views/besra_tc.lef
.PHONY: views-besra_tc_eco1
