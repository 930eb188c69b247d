#!/bin/bash
# ============================================================================
# run.sh
# verdict_order and verdict_sequencer unit test with a negative run
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/verdict_order}
mkdir -p "$out"

for tool in verilator make g++; do
    command -v $tool >/dev/null || { echo "FAIL verdict_order: $tool not found"; exit 1; }
done

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -I"$root/rtl/include" --top-module tb_verdict_order --Mdir "$out/obj" -o tb_verdict_order \
    "$root/rtl/core/verdict_order.v" "$root/rtl/core/verdict_sequencer.v" \
    "$here/tb_verdict_order.sv" > "$out/build.log" 2>&1 ||
    { tail -n 30 "$out/build.log"; echo "FAIL verdict_order: build"; exit 1; }

"$out/obj/tb_verdict_order" +verilator+quiet > "$out/run.log" 2>&1
status=$?
grep -v "^- " "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^PASS tb_verdict_order" "$out/run.log"; then
    echo "FAIL verdict_order"
    exit 1
fi

# The model must catch a planted error: retired lookups expected as LIMITER
"$out/obj/tb_verdict_order" +verilator+quiet +inject_error > "$out/inject.log" 2>&1
if ! grep -q "^FAIL tb_verdict_order" "$out/inject.log"; then
    echo "FAIL verdict_order: negative run passed with a planted error"
    exit 1
fi
echo "negative run caught: $(grep -m1 ERROR "$out/inject.log")"

echo "PASS verdict_order"
