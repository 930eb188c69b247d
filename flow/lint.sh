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

lint() {
    verilator --lint-only -Wall -Irtl/include -GVARIANT="\"$1\"" flow/lint.vlt \
        "$primitives" flow/lint_cells.v -y rtl/common -y rtl/shell -y rtl/core -y rtl/top \
        rtl/top/hcfw_top.v --top-module hcfw_top
}

result=0
for variant in A B; do
    if lint $variant; then
        echo "lint: variant $variant clean"
    else
        echo "lint: variant $variant FAIL"
        result=1
    fi
done

# Unknown variant, which the variant check of hcfw_top must refuse
refused=$(lint C 2>&1)
if grep -q "hcfw_top_VARIANT_must_be_A_or_B" <<< "$refused"; then
    echo "lint: variant C refused"
else
    echo "lint: variant C FAIL, not refused by the variant check"
    result=1
fi
exit $result
