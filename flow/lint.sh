#!/bin/bash
# ============================================================================
# lint.sh
# Verilator lint of hcfw_top, both variants
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

for tool in verilator yosys-config; do
    command -v $tool >/dev/null || { echo "lint: $tool not found" >&2; exit 1; }
done

primitives=$(yosys-config --datdir)/ecp5/cells_bb.v
[ -f "$primitives" ] || { echo "lint: $primitives not found" >&2; exit 1; }

result=0
for variant in A B; do
    if verilator --lint-only -Wall -Irtl/include -GVARIANT="\"$variant\"" flow/lint.vlt \
            "$primitives" flow/lint_cells.v -y rtl/common -y rtl/shell -y rtl/core -y rtl/top \
            rtl/top/hcfw_top.v --top-module hcfw_top; then
        echo "lint: variant $variant clean"
    else
        echo "lint: variant $variant FAIL"
        result=1
    fi
done
exit $result
