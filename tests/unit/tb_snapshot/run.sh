#!/bin/bash
# ============================================================================
# run.sh
# Bring-up snapshot checks of the top-level testbench, good and bad inputs
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/tb_snapshot}
mkdir -p "$out"

cd "$here" || exit 1
HCFW_SNAPSHOT_TEST_DIR="$out" python3 -m unittest -v test_snapshot > "$out/test.log" 2>&1
status=$?
grep -E "^(test_|Ran |OK|FAILED)" "$out/test.log"
[ $status -eq 0 ] || { tail -n 30 "$out/test.log"; echo "FAIL tb_snapshot"; exit 1; }
echo "PASS"
