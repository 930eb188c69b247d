#!/bin/bash
# ============================================================================
# run.sh
# Build and run the state engine unit testbench
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/state_engine}

for tool in verilator make g++; do
    command -v $tool >/dev/null || { echo "FAIL state_engine: $tool not found"; exit 1; }
done

mkdir -p "$out"

sources=(
    "$root/tests/sim/ecp5_sim.v"
    "$root/rtl/core/connection_hash.v"
    "$root/rtl/core/state_decide.v"
    "$root/rtl/core/state_limiter.v"
    "$root/rtl/core/state_counters.v"
    "$root/rtl/core/state_maintenance.v"
    "$root/rtl/core/state_engine.v"
    "$root/rtl/shell/sram_ctrl.v"
    "$here/zbt_bank_model.v"
    "$here/tb_state_engine.sv"
)

verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -I"$root/rtl/include" --top-module tb_state_engine \
    --Mdir "$out/obj" -o tb_state_engine "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; echo "FAIL state_engine: build"; exit 1; }

"$out/obj/tb_state_engine" +verilator+quiet "$@" | grep -v "^- " | tee "$out/sim.log"
tail -n 1 "$out/sim.log" | grep -qx "PASS"
