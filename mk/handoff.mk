# HAND-OFF VIEWS
# What chip integration receives: GDS, LEF and Liberty at SS, TT and FF of the
# macro, its netlist and parasitics as the sign-off command extracted them, and
# the constraints of both modes. The tile's views come along, since its GDS is
# part of the macro's.
HANDOFF := build/handoff
TOP_SIGNOFF := build/signoff/besra_tc

.PHONY: handoff signoff

handoff: final-besra_tc views-besra_tc
	test -f $(TOP_SIGNOFF)/layout/final.v || { echo "handoff: no whole sign-off run of besra_tc in $(TOP_SIGNOFF)"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/besra_tc $(HANDOFF)/besra_tile
	cp build/besra_tc/8_final.gds $(HANDOFF)/besra_tc/besra_tc.gds
	cp build/besra_tc/views/besra_tc.lef build/besra_tc/views/besra_tc_ss.lib build/besra_tc/views/besra_tc_tt.lib \
	    build/besra_tc/views/besra_tc_ff.lib $(HANDOFF)/besra_tc/
	cp $(TOP_SIGNOFF)/layout/final.v $(HANDOFF)/besra_tc/besra_tc.v
	for corner in $$(ls $(TOP_SIGNOFF)/parasitics/*.spef); do cp $$corner $(HANDOFF)/besra_tc/besra_tc_$$(basename $$corner); done
	cp flow/besra_tc/func.sdc flow/besra_tc/scan_shift.sdc flow/besra_tc/ports.sdc $(HANDOFF)/besra_tc/
	cp build/besra_tile/6_final.gds $(HANDOFF)/besra_tile/besra_tile.gds
	cp build/besra_tile/views/besra_tile.lef build/besra_tile/views/besra_tile_ss.lib build/besra_tile/views/besra_tile_tt.lib \
	    build/besra_tile/views/besra_tile_ff.lib $(HANDOFF)/besra_tile/
	@ls $(HANDOFF)/besra_tc $(HANDOFF)/besra_tile

# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command at each level
# (the tile first, since the top's level check needs its run), the project's
# own checks, and the hand-off views. It runs outside the landing checks.
signoff:
	$(MAKE) final-besra_tile views-besra_tile
	$(MAKE) signoff-besra_tile
	$(MAKE) final-besra_tc
	$(MAKE) signoff-besra_tc
	$(MAKE) checks
	$(MAKE) handoff
