SIM_BUILD ?= build/bench
SIM_JOBS ?= 3
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 1.0

# RTL FILES
# design.json gives the order once it exists
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(SIM_RTL)),)
SIM_RTL := $(sort $(wildcard rtl/besra_tile_*.v)) rtl/besra_tile.v rtl/besra_reset_sync.v rtl/besra_clock_gate.v \
           rtl/besra_bank.v $(sort $(wildcard rtl/besra_tc_*.v)) rtl/besra_tc.v
endif
SIM_MODELS := $(shell cat tb/models.f)

# RUNS
# One run a test. BENCH_ARGS_<test> adds plusargs to its runs, and POPPY_ARGS_<test> options of Poppy. The random
# start of reset_both stands in for the gate-level runs of the sign-off command, which start from random.
BENCH_TESTS ?= workload formats vsweep backpressure holdsweep reset_core reset_fabric reset_both axi flags flags_reset
BENCH_ARGS_reset_both := +verilator+rand+reset+2
POPPY_ARGS_reset_both := --two-state=random:$(SIM_SEED) --two-state-module besra_tc
ROW_TESTS ?= row row_skew row_fabric_reset
# The bench's checks on signals inside the design (the root gate check) are built into the RTL runs here; the sign-off
# command builds the bench without them.
BENCH_DEFINES ?= +define+BENCH_INTERNAL_CHECKS
FAULTS := $(notdir $(patsubst %/,%,$(wildcard tests/faults/*/)))
MUTANTS := $(notdir $(patsubst %/,%,$(wildcard tests/mutants/*/)))

.PHONY: bench bench-verilator row-test reset-x-test restart-test mutant-faults bench-faults sim-clean FORCE
FORCE:

$(SIM_BUILD)/rtl.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(SIM_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call verdict,LOG,RUN,SIMULATOR,START) prints one line and writes LOG's status file. A run passes when its last
# line is BENCH PASS, with no BENCH FAIL, failed assertion, error of the simulator or non-zero exit ($$code).
define verdict
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- \|^FIGURE \|^[[:space:]]*$$' $(1) | tail -n 1); \
	figure=$$(grep -h '^FIGURE ' $(1) | tr '\n' ' '); \
	if grep -q 'BENCH FAIL\|%Error\|ssertion failed\|AssertFail' $(1) || [ "$$last" != "BENCH PASS" ] || [ $$code -ne 0 ]; \
	then status=FAIL; else status=PASS; fi; \
	echo $$status > $(1:.log=.status); \
	printf '%-4s %-9s %-22s %6.1f s  %s\n' $$status $(3) $(2) $$(echo "$$end - $(4)" | bc) "$$figure"; \
	if [ $$status = FAIL ]; then grep -m 5 'ERROR\|BENCH FAIL\|%Error\|ssertion' $(1) | sed 's/^/     /'; fi
endef

define summary
	@failed=$$(grep -l FAIL $(1) 2>/dev/null | wc -l); \
	if [ $$failed -ne 0 ]; then echo "$$failed of $(words $(1)) runs failed"; exit 1; fi; \
	echo "all $(words $(1)) runs passed"
endef

# POPPY
POPPY_BENCH := poppy sim -f $(SIM_BUILD)/rtl.f -f tb/models.f -f tb/besra_tc_tb.f --top besra_tc_tb --threads 1 --build-threads 1 \
               --timescale 1ns/1ps --seed $(SIM_SEED) $(BENCH_DEFINES)

$(SIM_BUILD)/poppy/%.status: $(SIM_BUILD)/rtl.f FORCE
	@mkdir -p $(dir $@)
	@start=$$(date +%s.%N); \
	$(POPPY_BENCH) $(POPPY_ARGS_$*) +test=$* $(BENCH_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(@:.status=.log) 2>&1; \
	code=$$?; $(call verdict,$(@:.status=.log),test=$*,poppy,$$start)

bench: $(foreach test,$(BENCH_TESTS),$(SIM_BUILD)/poppy/$(test).status)
	$(call summary,$^)

# VERILATOR
# Built and run as the sign-off command builds and runs the bench.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint \
                   -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(SIM_JOBS) \
                   -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

$(SIM_BUILD)/verilator/Vbesra_tc_tb: $(SIM_RTL) $(SIM_MODELS) tb/besra_tc_tb.sv $(SIM_BUILD)/rtl.f
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) $(BENCH_DEFINES) --top-module besra_tc_tb -Mdir $(dir $@) -f $(SIM_BUILD)/rtl.f -f tb/models.f \
	    -f tb/besra_tc_tb.f > $(SIM_BUILD)/verilator/build.log 2>&1 || (grep '%Error' $(SIM_BUILD)/verilator/build.log; exit 1)

$(SIM_BUILD)/verilator/%.status: $(SIM_BUILD)/verilator/Vbesra_tc_tb FORCE
	@start=$$(date +%s.%N); \
	$(SIM_BUILD)/verilator/Vbesra_tc_tb +verilator+seed+$(SIM_SEED) +test=$* $(BENCH_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) \
	    > $(@:.status=.log) 2>&1; \
	code=$$?; $(call verdict,$(@:.status=.log),test=$*,verilator,$$start)

bench-verilator: $(foreach test,$(BENCH_TESTS),$(SIM_BUILD)/verilator/$(test).status)
	$(call summary,$^)

# ROW OF EIGHT CORES
$(SIM_BUILD)/row/Vbesra_row_tb: $(SIM_RTL) $(SIM_MODELS) tb/besra_row_tb.sv $(SIM_BUILD)/rtl.f
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --top-module besra_row_tb -Mdir $(dir $@) -f $(SIM_BUILD)/rtl.f -f tb/models.f \
	    -f tb/besra_row_tb.f > $(SIM_BUILD)/row/build.log 2>&1 || (grep '%Error' $(SIM_BUILD)/row/build.log; exit 1)

$(SIM_BUILD)/row/%.status: $(SIM_BUILD)/row/Vbesra_row_tb FORCE
	@start=$$(date +%s.%N); \
	$(SIM_BUILD)/row/Vbesra_row_tb +verilator+seed+$(SIM_SEED) +test=$* +period_ns=$(SIM_PERIOD_NS) > $(@:.status=.log) 2>&1; \
	code=$$?; $(call verdict,$(@:.status=.log),test=$*,verilator,$$start)

row-test: $(foreach test,$(ROW_TESTS),$(SIM_BUILD)/row/$(test).status)
	$(call summary,$^)

# FOUR-STATE RESET
$(SIM_BUILD)/reset_x/reset_x.status: $(SIM_BUILD)/rtl.f FORCE
	@mkdir -p $(dir $@)
	@start=$$(date +%s.%N); \
	poppy sim -f $(SIM_BUILD)/rtl.f -f tb/models.f -f tb/besra_reset_x_tb.f --top besra_reset_x_tb --threads 1 --build-threads 1 \
	    --timescale 1ns/1ps +period_ns=$(SIM_PERIOD_NS) > $(@:.status=.log) 2>&1; \
	code=$$?; $(call verdict,$(@:.status=.log),reset_x,poppy,$$start)

reset-x-test: $(SIM_BUILD)/reset_x/reset_x.status
	$(call summary,$^)

# RESTART BENCH
# Vectors sent ahead of START, after power-up, after core resets that cut a slice and after a job that ended: one run
# in four states and one from a random two-state start of the design.
RESTART_POPPY := poppy sim -f $(SIM_BUILD)/rtl.f -f tb/models.f -f tb/besra_restart_tb.f --top besra_restart_tb --threads 1 \
                 --build-threads 1 --timescale 1ns/1ps
POPPY_ARGS_restart_random := --two-state=random:$(SIM_SEED) --two-state-module besra_tc

$(SIM_BUILD)/restart/%.status: $(SIM_BUILD)/rtl.f FORCE
	@mkdir -p $(dir $@)
	@start=$$(date +%s.%N); \
	$(RESTART_POPPY) --seed $(SIM_SEED) $(POPPY_ARGS_restart_$*) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
	    > $(@:.status=.log) 2>&1; \
	code=$$?; $(call verdict,$(@:.status=.log),restart_$*,poppy,$$start)

restart-test: $(SIM_BUILD)/restart/four_state.status $(SIM_BUILD)/restart/random.status
	$(call summary,$^)

# RTL MUTANTS
# Each folder of tests/mutants holds one RTL fault (patch, for patch -p1 on a copy of rtl/), the bench that must catch
# it (bench: restart) and a piece of the message that the run must print (expect) before it ends in BENCH FAIL. The
# run starts the design from random two-state values, so that no unknown value stands in for the message.
$(SIM_BUILD)/mutants/%.status: $(SIM_BUILD)/rtl.f FORCE
	@rm -rf $(SIM_BUILD)/mutants/$* && mkdir -p $(SIM_BUILD)/mutants/$*
	@cp -r rtl $(SIM_BUILD)/mutants/$*/rtl; \
	if ! (cd $(SIM_BUILD)/mutants/$* && patch -s -p1 < $(CURDIR)/tests/mutants/$*/patch); then \
	    echo FAIL > $@; echo "FAIL mutant $*: the patch does not apply"; exit 0; fi; \
	if cmp -s rtl/$$(sed -n 's|^+++ b/rtl/||p' tests/mutants/$*/patch) \
	    $(SIM_BUILD)/mutants/$*/rtl/$$(sed -n 's|^+++ b/rtl/||p' tests/mutants/$*/patch); then \
	    echo FAIL > $@; echo "FAIL mutant $*: the patch changed nothing"; exit 0; fi; \
	sed 's|^rtl/|$(SIM_BUILD)/mutants/$*/rtl/|' $(SIM_BUILD)/rtl.f > $(SIM_BUILD)/mutants/$*/rtl.f; \
	bench=$$(cat tests/mutants/$*/bench); \
	poppy sim -f $(SIM_BUILD)/mutants/$*/rtl.f -f tb/models.f -f tb/besra_$${bench}_tb.f --top besra_$${bench}_tb --threads 1 \
	    --build-threads 1 --timescale 1ns/1ps --seed $(SIM_SEED) --two-state=random:$(SIM_SEED) --two-state-module besra_tc \
	    +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/mutants/$*.log 2>&1; \
	if grep -q 'BENCH FAIL' $(SIM_BUILD)/mutants/$*.log && grep -qF "$$(cat tests/mutants/$*/expect)" $(SIM_BUILD)/mutants/$*.log; \
	then echo PASS > $@; echo "PASS mutant $* is caught: $$(grep -m 1 -F "$$(cat tests/mutants/$*/expect)" $(SIM_BUILD)/mutants/$*.log)"; \
	else echo FAIL > $@; echo "FAIL mutant $* is not caught"; grep -m 3 'ERROR\|BENCH' $(SIM_BUILD)/mutants/$*.log | sed 's/^/     /'; fi

mutant-faults: $(foreach mutant,$(MUTANTS),$(SIM_BUILD)/mutants/$(mutant).status)
	@if [ -z "$(MUTANTS)" ]; then echo "no mutant in tests/mutants"; exit 1; fi
	$(call summary,$^)

# FAULTS
# Each folder of tests/faults names a case (case), edits one of its files (file, with the sed script sed) and gives
# the plusargs of a run that must end in BENCH FAIL with the text in expect.
$(SIM_BUILD)/faults/%.status: $(SIM_BUILD)/verilator/Vbesra_tc_tb FORCE
	@rm -rf $(SIM_BUILD)/faults/$* && mkdir -p $(SIM_BUILD)/faults/$*
	@case=$$(cat tests/faults/$*/case); \
	cp -r tests/cases/$$case $(SIM_BUILD)/faults/$*/; \
	if [ -f tests/faults/$*/sed ]; then \
	    sed -i -f tests/faults/$*/sed $(SIM_BUILD)/faults/$*/$$case/$$(cat tests/faults/$*/file); fi; \
	$(SIM_BUILD)/verilator/Vbesra_tc_tb +cases=$(SIM_BUILD)/faults/$* $$(cat tests/faults/$*/plusargs) \
	    +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/faults/$*.log 2>&1; \
	if grep -q 'BENCH FAIL' $(SIM_BUILD)/faults/$*.log && grep -qF "$$(cat tests/faults/$*/expect)" $(SIM_BUILD)/faults/$*.log; \
	then echo PASS > $@; echo "PASS fault $* is caught"; else echo FAIL > $@; echo "FAIL fault $* is not caught"; fi

bench-faults: $(foreach fault,$(FAULTS),$(SIM_BUILD)/faults/$(fault).status)
	$(call summary,$^)

sim-clean:
	rm -rf $(SIM_BUILD)/poppy $(SIM_BUILD)/verilator $(SIM_BUILD)/row $(SIM_BUILD)/reset_x $(SIM_BUILD)/restart \
	    $(SIM_BUILD)/mutants $(SIM_BUILD)/faults
