#!/bin/bash
# the installed tools that the flow and the checks call; a missing one fails
set -euo pipefail
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
    echo "found $tool: $(command -v "$tool")"
done
