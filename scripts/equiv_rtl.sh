#!/bin/bash
# ============================================================================
# equiv_rtl.sh
# Sequential equivalence of one RTL module against a revision
# ============================================================================
#
# usage: scripts/equiv_rtl.sh REVISION MODULE [STEPS [UNMATCHED...]]
#
# A register whose value changes meaning in the revision is named among
# UNMATCHED, so its signal is not paired with the old one of that name.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
revision=$1
module=$2
steps=${3:-3}
shift $(( $# < 3 ? $# : 3 ))

command -v yosys >/dev/null || { echo "FAIL: yosys not found"; exit 1; }
file=$(grep -l "^module $module\b" "$root"/rtl/*/*.v | head -n 1)
[ -n "$file" ] || { echo "FAIL: module $module not found under rtl/"; exit 1; }
relative=${file#$root/}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

git -C "$root" show "$revision:$relative" | sed "s/^module $module\b/module ${module}_gold/" > "$work/gold.v"
sed "s/^module $module\b/module ${module}_gate/" "$file" > "$work/gate.v"

printf '%s\n' "$@" > "$work/unmatched"

# Submodules come from the working tree for both sides.
libraries=$(for folder in "$root"/rtl/*/; do printf -- '-libdir %s ' "$folder"; done)

cat > "$work/equiv.ys" <<YOSYS
verilog_defaults -add -I$root/rtl/include
read_verilog $work/gold.v $work/gate.v
hierarchy -check $libraries
prep
flatten
async2sync
memory
equiv_make -blacklist $work/unmatched ${module}_gold ${module}_gate equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq $steps
equiv_induct -seq $steps
equiv_status -assert
YOSYS

if yosys -q -l "$work/yosys.log" "$work/equiv.ys" > /dev/null 2>&1; then
    grep "Equivalence successfully proven" "$work/yosys.log" > /dev/null ||
        { echo "FAIL: no equivalence verdict in the yosys log"; exit 1; }
    echo "PASS: $module equals $module of $revision"
else
    grep -E "Unproven|ERROR" "$work/yosys.log" | head -n 20
    echo "FAIL: $module differs from $module of $revision or was not proven"
    exit 1
fi
