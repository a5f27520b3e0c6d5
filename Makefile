PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci
all: ci

include mk/model.mk
-include tools/sim.mk
-include tools/flow.mk
