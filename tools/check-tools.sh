#!/usr/bin/env bash
# Presence check of every tool that the build and the checks call. The synthesis, layout, simulation and
# equivalence tools are named only in tools/; the rest are the sign-off command and the open tools on the machine.
set -euo pipefail
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout g++ patch; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
