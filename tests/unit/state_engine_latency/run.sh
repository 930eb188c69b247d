#!/bin/bash
# ============================================================================
# run.sh
# State engine latency at the rule engine spacing
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
unit=$root/tests/unit/state_engine
out=${BUILD_DIR:-$root/build/unit/state_engine_latency}

for tool in verilator make g++; do
    command -v $tool >/dev/null || { echo "FAIL state_engine_latency: $tool not found"; exit 1; }
done

mkdir -p "$out"

source "$root/tests/unit/state_engine/sources.sh"
sources=("${state_engine_sources[@]}" "$unit/tb_state_engine.sv")

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-assign 0 --x-initial 0 -I"$root/rtl/include" --top-module tb_state_engine \
    --Mdir "$out/obj" -o tb_state_engine "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; echo "FAIL state_engine_latency: build"; exit 1; }

"$out/obj/tb_state_engine" +verilator+quiet +rule_spacing_only "$@" | grep -v "^- " | tee "$out/sim.log"
tail -n 1 "$out/sim.log" | grep -qx "PASS"
