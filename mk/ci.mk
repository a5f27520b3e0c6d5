# LANDING CHECKS
# The model's checks, the four-state reset run, the restart bench and the RTL
# mutant runs come first; the function checks of both levels then run beside
# the tile's flow through global placement.
# Every step stops the landing when it fails.
CI_OUT := build/signoff/ci
KIT_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: ci ci-model ci-function-tile ci-function-top ci-layout ci-gate-tile ci-early-tile ci-early-top

ci: ci-model
	$(MAKE) -j4 ci-function-tile ci-function-top ci-layout
	@echo "ci: all landing checks passed"

ci-model: model-test cases-check reset-x-test restart-test mutant-faults

ci-function-tile:
	$(SIGNOFF) run signoff/besra_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/tile_function

ci-function-top:
	$(SIGNOFF) run signoff/besra_tc.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/top_function

ci-layout:
	$(MAKE) FLOW_THREADS=4 place-besra_tile
	$(MAKE) ci-gate-tile
	$(MAKE) FLOW_THREADS=4 equiv-besra_tile
	$(MAKE) check-floorplan-besra_tile check-spares-fault-besra_tile
	$(MAKE) FLOW_THREADS=4 views-besra_tile synth-besra_tc
	$(MAKE) ci-early-tile ci-early-top

ci-gate-tile:
	GATE_DEF=build/besra_tile/3_place.def GATE_SDC=flow/besra_tile/func.sdc \
	    openroad -exit scripts/check_placed.tcl > build/besra_tile/logs/check_placed.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|check_placed)' build/besra_tile/logs/check_placed.log; \
	    grep -q '^check_placed: PASS' build/besra_tile/logs/check_placed.log && exit $$status || exit 1

ci-early-tile:
	$(SIGNOFF) run signoff/besra_tile.toml --early build/besra_tile/3_place.def --out $(CI_OUT)/tile_early

ci-early-top:
	$(SIGNOFF) run signoff/besra_tc.toml --early build/besra_tc/synth/synth.v --out $(CI_OUT)/top_early
