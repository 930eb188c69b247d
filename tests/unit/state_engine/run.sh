#!/bin/bash
# ============================================================================
# run.sh
# Build and run the state engine unit testbench
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/state_engine}

mkdir -p "$out"

# The contention build removes the idle cycle after each write burst; the
# SRAM model must report contention on the data pins, or its check is blind.
contention=$(bash "$here/build.sh" -DNO_TURNAROUND) \
    || { echo "$contention"; echo "FAIL state_engine: contention build"; exit 1; }
"$contention" +verilator+quiet +verilator+error+limit+100000 > "$out/contention.log" 2>&1 || true
reports=$(grep -c 'contention on DQ' "$out/contention.log")
if grep -v "^- " "$out/contention.log" | tail -n 1 | grep -qx "PASS" && [ "$reports" -gt 0 ]; then
    echo "contention check: fires without the turnaround cycle ($reports reports)"
else
    tail -n 5 "$out/contention.log"
    echo "FAIL state_engine: the SRAM model saw no contention without the turnaround cycle"
    exit 1
fi

binary=$(bash "$here/build.sh") || { echo "$binary"; echo "FAIL state_engine: build"; exit 1; }

"$binary" +verilator+quiet "$@" | grep -v "^- " | tee "$out/sim.log"
tail -n 1 "$out/sim.log" | grep -qx "PASS"
