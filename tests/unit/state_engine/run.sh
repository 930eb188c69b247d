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

source "$root/tests/unit/state_engine/sources.sh"
sources=("${state_engine_sources[@]}" "$here/tb_state_engine.sv")

build() {
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --x-assign 0 --x-initial 0 -I"$root/rtl/include" --top-module tb_state_engine \
        "$@" "${sources[@]}"
}

# The contention build removes the idle cycle after each write burst; the
# SRAM model must report contention on the data pins, or its check is blind.
build --Mdir "$out/contention" -o tb_contention -DNO_TURNAROUND > "$out/build_contention.log" 2>&1 \
    || { tail -n 30 "$out/build_contention.log"; echo "FAIL state_engine: contention build"; exit 1; }
"$out/contention/tb_contention" +verilator+quiet +verilator+error+limit+100000 \
    > "$out/contention.log" 2>&1 || true
reports=$(grep -c 'contention on DQ' "$out/contention.log")
if grep -v "^- " "$out/contention.log" | tail -n 1 | grep -qx "PASS" && [ "$reports" -gt 0 ]; then
    echo "contention check: fires without the turnaround cycle ($reports reports)"
else
    tail -n 5 "$out/contention.log"
    echo "FAIL state_engine: the SRAM model saw no contention without the turnaround cycle"
    exit 1
fi

build --Mdir "$out/obj" -o tb_state_engine > "$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; echo "FAIL state_engine: build"; exit 1; }

"$out/obj/tb_state_engine" +verilator+quiet "$@" | grep -v "^- " | tee "$out/sim.log"
tail -n 1 "$out/sim.log" | grep -qx "PASS"
