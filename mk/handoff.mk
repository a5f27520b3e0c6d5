# HAND-OFF VIEWS
# What chip integration receives: GDS, LEF and Liberty at SS, TT and FF of the
# macro, its netlist and parasitics as the sign-off command extracted them, and
# constraints of both modes that stand alone. The tile's views come along,
# since its GDS is part of the macro's.
HANDOFF ?= build/handoff
HANDOFF_BUILD ?= build/handoff_work
HANDOFF_THREADS ?= 3
# The layout targets that the hand-off waits for; empty to package layouts
# that are already built.
HANDOFF_LAYOUTS ?= final-besra_tc views-besra_tc
TOP_SIGNOFF ?= build/signoff/besra_tc
HANDOFF_TOP_GDS ?= build/besra_tc/8_final.gds
HANDOFF_TOP_VIEWS ?= build/besra_tc/views
HANDOFF_TILE_GDS ?= build/besra_tile/6_final.gds
HANDOFF_TILE_VIEWS ?= build/besra_tile/views

HANDOFF_CORNERS := ss tt ff
HANDOFF_INPUTS := $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_VIEWS)/besra_tc.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/besra_tc_$(corner).lib) \
    $(TOP_SIGNOFF)/layout/final.v $(foreach corner,SS TT FF,$(TOP_SIGNOFF)/parasitics/$(corner).spef) \
    $(HANDOFF_TILE_GDS) $(HANDOFF_TILE_VIEWS)/besra_tile.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/besra_tile_$(corner).lib)

.PHONY: handoff signoff

handoff: $(HANDOFF_LAYOUTS)
	@missing=""; for file in $(HANDOFF_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	    if [ -n "$$missing" ]; then echo "handoff: FAIL, missing$$missing"; exit 1; fi
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/besra_tc $(HANDOFF)/besra_tile

# MACRO
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/besra_tc/besra_tc.gds
	cp $(HANDOFF_TOP_VIEWS)/besra_tc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/besra_tc_$(corner).lib) \
	    $(HANDOFF)/besra_tc/
	cp $(TOP_SIGNOFF)/layout/final.v $(HANDOFF)/besra_tc/besra_tc.v
	for corner in SS TT FF; do cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/besra_tc/besra_tc_$$corner.spef; done

# The tiles' layout is merged into the macro's GDS; an empty tile cell
# there would mean a GDS written without the merge.
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    cell = layout.cell("besra_tile"); \
	    shapes = sum(1 for index in layout.layer_indexes() for _ in cell.begin_shapes_rec(index)) if cell else 0; \
	    print(f"handoff: the cell besra_tile in the macro GDS holds {shapes} shapes"); sys.exit(shapes == 0)' \
	    $(HANDOFF)/besra_tc/besra_tc.gds

# CONSTRAINTS
# One file a mode that sources nothing, with the port slacks it gives at
# SS held equal to those of flow/besra_tc/*.sdc.
	$(PYTHON) scripts/handoff_sdc.py --top $(TOP_SIGNOFF) --tile-views $(HANDOFF_TILE_VIEWS) --out $(HANDOFF)/besra_tc \
	    --build $(HANDOFF_BUILD) --jobs $(HANDOFF_THREADS)

# TILE
	cp $(HANDOFF_TILE_GDS) $(HANDOFF)/besra_tile/besra_tile.gds
	cp $(HANDOFF_TILE_VIEWS)/besra_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/besra_tile_$(corner).lib) \
	    $(HANDOFF)/besra_tile/

	cd $(HANDOFF) && sha256sum besra_tc/* besra_tile/* > SHA256SUMS
	@ls -l $(HANDOFF)/besra_tc $(HANDOFF)/besra_tile

# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command at each level
# (the tile's run beside the top's layout, since only the top's level check
# needs the tile's run), the top's views on the parasitics of its run, the
# project's own checks, and the hand-off. Each step runs only when every step
# before it has passed; the first that fails ends the target with a line that
# names it, and no hand-off folder is built. Within the checks step, every
# check runs even after another has failed. It runs outside the landing
# checks.
SIGNOFF_STEPS := "final-besra_tile views-besra_tile" "-j 2 signoff-besra_tile final-besra_tc" signoff-besra_tc \
    views-besra_tc checks handoff

signoff:
	@for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: step make $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "signoff: FAIL at make $$step; the steps after it did not run"; exit 1; }; \
	done; \
	echo "signoff: PASS every step ran and passed, and the hand-off folder is built"
