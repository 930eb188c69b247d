#!/bin/bash
# ============================================================================
# synth.sh
# Synthesize one variant, keyed on the content of its inputs
# ============================================================================
#
# usage: flow/synth.sh A|B

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
variant=${1^^}
case "$variant" in
    A|B) ;;
    *) echo "synth: variant must be A or B, not '$1'" >&2; exit 2 ;;
esac

for tool in yosys sha256sum; do
    command -v $tool >/dev/null || { echo "synth: $tool not found" >&2; exit 1; }
done

out=$root/build/synth-${variant,,}
mkdir -p "$out"
cd "$root"

# ----------------------------------------------------------------------------
# Key: RTL, script and tool version
# ----------------------------------------------------------------------------

mapfile -t inputs < <(ls rtl/include/*.vh rtl/common/*.v rtl/shell/*.v rtl/core/*.v \
                         rtl/top/*.v flow/synth.tcl 2>/dev/null)
key=$( { echo "variant=$variant"; yosys -V; sha256sum "${inputs[@]}"; } | sha256sum | cut -c1-16)

if [ -f "$out/key" ] && [ "$(cat "$out/key")" = "$key" ] && [ -f "$out/hcfw_top.json" ]; then
    echo "synth-${variant,,}: up to date (key $key)"
    exit 0
fi
rm -f "$out/key" "$out/hcfw_top.json"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

start=$(date +%s)
if ! VARIANT=$variant SYNTH_OUT=$out yosys -q -l "$out/yosys.log" -c flow/synth.tcl; then
    grep -E "ERROR|Error" "$out/yosys.log" | head -20 >&2
    echo "synth-${variant,,}: FAIL (log $out/yosys.log)" >&2
    exit 1
fi
echo $(( $(date +%s) - start )) > "$out/elapsed_seconds"

echo "$key" > "$out/key"
grep -E "^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|EHXPLLL)$" "$out/stat.txt" || true
echo "synth-${variant,,}: done in $(cat "$out/elapsed_seconds") s (key $key)"
