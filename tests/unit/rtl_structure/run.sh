#!/bin/bash
# ============================================================================
# run.sh
# Synchronizer sources and start values of the RTL
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cases=$root/tests/cases/rtl_structure
sources=$root/scripts/flow_crossings.py
starts=$root/scripts/start_values.py
out=${BUILD_DIR:-$root/build/unit/rtl_structure}
mkdir -p "$out"

fail() { echo "FAIL rtl_structure: $1"; exit 1; }

command -v python3 >/dev/null || fail "python3 not found"
command -v yosys >/dev/null || fail "yosys not found"

# Hierarchical netlist of Verilog files with a given top
elaborate() {
    local top=$1 json=$2
    shift 2
    yosys -q -p "read_verilog $*; hierarchy -top $top; proc; opt_expr; opt_dff; opt_clean;
                 write_json $json" > "$json.log" 2>&1 || fail "elaboration of $top"
}

# Must fail and print every given line
expect_failure() {
    local label=$1 report=$2
    shift 2
    [ -s "$report" ] || fail "$label: no report"
    grep -q "^FAIL" "$report" || fail "$label passed"
    for message in "$@"; do
        grep -qF -- "$message" "$report" || fail "$label: '$message' not reported"
    done
    echo "caught $label: $(grep -m1 "^FAIL" "$report")"
}

# ----------------------------------------------------------------------------
# Both variants
# ----------------------------------------------------------------------------

for variant in A B; do
    netlist=$out/rtl-$variant
    mkdir -p "$netlist"
    VARIANT=$variant ELABORATE_OUT=$netlist yosys -q -c "$root/flow/elaborate.tcl" \
        > "$netlist/yosys.log" 2>&1 || fail "elaboration of variant $variant"

    python3 "$sources" --sources "$netlist/hcfw_top_rtl.json" > "$netlist/sources.md" 2>&1 \
        || { grep FAIL "$netlist/sources.md"; fail "synchronizer sources of variant $variant"; }
    grep -qE "^synchronizers: [0-9]{3}, 0 fail$" "$netlist/sources.md" \
        || fail "variant $variant: no synchronizer count line"

    python3 "$starts" "$netlist/hcfw_top_rtl.json" > "$netlist/starts.md" 2>&1 \
        || { grep FAIL "$netlist/starts.md"; fail "start values of variant $variant"; }
    grep -qE "^configured flip-flops: [0-9]{3,}, outputs: [0-9]+$" "$netlist/starts.md" \
        || fail "variant $variant: no configured flip-flop count"

    echo "variant $variant: $(tail -n 1 "$netlist/sources.md"); $(tail -n 1 "$netlist/starts.md")"
done

# ----------------------------------------------------------------------------
# Typed-in faults
# ----------------------------------------------------------------------------

elaborate sources_bad "$out/sources_bad.json" "$root/rtl/common/sync_bit.v" "$cases/sources_bad.v"
python3 "$sources" --sources "$out/sources_bad.json" > "$out/sources_bad.md" 2>&1 \
    && fail "sources_bad passed"
expect_failure sources_bad "$out/sources_bad.md" \
    'FAIL: or_sync fed from $or' \
    "FAIL: rd_to_wr fed from pin pending_next[0], no flip-flop" \
    "| \`level_sync\` | flip-flop: \$dff level in sources_bad | - | pass |" \
    "synchronizers: 3, 2 fail"

elaborate start_bad "$out/start_bad.json" "$root/rtl/common/reset_sync.v" "$cases/start_bad.v"
python3 "$starts" "$out/start_bad.json" > "$out/start_bad.md" 2>&1 && fail "start_bad passed"
expect_failure start_bad "$out/start_bad.md" \
    "FAIL: accept has no configuration value and reaches" \
    "FAIL: led has no configuration value and reaches output led at its first edge" \
    "start values: 2 flip-flops without a configuration value, fail"
grep -qF "FAIL: known" "$out/start_bad.md" && fail "start_bad: known has a configuration value"

# A reset chain without its asserted start value
sed 's/initial chain = {STAGES{1'"'"'b1}};//' "$root/rtl/common/reset_sync.v" > "$out/reset_sync_unset.v"
cmp -s "$root/rtl/common/reset_sync.v" "$out/reset_sync_unset.v" && fail "reset_sync.v unchanged by sed"
elaborate start_bad "$out/start_unset.json" "$out/reset_sync_unset.v" "$cases/start_bad.v"
python3 "$starts" "$out/start_unset.json" > "$out/start_unset.md" 2>&1 && fail "start_unset passed"
expect_failure start_unset "$out/start_unset.md" \
    "FAIL: sync_reset.chain has no configuration value and reaches a domain reset"

echo "PASS rtl_structure"
