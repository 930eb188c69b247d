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

mkdir -p "$out"

binary=$(bash "$unit/build.sh") || { echo "$binary"; echo "FAIL state_engine_latency: build"; exit 1; }

"$binary" +verilator+quiet +rule_spacing_only "$@" | grep -v "^- " | tee "$out/sim.log"
tail -n 1 "$out/sim.log" | grep -qx "PASS"
