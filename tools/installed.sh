#!/usr/bin/env bash
# The tools that the landing checks call, each of which must be on PATH:
# the sign-off command, synthesis (gatesyn), layout (laypnr), simulation
# (poppy and Verilator), equivalence (eqcheck) and OpenROAD.
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; missing=1; }
done
exit $missing
