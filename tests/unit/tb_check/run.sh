#!/bin/bash
# ============================================================================
# run.sh
# Read checks of the case checker, good and bad inputs
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/tb_check}
mkdir -p "$out"

cd "$here" || exit 1
python3 -m unittest -v test_check > "$out/test.log" 2>&1
status=$?
grep -E "^(test_|Ran |OK|FAILED)" "$out/test.log"
[ $status -eq 0 ] || { tail -n 30 "$out/test.log"; echo "FAIL tb_check"; exit 1; }
echo "PASS"
