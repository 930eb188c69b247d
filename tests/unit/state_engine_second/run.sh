#!/bin/bash
# ============================================================================
# run.sh
# State engine sweep over a full second of buckets
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
unit=$root/tests/unit/state_engine
out=${BUILD_DIR:-$root/build/unit/state_engine_second}

mkdir -p "$out"

binary=$(bash "$unit/build.sh") || { echo "$binary"; echo "FAIL state_engine_second: build"; exit 1; }

"$binary" +verilator+quiet +full_second_only "$@" | grep -v "^- " | tee "$out/sim.log"
tail -n 1 "$out/sim.log" | grep -qx "PASS"
