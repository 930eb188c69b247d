#!/bin/bash
# ============================================================================
# run.sh
# Build and run the state engine read group testbench
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/state_engine_words}

for tool in verilator make g++; do
    command -v $tool >/dev/null || { echo "FAIL state_engine_words: $tool not found"; exit 1; }
done

mkdir -p "$out"

source "$root/tests/unit/state_engine/sources.sh"
sources=("${state_engine_sources[@]}" "$here/tb_state_engine_words.sv")

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-assign 0 --x-initial 0 -I"$root/rtl/include" --top-module tb_state_engine_words \
    --Mdir "$out/obj" -o tb_state_engine_words "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; echo "FAIL state_engine_words: build"; exit 1; }

"$out/obj/tb_state_engine_words" +verilator+quiet +bank_log="$out/bank_access.log" "$@" | grep -v "^- " \
    | tee "$out/sim.log"
tail -n 1 "$out/sim.log" | grep -qx "PASS"
