PYTHON ?= python3
SIGNOFF ?= signoff

# A fresh checkout has no build folder, and the rules resolve its real path.
$(shell mkdir -p build)

.PHONY: all ci
all: ci

include mk/model.mk
-include tools/sim.mk
-include tools/flow.mk
-include tools/flow_top.mk
-include mk/checks.mk
-include tools/eco.mk
include mk/ci.mk
include mk/handoff.mk
include mk/pictures.mk
