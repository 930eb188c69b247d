#!/bin/bash
# ============================================================================
# run.sh
# Schedule replay of make check, good and bad inputs
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/ci_schedule}
mkdir -p "$out"

cd "$here" || exit 1
HCFW_SCHEDULE_TEST_DIR="$out" python3 -m unittest -v test_ci_schedule > "$out/test.log" 2>&1
status=$?
grep -E "^(test_|Ran |OK|FAILED)" "$out/test.log"
[ $status -eq 0 ] || { tail -n 30 "$out/test.log"; echo "FAIL ci_schedule"; exit 1; }
echo "PASS"
