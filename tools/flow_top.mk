# LATER STAGES OF THE TOP
# Clock tree, detailed route, ECO and final layout of besra_tc, each from the
# database of the stage before, with the same stamps as the earlier stages.
TOP_BUILD := $(BUILD)/besra_tc
TOP_NETLIST := $(TOP_BUILD)/synth/synth.v
TOP_LAYOUT_LIB := flow/lib/scan_tree.tcl flow/lib/stream.tcl flow/lib/corners.tcl flow/lib/clock.tcl flow/lib/rows.tcl flow/lib/nets.tcl flow/lib/hold.tcl
TOP_SETTINGS = $(besra_tc_SETTINGS) $(TOP_LAYOUT_LIB) $(HOLD_REPAIR) $(TILE_VIEWS)/besra_tile_ff.lib \
    $(TILE_VIEWS)/besra_tile_clock_ff.tcl flow/besra_tile/band_inputs.tcl
TILE_GDS := $(BUILD)/besra_tile/6_final.gds

# $(call top_stage,STAGE,BEFORE,SCRIPT,TARGET[,EXTRA_INPUTS])
define top_stage
$(eval $(call stamp,$(TOP_BUILD)/$(1).sha,$(TOP_BUILD)/$(2).odb $$(TOP_SETTINGS) $(3) $(5)))
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sha
	$$(call laypnr_stage,besra_tc,$(1),$(3),$(TOP_NETLIST))
$(4): $(TOP_BUILD)/$(1).odb
.PHONY: $(4)
endef

$(eval $(call top_stage,5_cts,4_groute,flow/besra_tc/cts.tcl,cts-besra_tc))
$(eval $(call top_stage,6_route,5_cts,flow/besra_tc/droute.tcl,route-besra_tc))
$(eval $(call top_stage,7_eco,6_route,flow/besra_tc/eco.tcl,eco-besra_tc))
$(eval $(call top_stage,8_final,7_eco,flow/besra_tc/final.tcl,final-besra_tc,$(TILE_GDS)))

$(TOP_BUILD)/8_final.gds $(TOP_BUILD)/8_final.def: $(TOP_BUILD)/8_final.odb ;
$(eval $(call picture,besra_tc,8_final,$(KIT_LEF)/fakeram_256x64.lef $(TILE_VIEWS)/besra_tile.lef,route))

# SIGN-OFF OF THE TOP
# The whole run; it needs the tile's own whole run to have passed.
signoff-besra_tc: $(TOP_BUILD)/8_final.odb
	$(SIGNOFF) run signoff/besra_tc.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/besra_tc
.PHONY: signoff-besra_tc

# VIEWS OF THE TOP
# LEF, and Liberty at SS, TT and FF, each in a session of its own, timed on the
# parasitics that the whole sign-off run extracted at that corner; so the views
# follow signoff-besra_tc.
TOP_SIGNOFF_SPEF := $(BUILD)/signoff/besra_tc/parasitics
$(eval $(call stamp,$(TOP_BUILD)/views.sha,$(TOP_BUILD)/8_final.odb $$(TOP_SETTINGS) $(TILE_VIEWS)/besra_tile_tt.lib flow/besra_tc/views.tcl $(VIEW_TIMER) $(TOP_SIGNOFF_SPEF)/SS.spef $(TOP_SIGNOFF_SPEF)/TT.spef $(TOP_SIGNOFF_SPEF)/FF.spef))
$(TOP_BUILD)/views/besra_tc.lef: $(TOP_BUILD)/views.sha
	$(call laypnr_stage,besra_tc,views_ss,flow/besra_tc/views.tcl,$(TOP_NETLIST),FLOW_CORNER=SS FLOW_SPEF=$(TOP_SIGNOFF_SPEF)/SS.spef FLOW_VIEW_TIMER=$(VIEW_TIMER))
	$(call laypnr_stage,besra_tc,views_tt,flow/besra_tc/views.tcl,$(TOP_NETLIST),FLOW_CORNER=TT FLOW_SPEF=$(TOP_SIGNOFF_SPEF)/TT.spef FLOW_VIEW_TIMER=$(VIEW_TIMER))
	$(call laypnr_stage,besra_tc,views_ff,flow/besra_tc/views.tcl,$(TOP_NETLIST),FLOW_CORNER=FF FLOW_SPEF=$(TOP_SIGNOFF_SPEF)/FF.spef FLOW_VIEW_TIMER=$(VIEW_TIMER))
$(TOP_BUILD)/views/besra_tc_ss.lib $(TOP_BUILD)/views/besra_tc_tt.lib $(TOP_BUILD)/views/besra_tc_ff.lib: $(TOP_BUILD)/views/besra_tc.lef ;
views-besra_tc: $(TOP_BUILD)/views/besra_tc.lef
.PHONY: views-besra_tc
